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

The picture is the routed layout of release 1.4 (`scripts/picture.tcl` on
its final database): cell density after routing and fill, the six SRAM
macros in their two columns, and the key-fuse keep-out at the south-west
corner. The other pictures in `runs/` are earlier layouts, each named in its
run record.

## What is delivered

A layout is delivered when its `signoff` run ends SIGNOFF PASS and our own
checks (`scripts/signoff.sh`) pass or fail only on misses listed in
`signoff/pending`, at or better than their listed figures. The delivered
layout, netlist and views are release 1.4's, the last layout that met this:
release run release4 from commit `1d8f302` (`make signoff-base`), whose run
ends `SIGNOFF PASS arran_ttr: 30 passed; not applicable: frozen, rebuilt,
levels, record`. The design has one hardened level, so this flat timing is
the sign-off timing itself. The frozen RTL in `rtl/`, the bench in `tb/` and
the constraints in `constraints/` are release 1.4's.

Release 1.4's RTL has five faults that are open in what is delivered (design
review, rows C1 to C6):

- a ring overflow while core_clk is stopped is lost when an even number of
  words is dropped, and so are two epoch ticks in one stall and more than 15
  dropped keystream words, so channels that lost samples go on steering (C1,
  C2);
- the AXI ready outputs, `ks_ready` and `ks_room` fall between clock edges
  when `core_rst_n` is asserted, so a host can retire a beat that the block
  never took, and its bus hangs (C3);
- registers of one domain sample registers that the other domain's reset
  clears between edges, so a bus reset during a write can write a register
  that the host never addressed, and a core reset during a read can answer
  with part-cleared data (C4);
- an epoch strobe in the update cycle of a timer walk leaves that walk's gate
  step and HOLD_COUNT increment without a record (C5);
- a timer walk that a strobe cancels still replaces the length of the walk
  before it in the holdover timer, so a holdover walk runs where none is due
  (C6).

Their mends are the functional ECO `eco/reset_crossings.patch`, which `make
eco-src` applies to a copy of the RTL, bench and constraints under
`build/eco/src`. The bench, coverage and mutants pass on that copy, and each
fault's check fails without its mend (design review, rows C1 to C6). The
mends are in what is delivered once a layout of the patched RTL meets the
condition above on `signoff/arran_ttr_eco.toml`, the ECO's sign-off
configuration (the same locked limits, the base's outline, pins and ports
held, and the reset crossing entry narrowed to the reset synchronisers' first
stages).

`make signoff` lays the patched RTL out from synthesis in the `mended`
variant, with every stage of the base flow, the base's die and core and the
base's pin placement, then runs the repair rounds, the finishing round, GDS,
the whole `signoff` run on the ECO's configuration and our own checks. Run m3
(`make signoff NUM_CORES=14` at `f21cfaa`; record "The mends laid out from the
RTL") ended `SIGNOFF PASS arran_ttr_eco: 31 passed; not applicable: rebuilt,
levels, record`, but two of our own checks failed on it: the link unit had
60.7% of its cell area in its band against its floor of 60.8%, and the Liberty
views differed from flat timing at three address inputs' checks by up to 29 ps
(180 of 10,812 figures). Both causes are mended: placement puts the
counted-word synchroniser that the patch adds to the link in the link's band
(`538da56`), and the views keep each data input's driving cell and load and
take the cell's delay out of their checks (`b1639f6`), which on m3's layout
brings all 10,812 figures within the comparison's limits. Run m4 lays the
patched RTL out again with both; its placement gives the link 66.1% of its
cell area in its band (worst setup slack -0.02 ns after placement), its
detailed routing ended at 0 markers with no antenna violation, and its routed
layout reads setup -0.696 ns and hold -0.060 ns on its extraction before
repair (m3: -0.749 and -0.084 ns). Its repair rounds were under way when the
session ended, so it has reached neither the finishing round nor sign-off.
`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` takes it on from its routed
database.

The scripts that copied the patched logic into the routed base layout
(`eco/cones.py`, `eco/apply.tcl`, `eco/functional.tcl`, `eco/netlist.tcl`)
are not needed by the mended layout. They stay in `eco/`, outside the build
and CI, and run at commit `cfa699c` (`make eco-functional`).

## Targets and measured results

The figures are release 1.4's unless another run is named. Three of the
specification's targets that `signoff` does not judge are missed, and our
own checks say so: the clock trees' insertion delay and skew at the slow
corner, and each unit's share of its floorplan band. Each is listed with its
figure in `signoff/pending` (rows `clock_targets` and `plan_bands`), and
`scripts/signoff.sh` ends `signoff: 6 passed, 1 failed` on the clock
targets.

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83`; 3.0 again in release4 |
| Epoch tick to steering word | at most 417.75 ns | 240.9 ns in the worst bench run (232.8 to 240.9 ns over the runs; `bench_steer_latency_ns` 234.7 ns) | bench in release4 (`1d8f302`, `make signoff`); 235.3 ns at `fbb0d83` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1), die 2,081.4 x 1,610.3 um | F1, `scripts/check_outline.tcl`; again in release4 |
| Setup slack, all modes and corners | at least 0 | +0.062 ns func slow (a register-block write-enable register to a byte clock gate copy), +2.760 typical, +3.087 fast; shift +10.81, +12.47, +13.37 ns | release4 (`1d8f302`, `make signoff`) |
| Hold and removal slack, all modes and corners | at least 0 | func +0.047 ns slow, +0.022 typical, +0.002 fast; shift +0.047, +0.022, +0.002 ns (fast: `offset_residual[31]` to a filter residual register); removal met on all | release4 (`1d8f302`, `make signoff`) |
| Slew, capacitance and fanout, every corner | Liberty and the SDC | none over; worst capacitance 297.3 fF of 300 (a register-block byte register), worst slew 2.497 ns of 2.507 at the slow corner | release4 (`1d8f302`, `make signoff`) |
| Hold buffers and delay cells | at most 8% of cell area | 1.56% (1,635 cells: crossings 0.18%, macro pins 0.62%, scan hops 0.62%, ports 0.07%, other 0.08%); none on an SRAM read path or the lane accumulator loop | release4 (`1d8f302`, `make signoff`), `scripts/check_hold_buffers.tcl` and the views' hold-buffer report (excerpt `runs/hold_buffers_release4.txt`) |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83`; passed again in release4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, `854e765`; passed again in release4 |
| Clock insertion delay | at most 2.7 ns | core_clk 3.342 ns, bus_clk 3.055, sec_clk 3.051, smp_clk 2.791 at the slow corner with sign-off's capacitance factor (missed); every tree met at the fast corner (core_clk 1.452 ns) | release4 (`1d8f302`, `make signoff`), `scripts/check_clocks.tcl` |
| Clock skew per domain | at most 0.6 ns | core_clk 1.072 ns and sec_clk 0.721 ns at the slow corner (missed), bus_clk 0.123, smp_clk 0.154; met at the fast corner (core_clk 0.445 ns) | release4 (`1d8f302`, `make signoff`), `scripts/check_clocks.tcl` |
| Skew across the four trees in shift | at most 0.6 ns | 1.072 ns at the slow corner (missed, core_clk's own); met at the fast corner | release4 (`1d8f302`, `make signoff`), `scripts/check_clocks.tcl` |
| core_clk and bus_clk insertion difference | at most 0.3 ns | 0.188 ns slow, 0.034 ns fast | release4 (`1d8f302`, `make signoff`), `scripts/check_clocks.tcl` |
| Clock slew at register clock pins | at most 150 ps, typical corner | 129.2 ps at worst | release4 (`1d8f302`, sign-off's clocks check) |
| Static IR drop per rail | at most 3% | 0.066% (0.80 mV, VSS) and 0.061% (VDD) at 111.0 mW | release4 (`1d8f302`, `make signoff`) |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | release4 (`1d8f302`, `make signoff`), `scripts/check_tm2_spacing.tcl` |
| Scan shift through every chain | every bit | 8 chains of 1,597 to 1,599 flops, 18 lockup latches, every bit exact | release4 (`1d8f302`, `make signoff`), `scripts/scan_shift.sh` |
| Control outputs known after reset | no unknown | none unknown, RTL and final netlist | release4 (`1d8f302`, `make signoff`), `scripts/four_state.sh` |
| Routing markers | none | 0 after the finishing round's routing (markers 721, 144, 140, 11, 10, 10, 0 in fin5) and no antenna violation; DRC and LVS clean in release4 | fin5, release4 (`1d8f302`) |

What is closed in release 1.4: the specification, the RTL at full size with
three lanes, the testbench (twelve runs, all passing on release 1.4's RTL and
on the patched copy), coverage and mutants, the equivalence of the final
netlist with the synthesised one, the crossing schemes, the gate-level bench
runs, the power grid and its drop, the sign-off constraints, setup, hold,
slew, capacitance and clock slew in both modes at every corner, the
floorplan's band sizes and the band check in CI (its target a listed miss),
the hand-off views with their checks, the hold-buffer report and the
integration notes.

What is open, each with its figure in `signoff/pending` where it is a
target:

- the five faults above, until a layout of the patched RTL meets the
  delivery condition: run m4 stopped in its repair rounds;
- every tree's insertion delay, core_clk's skew and sec_clk's skew at the
  slow corner (`clock_targets`); three attempts have missed them;
- each unit's share of its floorplan band (16.6% to 69.1% in run f6a,
  against 95%; `plan_bands`): placement runs without the bands, since held
  to them the units could not be routed (specification, Placement without
  the bands);
- thin margins in release 1.4: hold +1.7 ps at the fast corner,
  capacitance 2.7 fF and slew 10 ps under their limits;
- the ECO stage's time (112 minutes for the two repair rounds on 8 threads
  in run e5, and the finishing round 38 minutes more on 14 in run fin4),
  against about an hour;
- a whole build from an empty build folder takes longer than a working day:
  about 5 hours to detailed routing, then about 2.5 hours of repair rounds
  and the finishing round and 1.5 hours of sign-off; the mended layout took
  4 h 44 min from an empty build folder to GDS on 14 threads (run m2), and
  its sign-off run 46 minutes more;
- the bench's runs on the patched copy took 55.6 s in all on a loaded
  machine (33.4 s unloaded, at `d1bdd77`), over the 40 s that sign-off
  advises;
- CI takes 23 to 38 minutes, against an aim of 20;
- the bench's holdover run fails with five lanes, on a run expectation
  (record "The reset and crossing ECO"); the block is built with three.

The run records in `runs/` give the cause found for each open item and the
next step.

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend,
Verilator, Icarus Verilog, KLayout and Python 3. Only `signoff` decides
whether the design is signed off. The test command, which `.ci/run` calls, is

    make ci

It makes the ECO's patched copy and runs the ECO finishing round's electrical
checks on their test netlist (`make check-eco-checks`), runs the testbench on it alone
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
| `make check-eco-checks` | the ECO finishing round's slew and capacitance checks on a test netlist with a pin 0.5 fF over its limit |
| `make views` | hand-off views from the final database into `build/views`: GDS, netlists with the scan description, SDC per mode, SPEF and Liberty per corner, LEF abstract, and the hold-buffer report, each with its check; `make views-faults` plants a fault for each check |
| `make picture` | the placed and routed layout pictures |
| `make lane-count` | trial synthesis at three, four and five lanes |
| `make signoff` | the patched RTL laid out to GDS in the `mended` variant (`make eco-layout`), then `scripts/signoff.sh`: the whole `signoff` run on `signoff/arran_ttr_eco.toml`, and our own checks on that layout |
| `make signoff-base` | the same for release 1.4's layout from the frozen RTL (`signoff/arran_ttr.toml`) |
| `make eco-src`, `eco-layout` | the functional ECO: the patched copy of the RTL, bench and constraints under `build/eco/src`, and its layout: the base's placement for its pin places, then every stage to GDS on the patched copy with `FLOW_VARIANT=mended` (each stage alone as `make STAGE FLOW_VARIANT=mended`) |
| `make eco-finish` | the ECO finishing round on the two rounds' result: a buffer or a larger size for each slew miss, a buffer taking the farther loads (or, at the history macro's west end, the nearer ones) with their antenna diodes for each capacitance miss (a driver within 1% of its limit counts, from the timer's full listing), setup by sizing, and a delay cell at each hold endpoint under 0.03 ns in `func` and `shift` where func setup has room; the stage fails if its extraction after routing finds a pin over its slew or capacitance limit in either mode; `make gds` and `make signoff` take its result, or the two rounds' with `ECO_FINISH=0` |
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
| `eco/` | the functional ECO: its patch to the RTL, bench and constraints; the scripts that copied the changed logic into the routed base layout, which run at `cfa699c` |
| `tb/`, `model/` | self-checking testbench and its reference model, the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration (`config.mk`, and `route.mk` over it for the route stage) and our hook scripts |
| `scripts/` | plan check, target checks, scan shift and four-state runs, layout picture, lane count, landing and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | faults planted to show that our own checks fail |
