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

![Routed layout of release 1.4](runs/arran_ttr_release4_routed.png)

The picture is the routed layout of release 1.4: run F8 with the ECO stage
of run e5 and the ECO finishing round of trial fin5 (`scripts/picture.tcl`
on its final database). It shows cell density after routing and fill, the
six SRAM macros in their two columns, and the key-fuse keep-out at the
south-west corner; the densest cells sit in the middle column between the
macro columns. `runs/arran_ttr_f8f_routed.png` is release 1.3's layout,
`runs/arran_ttr_release1_routed.png` release 1.1's,
`runs/arran_ttr_f8_routed.png` run F8's without the ECO stage (release
1.0), `runs/arran_ttr_f6_routed.png` run F6's and
`runs/arran_ttr_final.png` run F2's.

## Targets and measured results

The block now carries a functional ECO that is not yet laid out. It mends
the resets and the event crossings (design review rows C1 to C4, record
"The reset and crossing ECO"): every reset is asserted, as it is released,
through its own domain's synchroniser, the AXI readies are registers, and no
overflow, epoch tick or dropped keystream word is lost while core_clk is
stopped. It also mends the clock filter's walk restart (rows C5 and C6): an
epoch strobe that cancels a timer walk, up to its update cycle, leaves no trace
of it, in the filter's state or in the lengths that the holdover timer keeps.
The frozen RTL, constraints and flow stay as release 1.4 built them;
the change is `eco/reset_crossings.patch`, applied to a copy under
`build/eco/src` (`make eco-src`), and the ECO's sign-off configuration is
`signoff/arran_ttr_eco.toml` (the same locked limits, a `[frozen]` table
holding the base's outline, pins and ports, and the reset crossing entry
narrowed to the reset synchronisers' first stages). On the patched RTL the
bench passes (12 runs). Its runs took 55.6 s in all with the C6 mend, in
sign-off's bench step on a copy while a layout run held 12 of the 15 cores,
over the 40 s that sign-off advises for gate simulation and mutants; at
`d1bdd77`, with no other run, they took 33.4 s. Sign-off's mutants and
coverage steps pass with the C6 mend (on the same copy: mutants with 4 jobs in
739 s, coverage in 102 s). Sign-off's
crossings check passes on the patched synthesis and fails on the frozen one. `make signoff` now builds the base to detailed
routing, copies the patched logic into it (`make eco-functional`), runs the
base's repair rounds and GDS on that layout as the `eco` variant, and signs
off the ECO's configuration. That run has not been made, so the ECO is not
laid out or signed off, and the figures below are release 1.4's, whose RTL
lacks the mends. On the patch with all six mends the functional stage has not
yet ended (runs eco13 to eco15), and the repair rounds, run on the layout of
the patch before the C6 mend, have not yet ended without markers (runs eco8 to
eco12); record "The reset and crossing ECO" gives each run. `make signoff-base` is release 1.4's sign-off run.

Release 1.4, the latest release, passes `signoff`: its release run ends
`SIGNOFF PASS arran_ttr: 30 passed; not applicable: frozen, rebuilt,
levels, record`. Three of the specification's targets that `signoff` does
not judge are still missed, and our own checks say so: the clock trees'
insertion delay and skew at the slow corner, and each unit's share of its
floorplan band. Each is listed with its figure in `signoff/pending`
(rows `clock_targets` and `plan_bands`), and `scripts/signoff.sh` ends
`signoff: 6 passed, 1 failed` on the clock targets.

Release 1.4 is the release run release4 (record "Release 1.3, the
capacitance splits and release 1.4"): `make signoff
SIGNOFF_ARGS=--record` from a clean clone of `1d8f302`, whose figures are
in `runs/signoff.csv`. Its build folder held copies of the stage results
through the ECO finishing round (trial fin5's), which were taken by their
input checksums and not run again. From there it ran GDS, the whole
`signoff` run (record is not applicable there, since the run writes the
figures) and our own checks, and built every hand-off view with its check.
`signoff run --release` on the same build, which applies the release
bars, also ends SIGNOFF PASS (31 passed, the record check among them). The
design has one hardened level, so this flat timing is the sign-off timing
itself. The release has not been rebuilt from an empty build
folder: from there the flow takes about 6.5 hours to detailed routing, and
the ECO stage with the finishing round about 2.5 hours more.

Earlier releases were not signed off: 1.3 (release3, `20d3016`, SIGNOFF
OPEN, the finishing round before its capacitance splits were mended: 3
capacitance pins), 1.2 (release2, `62c4bc5`, OPEN: setup -0.104 ns, hold
-0.031 ns), 1.1 (release1, `85b402b`, FAIL on a stale pending row: setup
-0.313 ns) and 1.0 (release0, `421d53d`, OPEN, F8 without the ECO stage:
setup -0.872 ns, hold -0.160 ns). Earlier whole
sign-off runs: F2 (`73f1636`, setup -2.62 ns), F6's routed layout (f6r,
`029b8cb`, -0.56 ns) and F8's (f8r, `1b6771c`).

The ECO stage (`make eco`) repairs on the extracted routed layout and
routes the changed nets again. It keeps its repair off the history
macro's row and inner end, where the routing is full, and gives clock
leaves with far registers a buffer beside them. Its first round met setup
by its own estimates and missed on its extraction, so a second round
repairs on the first one's extraction, and the keep gives way on nets with
an electrical miss or on a failing setup path. The finishing round (`make
eco-finish`) then makes targeted edits for what repair leaves: a buffer
or a larger size for each slew miss, a split for each capacitance miss
(each antenna diode goes with its nearest load), setup by sizing, and a
delay cell at each hold endpoint under 0.03 ns in `func` and `shift`
where func setup has room. On F8 the two rounds took 112 minutes on 8
threads (run e5) and the finishing round 38 minutes on 14 threads (fin4)
or about an hour on 6 (fin5), against an aim of about an hour for the
whole stage. A hold round in `shift` alone (`make eco-shift`) is not taken
to GDS (`ECO_SHIFT=0`), since its electrical repair, which times `shift`
alone, cost func setup 0.4 ns in trial sh1.

Since F2 the floorplan's bands are derived from the synthesised area of the
units that they hold. Held to their bands (runs F4 and F5), the units could
not be routed, since the lanes, the filter and the register block share about
2,500 nets that then crossed a macro row. From run F6 placement runs without
the bands, timing-driven, on the same floorplan; the plan check's target of
95% of each unit in its band is missed by every unit and stays open
(`plan_bands`). From run F7 each clock pin sits on a tree of its own region
between the macros, which took hold from F6's -1.14 ns to F8's -0.160 ns and
typical clock slew from 438.8 ps at 32 pins to 162.8 ps at 8.

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83`; 3.0 again in release4 |
| Epoch tick to steering word | at most 417.75 ns | 240.9 ns in the worst bench run (232.8 to 240.9 ns over the runs; `bench_steer_latency_ns` 234.7 ns) | bench in release4 (`1d8f302`, `make signoff`); 235.3 ns at `fbb0d83` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1), die 2,081.4 x 1,610.3 um | F1, `scripts/check_outline.tcl`; again in release4 |
| Setup slack, all modes and corners | at least 0 | +0.062 ns func slow (a register-block write-enable register to a byte clock gate copy), +2.760 typical, +3.087 fast; shift +10.81, +12.47, +13.37 ns; release2 -0.104 ns, release1 -0.313 ns, release0 -0.872 ns, F2 -2.62 ns | release4 (`1d8f302`, `make signoff`); earlier releases and F2, whole `signoff` runs |
| Hold and removal slack, all modes and corners | at least 0 | func +0.047 ns slow, +0.022 typical, +0.002 fast; shift +0.047, +0.022, +0.002 ns (fast: `offset_residual[31]` to a filter residual register); removal met on all; release2 -0.031 ns, release0 -0.160 ns, F2 -0.061 ns | release4 (`1d8f302`, `make signoff`); earlier releases and F2 |
| Slew, capacitance and fanout, every corner | Liberty and the SDC | none over; worst capacitance 297.3 fF of 300 (a register-block byte register), worst slew 2.497 ns of 2.507 at the slow corner; release3 3 capacitance pins, release2 20 slew and 4 capacitance pins | release4 (`1d8f302`, `make signoff`); release3 (`20d3016`) and release2 (`62c4bc5`) |
| Hold buffers and delay cells | at most 8% of cell area | 1.56% (1,635 cells: crossings 0.18%, macro pins 0.62%, scan hops 0.62%, ports 0.07%, other 0.08%); none on an SRAM read path or the lane accumulator loop; release0 1.31%; F2 1.71% | release4 (`1d8f302`, `make signoff`), `scripts/check_hold_buffers.tcl` and the views' hold-buffer report (excerpt `runs/hold_buffers_release4.txt`); release0 `421d53d`; F2 `0964a13` |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83`; passed again in release4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, `854e765`; passed again in release4 |
| Clock insertion delay | at most 2.7 ns | core_clk 3.342 ns, bus_clk 3.055, sec_clk 3.051, smp_clk 2.791 at the slow corner with sign-off's capacitance factor (missed); every tree met at the fast corner (core_clk 1.452 ns); release0 sec_clk 2.870; F2 core_clk 2.860 ns | release4 (`1d8f302`, `make signoff`), release0 and F2, `scripts/check_clocks.tcl` |
| Clock skew per domain | at most 0.6 ns | core_clk 1.072 ns and sec_clk 0.721 ns at the slow corner (missed; sec_clk 0.544 in release0, before the clock leaf split), bus_clk 0.123, smp_clk 0.154; met at the fast corner (core_clk 0.445 ns); F2 0.796 ns | release4 (`1d8f302`, `make signoff`), release0 and F2, `scripts/check_clocks.tcl` |
| Skew across the four trees in shift | at most 0.6 ns | 1.072 ns at the slow corner (missed, core_clk's own); met at the fast corner; F2 0.795 ns | release4 (`1d8f302`, `make signoff`) and F2, `scripts/check_clocks.tcl` |
| core_clk and bus_clk insertion difference | at most 0.3 ns | 0.188 ns slow, 0.034 ns fast; F2 0.136 ns slow | release4 (`1d8f302`, `make signoff`) and F2, `scripts/check_clocks.tcl` |
| Clock slew at register clock pins | at most 150 ps, typical corner | 129.2 ps at worst; release0 162.8 ps at 8 pins | release4 (`1d8f302`, sign-off's clocks check); release0 `421d53d` |
| Static IR drop per rail | at most 3% | 0.066% (0.80 mV, VSS) and 0.061% (VDD) at 111.0 mW; 0.086% in F2 | release4 (`1d8f302`, `make signoff`) and F2, whole `signoff` runs |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | release4 (`1d8f302`, `make signoff`), `scripts/check_tm2_spacing.tcl` |
| Scan shift through every chain | every bit | 8 chains of 1,597 to 1,599 flops, 18 lockup latches, every bit exact | release4 (`1d8f302`, `make signoff`), `scripts/scan_shift.sh` |
| Control outputs known after reset | no unknown | none unknown, RTL and final netlist | release4 (`1d8f302`, `make signoff`), `scripts/four_state.sh` |
| Routing markers | none | 0 after the finishing round's routing (markers 721, 144, 140, 11, 10, 10, 0 in fin5) and no antenna violation; DRC and LVS clean in release4 | fin5, release4 (`1d8f302`) |

What is closed: the specification, the RTL at full size with three lanes,
the testbench (twelve runs, all passing), coverage and mutants, the
equivalence of the final netlist with the synthesised one, the crossing
schemes, the gate-level bench runs, the power grid and its drop, the
sign-off constraints, setup, hold, slew, capacitance and clock slew in both
modes at every corner, the floorplan's band sizes and the band check in CI
(its target a listed miss), the hand-off views with their checks (the
Liberty views match the flat timing in every release run), the hold-buffer
report and the integration notes. The RTL is frozen at `cbbf5ed` (see the
"First full pass" record in `runs/`).

What is open, each with its figure in `signoff/pending` where it is a
target (rows `clock_targets` and `plan_bands`):

- the ECO's layout and its sign-off run: the changed logic has been copied
  into the base's clock-tree database and compared (no difference left), and
  into the routed base layout (runs eco1 to eco6). The stage makes again each
  changed net with a pin outside its old guides, places new cells for the
  shortest wire round the macros, gives the four macro-end corners where
  the markers stayed 30% less global-route capacity, and keeps its database
  after each call of detailed routing so that a stopped run resumes. Run
  eco7 routed it to no marker with 7 antenna diodes, and its netlist equals
  the patched synthesis at every sink. The repair rounds, GDS and `signoff`
  have not run on it;

- every tree's insertion delay, core_clk's skew, and sec_clk's skew since
  the ECO stage's clock leaf split (0.721 ns) at the slow corner; three
  attempts have missed them;
- each unit's share of its band (16.6% to 69.1% in f6a, against 95%), since
  placement no longer holds the units to their bands;
- thin margins in release 1.4: hold +1.7 ps at the fast corner,
  capacitance 2.7 fF and slew 10 ps under their limits;
- the ECO stage's time (112 minutes for the two rounds on 8 threads, and
  the finishing round 38 minutes more on 14, against about an hour);
- CI takes about 23 to 26 minutes, against an aim of 20 (36 minutes in
  the last rehearsal, on a machine that ran every step slower);
- no release has been built from an empty build folder in one run.

The run records in `runs/` give the cause found for each open item and the
next step.

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend,
Verilator, Icarus Verilog, KLayout and Python 3. Only `signoff` decides
whether the design is signed off. The test command, which `.ci/run` calls, is

    make ci

It makes the ECO's patched copy, runs the testbench on it alone
(`signoff run signoff/arran_ttr_eco.toml --only lock,design,bench`), then
coverage and the mutants on it (`--only coverage,mutants`) beside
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
| `make signoff` | every stage to GDS with the functional ECO (`make eco-layout`), then `scripts/signoff.sh`: the whole `signoff` run on `signoff/arran_ttr_eco.toml`, and our own checks on the ECO's final layout |
| `make signoff-base` | the same for release 1.4's base layout without the ECO (`signoff/arran_ttr.toml`) |
| `make eco-src`, `eco-synth`, `eco-functional`, `eco-layout` | the functional ECO: the patched copy, its synthesis, the changed logic copied into the routed base layout and routed (`eco/cones.py`, `eco/apply.tcl`, `eco/functional.tcl`), and the repair rounds and GDS on it as the `eco` variant |
| `make eco-finish` | the ECO finishing round on the two rounds' result: a buffer or a larger size for each slew miss, a buffer taking the farther loads (or, at the history macro's west end, the nearer ones) with their antenna diodes for each capacitance miss, setup by sizing, and a delay cell at each hold endpoint under 0.03 ns in `func` and `shift` where func setup has room; `make gds` and `make signoff` take its result, or the two rounds' with `ECO_FINISH=0` |
| `make gds ECO=0`, `make signoff ECO=0` | the same from the routed layout without the ECO stage (`5_3_fillcell.odb` to GDS), for a release while the ECO stage's detailed routing does not end |
| `make eco-shift`, `make signoff ECO_SHIFT=1` | the ECO stage's hold round in `shift` on its func rounds' result, and a sign-off run that takes it to GDS; off by default, since its electrical repair does not see func timing (trial sh1) |

`scripts/signoff.sh` runs, after `signoff`, the checks for targets that the
command does not measure: `scripts/targets.sh` (insertion delay, skew and the
core_clk to bus_clk difference per mode and corner, clock-path slew where the
SDC limits it, hold buffers by cause, outline and starting utilisation), the
TopMetal2 spacing check, the plan check on the final database,
`scripts/scan_shift.sh` (every chain traced and shifted in Icarus) and
`scripts/four_state.sh` (no control output unknown after reset, on the RTL and
the final netlist), `scripts/check_resets.tcl` (each raw reset reaches only
its own reset synchroniser's first stage, which release 1.4's netlist fails),
and `make views` (the hand-off views, each checked, with
the hold-buffer report). It ends with a line `signoff: N passed, N failed`, and a
miss stands in `signoff/pending` under a key without a colon.

Build results go to `build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as release 1.4 froze it |
| `eco/` | the functional ECO: its patch to the RTL, bench and constraints, and the scripts that copy the changed logic into the routed layout |
| `tb/`, `model/` | self-checking testbench and its reference model, the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration (`config.mk`, and `route.mk` over it for the route stage) and our hook scripts |
| `scripts/` | plan check, target checks, scan shift and four-state runs, layout picture, lane count, landing and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | faults planted to show that our own checks fail |
