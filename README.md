# Arran-TTR

Arran-TTR is the keyed-code time-transfer receiver of a secure timing
reference, built as one flat hard macro (`arran_ttr`) on IHP SG13G2 at
137.5 MHz. It packs 2-bit I and Q samples at 40.92 MS/s into a sample ring,
correlates them in three time-shared lanes of three channels each against an
encrypted keystream, measures every channel's code and carrier phase at each
1 ms epoch, and steers a 64-bit time of day and a 1PPS output with a PI loop.
A host reaches it over AXI4-Lite, and a security module fills its keystream
buffers over a valid/ready link. The block holds six SRAM macros (the sample
ring, three keystream buffers, the measurement history and the holdover log)
and runs on four clocks in two modes, `func` and `shift`.

![Routed layout of run F6](runs/arran_ttr_f6_routed.png)

The picture is the latest routed layout, run F6 (variant f6a, before the ECO
stage; `scripts/picture.tcl`): cell density after routing and fill, the six
SRAM macros in their two columns, and the key-fuse keep-out at the
south-west corner. `runs/arran_ttr_final.png` is run F2's final layout.

## Targets and measured results

The design is **not signed off**, and release 1.0 has not been made. Two
routed layouts have been signed off whole, in both modes at the slow,
typical and fast corners: run F2 (records "Second full pass" and "Sign-off
run on F2, and the ECO stage"; commit of record `73f1636`, `runs/signoff.csv`)
and run F6's routed layout without the ECO stage (f6r, record "Run F6:
placement without the bands", from `029b8cb`). The design has one hardened
level, so this flat timing is the sign-off timing itself. On both, the RTL
comparison, the gate-level bench, power and drop, routing, antennas, DRC
(without the kit's extra rules, which it leaves out above 10,000 cells, and
without the density rules) and LVS pass; setup, hold, slew and capacitance,
and clock slew at the typical corner are open, each with its figure in
`signoff/pending`.

Since F2 the floorplan's bands are derived from the synthesised area of the
units that they hold. Held to their bands (runs F4 and F5), the units could
not be routed, since the lanes, the filter and the register block share about
2,500 nets that then crossed a macro row. From run F6 placement runs without
the bands, timing-driven, on the same floorplan; the plan check's target of
95% of each unit in its band is missed by every unit and stays open
(`plan_bands`). F6 routed with no marker left, and its setup miss fell from
F2's -2.62 ns to -0.56 ns; but its hold misses at every corner (-1.14 ns at
the slow corner), because the clock tree's nets cross the macro rows and the
route goes round the macros' inner ends, which the tree stage's estimates do
not see. From run F7 (`7835bc8`) each clock pin sits on a tree of its own
region between the macros. On f6a's placement, F7's global route stage ended
with no overflow, setup -0.30 ns and hold -0.04 ns on global-route
parasitics, where f6a's had read -1.60 ns and -1.07 ns. F6 also lost most port buffers
in timing-driven placement (105 ports meet logic unbuffered); the placement
stage buffers them again from `07653f4`. Run F8, the flow at `07653f4` from
placement, ended its global route stage with no overflow, setup -0.10 ns and
hold -0.12 ns; neither F7 nor F8 has been routed in detail. The ECO stage
routes too many nets again to end within an hour (stopped on F2 and on F6).
`make views` builds every hand-off view, each with its check; on F2 the
Liberty views miss the flat timing at `scan_in[7:0]`.

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83` |
| Epoch tick to steering word | at most 417.75 ns | 235.3 ns (worst run) | bench, all twelve runs, `fbb0d83` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1), die 2,081.4 x 1,610.3 um | F1, `scripts/check_outline.tcl` |
| Setup slack, all modes and corners | at least 0 | -0.563 ns, func, slow corner, 32 endpoints (missed); F2 -2.62 ns, F1 -3.94 ns | f6r (F6 routed, `029b8cb`) and F2, whole `signoff` runs |
| Hold and removal slack, all modes and corners | at least 0 | F2: -0.061 ns func and shift fast, 20 endpoints (missed); f6r: -1.143 ns slow, -0.757 ns typical, -0.679 ns fast (missed); removal met on both | F2 and f6r, whole `signoff` runs |
| Hold buffers and delay cells | at most 8% of cell area | 1.71% (1,754 cells; none on an SRAM read path or the lane accumulator loop) | F2, `scripts/hold_buffer_report.tcl` through `make views`, `0964a13` |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83`; passed again in F1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, `854e765` |
| Clock insertion delay | at most 2.7 ns | 2.860 ns core_clk, slow corner with sign-off's capacitance factor (missed; 2.801 ns unscaled), bus_clk 2.607 ns; 1.282 ns worst at the fast corner (unscaled) | F2, `scripts/check_clocks.tcl` (`cff3cc2` for the slow figure) |
| Clock skew per domain | at most 0.6 ns | 0.796 ns core_clk, slow corner (missed), other trees 0.387 ns or less; 0.341 ns at the fast corner (unscaled) | F2, `scripts/check_clocks.tcl` (`cff3cc2` for the slow figure) |
| Skew across the four trees in shift | at most 0.6 ns | 0.795 ns slow (missed, core_clk's own; unscaled), 0.341 ns fast | F2, `scripts/check_clocks.tcl` |
| core_clk and bus_clk insertion difference | at most 0.3 ns | 0.136 ns slow (0.146 ns unscaled), 0.021 ns fast | F2, `scripts/check_clocks.tcl` |
| Static IR drop per rail | at most 3% | 0.086% (1.04 mV) at 113.9 mW in F2; 0.075% (0.90 mV) at 115.2 mW in f6r | F2 and f6r, whole `signoff` runs |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | F2, `scripts/check_tm2_spacing.tcl` |
| Scan shift through every chain | every bit | 8 chains of 1,598 and 1,599 flops, 18 lockup latches, every bit exact | F2 netlist, `scripts/scan_shift.sh` |
| Control outputs known after reset | no unknown | none unknown, RTL and final netlist | F2 netlist, `scripts/four_state.sh` |
| Routing markers | none | 0 in the router after routing and the antenna rounds, in F2 and F6 (f6a: 17 passes, then 7 after 74 diodes); 3,665 left after four passes in F1 | F2, F6 (`029b8cb`) |

What is closed: the specification, the RTL at full size with three lanes,
the testbench (twelve runs, all passing), coverage and mutants, the
equivalence of the final netlist with the synthesised one, the crossing
schemes, the gate-level bench runs, the power grid and its drop, the
sign-off constraints, the floorplan's band sizes and the band check in CI
(its target a listed miss), the hand-off views with their checks, the
hold-buffer report and the integration notes. The RTL is frozen at `cbbf5ed` (see the "First full pass" record in
`runs/`).

What is open, each with its figure in `signoff/pending` (keys `slack`,
`electrical`, `clocks`, `clock_targets`, `views` and `plan_bands`):

- setup: -0.563 ns in f6r, through one gate that drives 0.33 pF at a 4.2 ns
  slew (F2: -2.62 ns in the clock filter, round the history and holdover
  log);
- hold at every corner in f6r (-1.143 ns slow), from clock nets that cross
  the macro rows, which F7's clock regions address;
- slew and capacitance (20 and 8 pins in f6r), and 105 ports without a
  buffer since timing-driven placement;
- clock slew at the typical corner (438.8 ps in f6r), shift port skew on
  test_clk (1.473 ns in f6r), and core_clk's insertion delay and skew at the
  slow corner;
- the Liberty views at `scan_in[7:0]` on F2;
- each unit's share of its band (16.6% to 69.1% in f6a, against 95%), since
  placement no longer holds the units to their bands;
- an ECO stage that ends within an hour, and a routed, signed-off layout of
  the F7 flow.

The run records in `runs/` give the cause found for each open item and the
next step.

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend,
Verilator, Icarus Verilog, KLayout and Python 3. Only `signoff` decides
whether the design is signed off. The test command, which `.ci/run` calls, is

    make ci

It runs the testbench alone first (`signoff run --only lock,design,bench`),
then coverage and the mutants (`signoff run --only coverage,mutants`) beside
the flow through detailed placement, and then, side by side, the placed design
against the floorplan, the unit bands and the scan plan
(`scripts/check_plan.tcl`), the TopMetal2 spacing rule on its grid
(`scripts/check_tm2_spacing.tcl`), and `signoff run --early` on the placed
database. The flow fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply. Each step's log is in
`build/ci/`, and the run ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds` | one flow stage each, rerun only when an input's content changes; `grt` is global routing with its setup repair, `route` detailed routing from its saved result; `eco` repairs on the extracted routed layout and routes the changed nets again |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the mutant runs through `signoff` |
| `make early` | constraints against the limits on the placed database |
| `make check-plan` | the placed design against the floorplan and scan plan |
| `make check-tm2` | TopMetal2 spacing beside lines wider than 5 um |
| `make views` | hand-off views from the final database into `build/views`: GDS, netlists with the scan description, SDC per mode, SPEF and Liberty per corner, LEF abstract, and the hold-buffer report, each with its check; `make views-faults` plants a fault for each check |
| `make picture` | the placed and routed layout pictures |
| `make lane-count` | trial synthesis at three, four and five lanes |
| `make signoff` | every stage to GDS, then `scripts/signoff.sh`: the whole `signoff` run, and our own checks on the final layout |

`scripts/signoff.sh` runs, after `signoff`, the checks for targets that the
command does not measure: `scripts/targets.sh` (insertion delay, skew and the
core_clk to bus_clk difference per mode and corner, clock-path slew where the
SDC limits it, hold buffers by cause, outline and starting utilisation), the
TopMetal2 spacing check, the plan check on the final database,
`scripts/scan_shift.sh` (every chain traced and shifted in Icarus) and
`scripts/four_state.sh` (no control output unknown after reset, on the RTL and
the final netlist), and `make views` (the hand-off views, each checked, with
the hold-buffer report). It ends with a line `signoff: N passed, N failed`, and a
miss stands in `signoff/pending` under a key without a colon.

Build results go to `build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model, the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration (`config.mk`, and `route.mk` over it for the route stage) and our hook scripts |
| `scripts/` | plan check, target checks, scan shift and four-state runs, layout picture, lane count, landing and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | faults planted to show that our own checks fail |
