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

![Routed layout of run F8](runs/arran_ttr_f8_routed.png)

The picture is the latest routed layout, run F8 (before the ECO stage;
`scripts/picture.tcl` on f8r's final database): cell density after routing
and fill, the six SRAM macros in their two columns, and the key-fuse
keep-out at the south-west corner. `runs/arran_ttr_f6_routed.png` is run
F6's and `runs/arran_ttr_final.png` run F2's.

## Targets and measured results

The design is **not signed off**, and release 1.0 has not been made. Three
routed layouts have been signed off whole, in both modes at the slow,
typical and fast corners: run F2 (records "Second full pass" and "Sign-off
run on F2, and the ECO stage"; commit of record `73f1636`, `runs/signoff.csv`),
and the routed layouts of runs F6 and F8 without the ECO stage (f6r from
`029b8cb` and f8r from `1b6771c`, record "Run F6: placement without the
bands"). f8r is the latest: 26 checks pass, and slack, clocks and
electrical are open. The design has one hardened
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
placement, routed with no marker left (3 h 56 min on 14 threads). Signed
off without the ECO stage (f8r), its hold misses fell to -0.160 ns, clock
slew to 162.8 ps at 8 pins, and no port is left unbuffered; setup misses by
-0.872 ns through one weak gate on a long net. The ECO stage's repair met
setup (+0.054 ns) and hold by its own timing with 236 hold buffers on F8,
and routed 773 nets again (f6a: 3,886); its detailed routing was stopped
before it ended, so no repaired layout has been signed off.
`make views` builds every hand-off view, each with its check; on F2 the
Liberty views miss the flat timing at `scan_in[7:0]`. On f8r the LEF step
stopped on a keep-out rule older than the floorplan's, fixed in `a23f213`;
its Liberty views were not finished before this landing.

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83` |
| Epoch tick to steering word | at most 417.75 ns | 235.3 ns (worst run) | bench, all twelve runs, `fbb0d83` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1), die 2,081.4 x 1,610.3 um | F1, `scripts/check_outline.tcl` |
| Setup slack, all modes and corners | at least 0 | -0.872 ns, func, slow corner, 31 endpoints (missed); +2.517 typical, +3.089 fast; shift +10.93 ns and more; f6r -0.563 ns, F2 -2.62 ns | f8r (F8 routed, `1b6771c`), f6r (`029b8cb`) and F2, whole `signoff` runs |
| Hold and removal slack, all modes and corners | at least 0 | f8r: -0.160 ns slow, -0.095 ns typical, -0.068 ns fast, func and shift (missed); f6r -1.143 ns; F2 -0.061 ns; removal met on all | f8r, f6r and F2, whole `signoff` runs |
| Hold buffers and delay cells | at most 8% of cell area | f8r: 1.31% (1,344 cells: crossings 0.16%, macro pins 0.55%, scan hops 0.48%, ports 0.07%, other 0.05%), before the ECO stage's 236; none on an SRAM read path or the lane accumulator loop; F2: 1.71% (1,754 cells) | f8r (`1b6771c`), `scripts/check_hold_buffers.tcl` and `scripts/hold_buffer_report.tcl` (views of f8r); F2 through `make views`, `0964a13` |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83`; passed again in F1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, `854e765` |
| Clock insertion delay | at most 2.7 ns | f8r: core_clk 3.335 ns, bus_clk 3.055, sec_clk 2.870, smp_clk 2.791 at the slow corner with sign-off's capacitance factor (missed); 1.449 ns worst at the fast corner; F2 core_clk 2.860 ns | f8r (`1b6771c`) and F2, `scripts/check_clocks.tcl` |
| Clock skew per domain | at most 0.6 ns | f8r: core_clk 1.066 ns at the slow corner (missed), sec_clk 0.544, others 0.154 or less; 0.442 ns at the fast corner; F2 0.796 ns | f8r and F2, `scripts/check_clocks.tcl` |
| Skew across the four trees in shift | at most 0.6 ns | f8r 1.066 ns at the slow corner (missed, core_clk's own); F2 0.795 ns | f8r and F2, `scripts/check_clocks.tcl` |
| core_clk and bus_clk insertion difference | at most 0.3 ns | f8r 0.191 ns slow, 0.035 ns fast; F2 0.136 ns slow | f8r and F2, `scripts/check_clocks.tcl` |
| Static IR drop per rail | at most 3% | 0.066% (0.80 mV) at 110.9 mW in f8r; 0.075% in f6r; 0.086% in F2 | f8r (`1b6771c`), f6r and F2, whole `signoff` runs |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | F2, `scripts/check_tm2_spacing.tcl` |
| Scan shift through every chain | every bit | 8 chains of 1,598 and 1,599 flops, 18 lockup latches, every bit exact | F2 netlist, `scripts/scan_shift.sh` |
| Control outputs known after reset | no unknown | none unknown, RTL and final netlist | F2 netlist, `scripts/four_state.sh` |
| Routing markers | none | 0 in the router after routing and the antenna rounds, in F2, F6 and F8 (F8: 17 passes, then two antenna rounds of 127 diodes and 1); 3,665 left after four passes in F1 | F2, F6 (`029b8cb`), F8 (`1b6771c`) |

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

- setup: -0.872 ns in f8r, through one gate (`_169885_`) that drives
  219.8 fF of mostly wire at a 3.28 ns slew (f6r -0.563 ns, F2 -2.62 ns);
- hold at every corner in f8r (-0.160 ns slow, -0.068 ns fast), at lane 1's
  keystream buffer address pins and register-block scan hops;
- slew and capacitance (16 and 4 pins at the slow corner in f8r), on the
  worst on the same net;
- clock slew at the typical corner (162.8 ps at 8 pins in f8r), and
  core_clk's insertion delay and skew at the slow corner;
- the Liberty views at `scan_in[7:0]` on F2;
- each unit's share of its band (16.6% to 69.1% in f6a, against 95%), since
  placement no longer holds the units to their bands;
- an ECO stage that ends within an hour: on F8 its repair met setup and
  hold by its own timing, and its detailed routing of 773 nets was stopped
  before it ended; release 1.0.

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
| `make gds ECO=0`, `make signoff ECO=0` | the same from the routed layout without the ECO stage (`5_3_fillcell.odb` to GDS), for a release while the ECO stage's detailed routing does not end |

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
