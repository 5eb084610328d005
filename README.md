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

![Routed layout of f8f](runs/arran_ttr_f8f_routed.png)

The picture is the latest routed layout, f8f: run F8 with the ECO stage of
run e5 and the ECO finishing round (`scripts/picture.tcl` on its final
database). It shows cell density after routing and fill, the six SRAM
macros in their two columns, and the key-fuse keep-out at the south-west
corner; the densest cells sit in the middle column between the macro
columns. `runs/arran_ttr_release1_routed.png` is release 1.1's layout,
`runs/arran_ttr_f8_routed.png` run F8's without the ECO stage (release
1.0), `runs/arran_ttr_f6_routed.png` run F6's and `runs/arran_ttr_final.png`
run F2's.

## Targets and measured results

The design is **not signed off**. Release 1.2, the latest release, is made
from run F8's layout with the two-round ECO stage of ECO run e5: the
release run release2 (record "Release 1.2 and the ECO finishing round") is
`make signoff SIGNOFF_ARGS=--record` from a clean clone of `62c4bc5`, whose
figures are in `runs/signoff.csv`. Its build folder held copies of the
stage results through the ECO stage, which were taken by their input
checksums and not run again; from there it ran GDS, the whole `signoff` run
and our own checks, and built every hand-off view with its check. Its
verdict is SIGNOFF OPEN: 28 checks pass, and slack and electrical were
open under their pending rows (the slack row has since gone, as f8f below
meets it). The design has one hardened level, so this flat
timing is the sign-off timing itself. The RTL comparison, the gate-level
bench, power and drop, routing, antennas, DRC (without the kit's extra
rules, which it leaves out above 10,000 cells, and without the density
rules), LVS, the clocks check and the views pass; setup (-0.104 ns at 3
endpoints), hold (-0.031 ns at worst, in `shift` at the fast corner), slew
and capacitance on a few long nets and the clock insertion targets at the
slow corner are open, each with its figure in `signoff/pending`. Release
1.1 was release1 (`85b402b`, one ECO round: setup -0.313 ns), release 1.0
release0 (`421d53d`, F8 without the ECO stage: setup -0.872 ns, hold
-0.160 ns).

The ECO finishing round (`make eco-finish`, in the flow by default) makes
targeted edits on the two rounds' result for what repair leaves. On F8 it
took the layout to f8f (`make gds` and `signoff run --only
slack,electrical,clocks` on it, not a release run), which meets setup
(+0.062 ns) and hold (+0.002 ns) in both modes at every corner, passes the
clocks check, and leaves no slew miss and 3 capacitance pins at the slow
corner. A release run of it is the next step.

The ECO stage (`make eco`) repairs on the extracted routed layout and
routes the changed nets again. It keeps its repair off the history
macro's row and inner end, where the routing is full, and gives clock
leaves with far registers a buffer beside them. Its first round met setup
by its own estimates and missed on its extraction, so a second round
repairs on the first one's extraction, and the keep gives way on nets with
an electrical miss or on a failing setup path. On F8 (run e5) the two
rounds took 112 minutes on 8 threads, against an aim of about an hour. A
hold round in `shift` (`make eco-shift`) fixed `shift` hold on e3's result
in trial sh1, but its electrical repair, which times `shift` alone, cost
func setup 0.4 ns, so it is not taken to GDS (`ECO_SHIFT=0`).

Since F2 the floorplan's bands are derived from the synthesised area of the
units that they hold. Held to their bands (runs F4 and F5), the units could
not be routed, since the lanes, the filter and the register block share about
2,500 nets that then crossed a macro row. From run F6 placement runs without
the bands, timing-driven, on the same floorplan; the plan check's target of
95% of each unit in its band is missed by every unit and stays open
(`plan_bands`). From run F7 each clock pin sits on a tree of its own region
between the macros, which took hold from F6's -1.14 ns to F8's -0.160 ns and
typical clock slew from 438.8 ps at 32 pins to 162.8 ps at 8. Earlier whole
sign-off runs: F2 (`73f1636`, setup -2.62 ns), F6's routed layout (f6r,
`029b8cb`, -0.56 ns), F8's (f8r, `1b6771c`) and release0 (`421d53d`, F8
without the ECO stage).

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83` |
| Epoch tick to steering word | at most 417.75 ns | 235.3 ns (worst run) | bench, all twelve runs, `fbb0d83` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1), die 2,081.4 x 1,610.3 um | F1, `scripts/check_outline.tcl` |
| Setup slack, all modes and corners | at least 0 | f8f (finishing round): +0.062 ns func slow, met in both modes at every corner; release2: -0.104 ns, func, slow corner, 3 endpoints, TNS -0.122 ns (missed); +2.634 typical, +3.087 fast; shift +10.81 ns and more; release1 -0.313 ns, release0 -0.872 ns, F2 -2.62 ns | f8f (`signoff --only slack`, not a release run); release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`); release1 (`85b402b`), release0 (`421d53d`) and F2, whole `signoff` runs |
| Hold and removal slack, all modes and corners | at least 0 | f8f (finishing round): +0.002 ns at worst (fast corner, both modes), met; release2: func -0.002 ns slow (1 endpoint), -0.005 ns typical (1), -0.013 ns fast (2); shift -0.014 ns slow (2), -0.005 ns typical (1), -0.031 ns fast (25) (missed); release1 -0.032 ns; release0 -0.160 ns; F2 -0.061 ns; removal met on all | f8f (`signoff --only slack`, not a release run); release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`); release1, release0 and F2, whole `signoff` runs |
| Hold buffers and delay cells | at most 8% of cell area | f8f 1.56% (1,635 cells, 72 of them the finishing round's); release2 1.52% (1,563 cells: crossings 0.16%, macro pins 0.62%, scan hops 0.62%, ports 0.07%, other 0.06%); release0 1.31%; F2 1.71% | f8f and release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), `scripts/check_hold_buffers.tcl`; release0 `421d53d`; F2 `0964a13` |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83`; passed again in F1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, `854e765` |
| Clock insertion delay | at most 2.7 ns | core_clk 3.341 ns, bus_clk 3.055, sec_clk 3.051, smp_clk 2.791 at the slow corner with sign-off's capacitance factor (missed); every tree met at the fast corner; release0 sec_clk 2.870; F2 core_clk 2.860 ns | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), release0 and F2, `scripts/check_clocks.tcl` |
| Clock skew per domain | at most 0.6 ns | core_clk 1.071 ns and sec_clk 0.721 ns at the slow corner (missed; sec_clk 0.544 in release0, before the clock leaf split), bus_clk 0.122, smp_clk 0.154; met at the fast corner; F2 0.796 ns | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), release0 and F2, `scripts/check_clocks.tcl` |
| Skew across the four trees in shift | at most 0.6 ns | 1.071 ns at the slow corner (missed, core_clk's own); met at the fast corner; F2 0.795 ns | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`) and F2, `scripts/check_clocks.tcl` |
| core_clk and bus_clk insertion difference | at most 0.3 ns | 0.188 ns slow, 0.034 ns fast; F2 0.136 ns slow | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`) and F2, `scripts/check_clocks.tcl` |
| Static IR drop per rail | at most 3% | 0.066% (0.80 mV) at 111.0 mW; 0.066% in release0; 0.086% in F2 | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), release0 and F2, whole `signoff` runs |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), `scripts/check_tm2_spacing.tcl` |
| Scan shift through every chain | every bit | 8 chains of 1,597 to 1,599 flops, 18 lockup latches, every bit exact | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), `scripts/scan_shift.sh` |
| Control outputs known after reset | no unknown | none unknown, RTL and final netlist | release2 (`62c4bc5`, F8 with ECO run e5, `make signoff`), `scripts/four_state.sh` |
| Routing markers | none | 0 in the router after routing and the antenna rounds, in F2, F6 and F8 (F8: 17 passes, then two antenna rounds of 127 diodes and 1) and in the ECO rounds of runs e3 and e5; DRC clean in the release runs; 3,665 left after four passes in F1 | F2, F6 (`029b8cb`), F8 (`1b6771c`), e3, e5, release0, release1 and release2 |

What is closed: the specification, the RTL at full size with three lanes,
the testbench (twelve runs, all passing), coverage and mutants, the
equivalence of the final netlist with the synthesised one, the crossing
schemes, the gate-level bench runs, the power grid and its drop, the
sign-off constraints, the floorplan's band sizes and the band check in CI
(its target a listed miss), the hand-off views with their checks (the
Liberty views match the flat timing on release0, release1 and release2), clock slew (release1 and release2), the hold-buffer report and
the integration notes. The RTL is frozen at `cbbf5ed` (see the "First full
pass" record in `runs/`).

What is open, each with its figure in `signoff/pending` (keys
`electrical`, `clock_targets` and `plan_bands`; the `slack` row is gone,
since nothing fails under it in the flow as it now stands):

- setup and hold in a release run: release2 misses setup by 0.104 ns (3
  endpoints, a lane 2 fanout tree in the history macro's kept corner) and
  hold by 0.031 ns (25 endpoints in `shift` at the fast corner, 2 in
  `func`); the finishing round's layout f8f meets both in sign-off's
  timing checks, but has had no release run;
- capacitance: 3 pins over 300 fF at the slow corner in f8f (the worst
  `place28734/X`, 379.2 fF, an sg13g2_buf_1 whose split left its driver
  more wire than before), 1 at the typical and fast corners; release2 had
  20 slew and 4 capacitance pins;
- every tree's insertion delay, core_clk's skew, and sec_clk's skew since
  the clock leaf split (0.721 ns) at the slow corner;
- each unit's share of its band (16.6% to 69.1% in f6a, against 95%), since
  placement no longer holds the units to their bands;
- the ECO stage's time (112 minutes against about an hour, and the
  finishing round 38 minutes more on 14 threads);
- CI takes 25 to 30 minutes, against an aim of 20.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds` | one flow stage each, rerun only when an input's content changes; `grt` is global routing with its setup repair, `route` detailed routing from its saved result; `eco` repairs on the extracted routed layout and routes the changed nets again, in two rounds, the second on the first one's extraction |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the mutant runs through `signoff` |
| `make early` | constraints against the limits on the placed database |
| `make check-plan` | the placed design against the floorplan and scan plan |
| `make check-tm2` | TopMetal2 spacing beside lines wider than 5 um |
| `make views` | hand-off views from the final database into `build/views`: GDS, netlists with the scan description, SDC per mode, SPEF and Liberty per corner, LEF abstract, and the hold-buffer report, each with its check; `make views-faults` plants a fault for each check |
| `make picture` | the placed and routed layout pictures |
| `make lane-count` | trial synthesis at three, four and five lanes |
| `make signoff` | every stage to GDS, then `scripts/signoff.sh`: the whole `signoff` run, and our own checks on the final layout |
| `make eco-finish` | the ECO finishing round on the two rounds' result: a buffer or a larger size for each slew and capacitance miss, setup by sizing, and a delay cell at each hold endpoint under 0.03 ns in `func` and `shift` where func setup has room; `make gds` and `make signoff` take its result, or the two rounds' with `ECO_FINISH=0` |
| `make gds ECO=0`, `make signoff ECO=0` | the same from the routed layout without the ECO stage (`5_3_fillcell.odb` to GDS), for a release while the ECO stage's detailed routing does not end |
| `make eco-shift`, `make signoff ECO_SHIFT=1` | the ECO stage's hold round in `shift` on its func rounds' result, and a sign-off run that takes it to GDS; off by default, since its electrical repair does not see func timing (trial sh1) |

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
