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

![Placed layout](runs/arran_ttr_placed.png)

The picture is the placed design of run P6 (placement density, macros and the
key-fuse keep-out at the south-west corner).

## Targets and measured results

The design is **not signed off**. It has been placed, and a trial took it
through the clock tree to global route, but it is not routed, so the sign-off
timing, power and layout figures do not exist yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| Busy core cycles per sample | at most 3.0 | 3.0 | bench `test=workload`, `fbb0d83` |
| Epoch tick to steering word | at most 417.75 ns | 235.3 ns (worst run) | bench, all twelve runs, `fbb0d83` |
| Placed setup slack, slow corner, func | at least -0.36 ns | -0.14 ns (+0.015 ns before the Metal5 core stripes, P6) | P7, `6ed6dc0` |
| Starting utilisation, outline | 54%, 1.3:1 | 54.20%, core 2,041.0 x 1,564.9 um (1.304:1) | P6 and P7, `scripts/check_plan.tcl` |
| Setup and hold, both modes, slow and fast | at least 0 | not measured | not routed |
| Hold buffers and delay cells | at most 8% of cell area | 1.3% after the tree, before routing | T1, `6ed6dc0` |
| RTL lines and branches covered | at least 90% | 99.5% and 97.6% | `signoff --only coverage`, `fbb0d83` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants`, `fbb0d83` |
| Clock skew per domain | at most 0.6 ns | 0.83 ns core_clk, 0.77 ns sec_clk (missed) | T1, `6ed6dc0`, slow corner |
| Clock insertion delay | at most 2.7 ns | 3.04 ns worst (missed) | T1, `6ed6dc0`, slow corner |
| core_clk and bus_clk insertion difference | at most 0.3 ns | 0.015 ns between mid-points | T1, `6ed6dc0`, slow corner |
| Static IR drop per rail | at most 3% | not measured | not routed |
| TopMetal2 spacing beside wide lines | 5 um | 0 misses in 124 shapes (no line wider than 5 um) | `scripts/check_tm2_spacing.tcl` on P6 and P7, grid only |

What is closed: the specification, the RTL at full size with three lanes,
the testbench (twelve runs, all passing), coverage and mutants, and placement
on the designed floorplan with setup met at the slow corner. What is open:
a trial (T1) stitched the eight scan chains and built the clock trees, but
core_clk and sec_clk miss the 2.7 ns insertion and 0.6 ns skew limits, setup
after the tree is -0.11 ns, and global route overflows across the long macros,
which leave too little vertical capacity. The floorplan needs vertical
channels past them before detailed routing can start. There is no routed
layout or GDS yet, so the RTL is not frozen. Open items stand in
`signoff/pending`, each with its figure or reason.

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend,
Verilator, Icarus Verilog, KLayout and Python 3. Only `signoff` decides
whether the design is signed off. The test command, which `.ci/run` calls, is

    make ci

It runs the testbench and the mutants through `signoff run --only
lock,design,bench,mutants`, the flow through global placement, the placed
design against the floorplan and scan plan (`scripts/check_plan.tcl`), the
TopMetal2 spacing rule on its grid (`scripts/check_tm2_spacing.tcl`), and
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one flow stage each, rerun only when an input's content changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the mutant runs through `signoff` |
| `make early` | constraints against the limits on the placed database |
| `make check-plan` | the placed design against the floorplan and scan plan |
| `make check-tm2` | TopMetal2 spacing beside lines wider than 5 um |
| `make picture` | the placed layout picture |
| `make lane-count` | trial synthesis at three, four and five lanes |
| `make signoff` | every stage to GDS, then the whole `signoff` run |

Build results go to `build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our hook scripts |
| `scripts/` | plan check, layout picture, lane count, landing check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | faults planted to show that our own checks fail |
