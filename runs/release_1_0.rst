Release 1.0 and the ECO stage on F8
===================================

This record follows "Run F6: placement without the bands", whose last
sections left run F8 routed (no marker, 3 h 56 min), signed off whole
without the ECO stage (f8r: setup -0.872 ns, hold -0.160 ns) and the ECO
stage stopped in its detailed routing after pass 5.

ECO stage on F8, second run
---------------------------

``make eco`` on F8's routed database again, from the same inputs
(``dbba258``; the flow files as at ``1b6771c``), on 12 threads with nothing
else running at first. Its repair was the first run's to the cell: 41
buffers on 68 nets, 25 resizes and 18 pin swaps (setup +0.054 ns by its own
timing), 236 hold buffers for 228 endpoints, then 623 changed nets and 150
that global route had moved. Detailed routing:

.. list-table:: Router markers after each pass, ECO stage on F8
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - markers
     - 6,998
     - 1,555
     - 1,349
     - 491
     - 457
     - 406
     - 379
     - 376
     - 321
     - 320
     - 316

The markers were those of the first run up to pass 5. Passes 8 to 10 took
15, 15 and 26 minutes, and the load on the machine stayed near 2 of the
12 threads, since the router worked on one small area. The run was stopped
in pass 11, 1 h 54 min after it started: F8's own detailed routing had
reached 157 markers after pass 9 and 53 after pass 10, and this one was not
converging.

Where the markers stay. The router's report after pass 10 puts 311 of the
316 markers in a window of x 1,217 to 1,344 um and y 606 to 784 um (98 on
Metal4, 83 on Metal3, 71 on Metal2, 64 on Metal5). That is the west end of
the history macro (x 1,276 to 2,061 um, y 650 to 769 um), the same place
where F8's antenna round spent 80 minutes. The 138 nets named in the
markers after pass 5 were looked up in the routed database: 77 of the 109
that it holds under those names have pins below and above the history
macro's row, east of its west end. Over the macro only Metal5 is left
between the grid's stripes, so these nets go round the macro's west end;
the routing there is full, and every repaired net that passes there is
routed again through that corner. In all, 801 signal nets of F8 have pins
on both sides of a macro row.

The ECO stage kept away from the macro rows
-------------------------------------------

From ``5848bd5`` the stage's repair does not touch the nets that the stuck
corner is made of: before repair it sets dont-touch on the nets of every
cell within 60 um of a macro's inner end and of every cell on a net across
a macro row, and clears it after repair (``flow/eco.tcl``). Its first run
set the cells dont-touch too, and stopped 4 minutes in: a pin swap
disconnected a pin of a dont-touch net (ODB-0372). From ``7fe4760`` only
the nets are kept, and setup is repaired by sizing alone.

Its run on F8 (``7fe4760``, ``make signoff NUM_CORES=8`` from a clean clone,
the ECO stage run again since its inputs had changed):

- kept from repair: the 9,039 nets of 5,497 cells, 2,772 of them within
  60 um of a macro's inner end and the rest on the 801 nets across a
  macro row;
- repair: 18 buffers on 20 nets (first runs: 41 on 68), setup +0.052 ns by
  37 resizes (47 endpoints had missed with the stage's 0.05 ns margin);
  197 hold buffers, and hold left at -0.109 ns by its own timing at a
  register-block scan input (RSZ-0064), where the first runs had met it: a
  kept net stands in the way of that repair;
- 501 changed nets and 18 that global route moved (first runs: 623 and
  150);
- detailed routing:

.. list-table:: Router markers after each pass, ECO stage with the macro rows kept
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - markers
     - 2,961
     - 553
     - 488
     - 52
     - 37
   * - second run, for comparison
     - 6,998
     - 1,555
     - 1,349
     - 491
     - 457

After pass 2 only 77 of 488 markers lay in the old corner; the rest were
spread out and cleared in pass 3. The 37 left after pass 4 all lie in
x 1,200 to 1,260 um and y 760 to 800 um, just west of the history macro's
north-west corner, and pass 4 alone took 34.7 minutes on one busy thread. The
run was stopped in pass 5, 71 minutes after it started, since the antenna
rounds, GDS and the sign-off run could no longer end before landing. No
repaired database was written. Keeping the repair off the crowded nets
took the markers down about ten times faster, but the corner is still where
the router stalls, and the kept nets cost hold repair. The cause lies in
the placement, which spreads the filter's and lane 1's cells on both sides
of the history macro's row; the ECO stage cannot remove it.

Release run without the ECO stage (release0)
--------------------------------------------

While the ECO stage was being changed, a release run was made from the
routed layout without it, so that one exists should the stage not end.
``make signoff ECO=0 SIGNOFF_ARGS=--record`` (``ECO=0`` from ``421d53d``
takes ``5_3_fillcell.odb`` to GDS without the ECO stage), from a clean clone
of ``421d53d``. Its build folder held copies of F8's stage results through
``make route``; every stage through detailed routing was taken from them,
since the input checksums matched, and none was run again. From there it
ran GDS (11 min on 8 threads) and ``scripts/signoff.sh`` (72 min):

.. list-table:: release0, ``421d53d``, F8's routed layout without the ECO stage
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``signoff run --record`` (``-j 8``, 41 min)
     - SIGNOFF OPEN: 27 passed; open slack, clocks and electrical; lock
       compared (2 of 2); ``runs/signoff.csv`` written
   * - setup, func
     - -0.872 ns slow (31 endpoints, TNS -5.25 ns), +2.517 typical,
       +3.089 fast; shift +10.93, +12.54, +13.40 ns
   * - hold, func and shift
     - -0.160 ns slow, -0.095 ns typical, -0.068 ns fast (func 19, 18 and
       38 endpoints; shift 21, 18 and 63)
   * - electrical
     - 16 slew and 4 capacitance pins at the slow corner, 1 capacitance
       pin at typical
   * - clocks
     - clock slew 162.8 ps at 8 pins at the typical corner; port skew
       0.586 ns
   * - power, IR drop
     - 110.9 mW; 0.066% (0.80 mV)
   * - ``scripts/targets.sh``
     - 4 passed, 2 failed (the clock targets of ``func`` and ``shift`` at
       the slow corner; the fast corner meets every target); hold buffers
       1.31%
   * - TopMetal2, plan, scan shift, four-state
     - each passed
   * - ``make views``
     - passed, 23 min: LEF and its check, SDC per mode, scan description
       (8 chains, 18 lockup latches), hold report (1,344 cells, 1.31%),
       SPEF, and the Liberty views with their comparison: 6 views, 10,812
       figures, 0 failures
   * - ``scripts/signoff.sh``
     - 6 passed, 1 failed (targets)

Stage times. The issue's release run starts from an empty build folder;
this one did not, since the flow takes about 6.5 hours from there and a
session has not room for that and the sign-off run. The stages that it took
by checksum ran as run F8 (commit ``07653f4`` and later, the same inputs),
on these times from their logs:

.. list-table:: Stage times behind release0
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - time
     - threads, run
   * - synthesis (Yosys)
     - 2.6 min
     - F8's placement run (CI rehearsal)
   * - floorplan, macros, taps, grid
     - 3.0 min
     - 8
   * - placement (global 9.4, resize 2.9, detailed 3.9)
     - 17.6 min
     - 8
   * - clock tree, then the shift hold step
     - 12.8 min and more
     - 12; the shift hold step's log gives no time
   * - global route and its repair (``make grt``)
     - 27.6 min
     - 12
   * - detailed routing with antenna rounds and fill (``make route``)
     - 3 h 56 min
     - 14
   * - finish and GDS (run in release0)
     - 11 min
     - 8; of it the final report 9.1 min
   * - ``scripts/signoff.sh`` (run in release0)
     - 72 min
     - ``signoff -j 8`` 41 min, targets, TopMetal2, plan, scan shift and
       four-state about 8 min, views 23 min

The ECO stage was left out by ``ECO=0``, since its detailed routing had not
ended on F8. ``signoff run --release`` was not run, since slack, clocks and
electrical are open and the release bars would fail on them.

Every figure equals f8r's, as it should: the same routed database, taken
to GDS the same way. The Liberty views now match the flat timing at every
port, where F2's missed at ``scan_in[7:0]`` by up to 95 ps; F8's scan port
buffers stand at the ports.

Trial l1: the rows under the history macro held for lane 1
-----------------------------------------------------------

Judged at placement, on F8's floorplan (its synthesis and floorplan
results copied into a variant of their own). The hook of global placement
was replaced for the trial by a script that, like the bands, lifts the
keep-out for global placement, and holds lane 1's 12,123 cells (270,239 um2,
cells given to units as ``flow/units.tcl`` does) in an exclusive region from
the top of lane 1's keystream buffer to the bottom of the history macro,
x 1,276.3 to 2,061.1 um, y 159.7 to 650.2 um; every other cell is free. With
timing-driven placement the stage stopped after 3 min 50 s on RSZ-2008
("wire step options empty"), as trial f5b had with the bands, so the trial
placed without the timing-driven mode. Counted on the placed databases
(nets with pins below and above a macro's row within its width; half-perimeter
wire of signal nets):

.. list-table:: Nets across the history macro's row, placed databases
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F8 (timing-driven, no region)
     - l1 (lane 1's region, not timing-driven)
   * - nets across the history macro's row
     - 289
     - 420
   * - of them filter to filter
     - 140
     - 106
   * - lane 1 to the filter
     - 16
     - 84
   * - lane 1 to the register block
     - 19
     - 38
   * - nets across any macro row
     - 739
     - 752
   * - filter cells under the history macro
     - 5,713
     - 564
   * - lane 1 cells there
     - 7,480
     - 13,297
   * - half-perimeter wire
     - 3.993 m
     - 4.584 m

Not taken: with lane 1 alone under the macro, its nets to the filter and to
the register block cross the row instead, and the filter's own nets still
cross it 106 times. The two placements also differ in the timing-driven
mode, so the wire figure does not compare the region alone. Holding units
apart across a macro row moves the crossings rather than removing them, as
the band runs F4 and F5 found at full scale.

ECO stage with the history macro's row kept and clock leaves split (e3)
-----------------------------------------------------------------------

The run with every macro row kept (``7fe4760``) left its last 37 markers
just north-west of the history macro's west end, on new nets whose pins
lay outside the kept 60 um, and its hold repair stopped at -0.109 ns on a
register-block scan input whose net was kept at the second keystream
buffer's inner end, where the routing is not full. From ``85b402b`` the
stage keeps only the history macro's row: the nets across it, the nets
whose pins reach within 80 um of its west end (the markers had reached
76 um west of it) and the nets of the 726 cells there, 1,574 nets in all
on F8 (9,039 before).

The same commit adds a step for the clock slew miss. Read with OpenSTA on
release0's typical sign-off parasitics, its 8 register clock pins over
150 ps sit on two leaf nets, not one: ``partial_behind[1]`` (162.8 ps), 504
um from its filter leaf buffer through six antenna diodes, and seven
registers of lane 0's keystream buffer (159.6 to 161.7 ps) on a sec_clk
leaf of region L0 whose buffer stands north of the first keystream buffer
while they sit south of it. The same pins read 184 to 204 ps at the slow
corner, so the stage gives every register clock pin over 180 ps there
(150 ps times 1.2) a sg13g2_buf_8 beside it, driving it and its far
group. On F8 that split three leaves: the filter leaf (1 pin) and two
region L0 sec_clk leaves (7 and 4 pins).

``make eco NUM_CORES=8`` on F8's routed database (base build, nothing else
on the machine but trial h1's placement on 4 threads), 66 min from start
to the report:

- repair on the extracted layout: 29 buffers on 47 nets for slew,
  capacitance and fanout; setup +0.052 ns by 45 resizes (141 endpoints
  under the 0.05 ns margin); 216 hold buffers for 228 endpoints, hold left
  at -0.019 ns by its own timing on a register-block scan input;
- 573 nets routed again, none moved by global route;
- detailed routing, 32 min:

.. list-table:: Router markers after each pass, ECO run e3
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 2,981
     - 617
     - 521
     - 48
     - 10
     - 10
     - 0

- after pass 2 the markers were spread over the die (no 100 um square
  held more than 23 of 521); the 10 after pass 4 were Metal4 shorts to the
  supply straps west of the history macro's north-west corner and above
  the sample ring's east end, and two Metal2 spacing markers;
- one antenna round: 4 nets, 8 diodes, markers 161, 17, 9, 0 after passes
  0 to 3 (16 min); then no antenna violation.

The stage's report on its own extraction of the result (slow and fast
corners, sign-off's capacitance factors):

.. list-table:: ECO run e3, before and after, by the stage's extraction
   :header-rows: 1

   * - figure
     - F8 routed (before)
     - after e3
   * - setup, worst
     - -0.872 ns
     - -0.313 ns (TNS -0.911 ns)
   * - hold, worst
     - -0.160 ns
     - -0.016 ns
   * - slew misses
     - 16 pins
     - 20 pins, the worst still 3.31 ns on ``_169885_``'s net

Its detailed routing ended, for the first time on F8, well within the
hour. Two things are left. The worst setup path now ends at a register
block clock gate copy's enable (``u_byte_gate.u_cell_region_L2/GATE``,
-0.313 ns): ``write_bytes[1]`` through sg13g2_buf_1 and sg13g2_inv_1 stages
driving 0.08 to 0.21 pF each to the gate copies in several regions. It met
setup by the stage's own estimates and missed on the extraction, as the
nets routed again came out longer than estimated. And the filter net of
``_169885_`` (219.8 fF, 3.3 ns slew) was kept from repair, since its pins
reach the kept box. Both are taken up by the next change (below).

Release run release1: F8 with the ECO stage (e3)
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``85b402b``
(the ECO stage of run e3). Its build folder held copies of the base build's
stage results, run e3's ECO stage among them; every stage through the ECO
stage was taken by its input checksums and none was run again. From there
it ran finish and GDS and ``scripts/signoff.sh``.

.. list-table:: release1, ``85b402b``, F8 with ECO run e3
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release0 (no ECO stage)
     - release1 (ECO run e3)
   * - verdict
     - SIGNOFF OPEN: 27 passed; open slack, clocks, electrical
     - SIGNOFF FAIL: 27 passed; failed clocks, open slack, electrical.
       The clocks check passed 19 of its 20 items; the one failure is
       that nothing failed under the pending row any more ("remove the
       row"), so the row was stale, not the layout. The row was removed
       in ``2590198``.
   * - setup, func
     - -0.872 slow (31 endpoints), +2.517 typical, +3.089 fast
     - -0.313 slow (17 of 26,253 endpoints, TNS -0.911 ns), +2.688
       typical, +3.086 fast
   * - setup, shift
     - +10.93, +12.54, +13.40 ns
     - +10.81, +12.47, +13.37 ns
   * - hold, func
     - -0.160 slow, -0.095 typical, -0.068 fast
     - +0.001 slow, -0.003 typical (1 endpoint), -0.016 fast (3)
   * - hold, shift
     - -0.160 slow, -0.095 typical, -0.068 fast
     - -0.015 slow (2, ``s_axi_wstrb[1]`` to ``write_strobe[1]``),
       -0.003 typical (1), -0.032 fast (27, crossings timed on test_clk
       in shift, such as ``dropped_gray[1]`` to its synchroniser)
   * - electrical
     - 16 slew, 4 capacitance pins slow; 1 capacitance pin typical
     - 20 slew, 4 capacitance pins slow; 1 capacitance pin typical; the
       worst on the same kept net (``_169885_``, 3.31 ns)
   * - clocks
     - 162.8 ps at 8 register clock pins (typical)
     - met: no register clock pin over 150 ps
   * - power, IR drop
     - 110.9 mW; 0.066%
     - 111.0 mW; 0.066% (0.80 mV, VSS), 0.061% (VDD)
   * - wire, cell area
     - 5.837 m; 1,676,140 um2
     - 5.847 m; 1,680,170 um2
   * - clock targets, slow corner (``scripts/targets.sh``)
     - core_clk 3.335 ns, skew 1.066 ns; bus_clk 3.055; sec_clk 2.870
       (skew 0.544); smp_clk 2.791
     - core_clk 3.337 ns, skew 1.067 ns; bus_clk 3.055; sec_clk 3.051
       (skew 0.723, over 0.6 ns); smp_clk 2.791; the fast corner meets
       every target
   * - hold buffers
     - 1.31%
     - 1.52% (1,560 cells: crossings 0.16%, macro pins 0.62%, scan hops
       0.62%, ports 0.07%, other 0.06%); none on an SRAM read path or the
       lane accumulator loop (``runs/hold_buffers_release1.txt``)
   * - TopMetal2, plan, scan shift, four-state
     - each passed
     - each passed
   * - ``make views``
     - passed; Liberty 6 views, 10,812 figures, 0 failures
     - passed; Liberty 6 views, 10,812 figures, 0 failures
   * - ``scripts/signoff.sh``
     - 6 passed, 1 failed (targets)
     - 5 passed, 2 failed (the ``signoff`` run's verdict and targets)
   * - time from the copied build
     - 83 min
     - 90 min: finish and GDS 12 min (6_final.odb written 1.5 min in, the
       final report the rest), ``signoff -j 8`` 48 min beside ECO runs,
       own checks and views 30 min

The sec_clk figures moved because of the clock leaf split: the two
sg13g2_buf_8 on region L0's sec_clk leaves add their delay to eleven
registers of lane 0's keystream buffer, which are now the latest sec_clk
sinks. The split trades the clock slew miss for a larger sec_clk skew
(0.723 ns), in a tree whose insertion already missed; a split that keeps
the tree's balance (a buffer on each of the leaf's near sinks too, or the
leaf buffer moved to the far side of the macro) is the next form of it.

ECO stage from a9d1471, and its hold round in shift (trial sh1)
---------------------------------------------------------------

Release1 left three things that its ECO stage could reach: setup, which
met by the stage's estimates and missed by 0.313 ns on its extraction;
the filter net that the keep had barred from repair; and hold in
``shift``, which the stage had not timed. From ``a9d1471``:

- the stage runs a second func round on the first round's result and
  extraction (``5_4_eco_2.odb``);
- before repair, the keep gives way on every net with a slew or
  capacitance miss and on the nets of the paths to the 100 worst setup
  endpoints (32 of 246 such nets were kept on F8);
- fillers are removed before the parasitics are read. In a round without
  a clock split, removing them after left invalid parasitics, and
  ``repair_design`` stopped on EST-0104 (inconsistent parasitics state);
  the split's ``insert_buffer`` had cleared that state in run e3;
- ``make eco-shift`` runs the same script with the ``shift`` SDC on the
  func rounds' result.

ECO run e4 (the first draft of that commit, round 1 with the release
step) routed its 576 changed nets with markers 2,773, 617, 532, 23, 6, 4,
4 and 0 after passes 0 to 7 and one antenna round of 7 diodes, and then
failed at its last lines: ``flow/eco.tcl`` had been edited for the
fillers while the session was still reading it, and OpenROAD reads a
script as it runs. Its result was not used; the run e5 below starts
again from F8's routed database with the committed script.

Trial sh1 tried the shift round by hand on run e3's result (6 threads,
beside other runs, 54 min): 3 buffers on 34 nets for slew, capacitance
and fanout, no setup repair (shift has over 10 ns), hold repair on 100
endpoints, 162 nets routed again (markers 244, 72, 56, 0; one antenna
diode, then 11 and 0). By the stage's extraction:

.. list-table:: Trial sh1 (shift round on e3's result), by the stage's extraction
   :header-rows: 1

   * - figure
     - e3's result
     - after sh1
   * - hold, shift (slow and fast corners)
     - -0.073 ns
     - -0.012 ns
   * - hold, func
     - -0.016 ns
     - -0.012 ns
   * - setup, func, slow
     - -0.313 ns (TNS -0.911 ns)
     - -0.717 ns (TNS -7.261 ns)

Not taken. The new worst func path runs from lane 2's reader channel
register to ``s2_carrier_low[15]`` through ``fanout35228``, an
sg13g2_buf_1 that the round's electrical repair inserted to split a
fanout of 8: it drives 0.178 pF at a 1.124 ns slew (0.872 ns). That
repair times ``shift`` alone, so it met the electrical limits with a cell
too weak for the func path. The shift round stays in the Makefile
(``make eco-shift``) but is not taken to GDS unless ``ECO_SHIFT=1``; it
is to repair hold alone before it is.

ECO run e5: the two-round stage on F8
-------------------------------------

``make eco-shift NUM_CORES=8`` in the base build with the landed script
(``a9d1471``'s ``flow/eco.tcl``), stopped by a watcher as soon as the ECO
stage had written its stamp, so that the shift round did not run. The
stage took 112 minutes on 8 threads (18:49 to 20:41), about twice the aim
of an hour:

- round 1 (57 min with its extractions and report) repeated e4's to the
  marker: 576 nets, 2,773 markers after pass 0 and none after pass 7, one
  antenna round of 7 diodes (52, 2, 0). Its report: setup -0.317 ns (TNS
  -1.564 ns), hold -0.016 ns;
- round 2 on round 1's result and extraction (52 min): the keep gave way
  on 12 of 147 nets; 3 buffers on 33 nets for slew, capacitance and
  fanout; 42 setup endpoints under the margin, 25 resizes, and sizing
  could not mend them all (RSZ-0062); 21 hold endpoints, 2 hold buffers;
  56 nets routed again, markers 770, 100, 81, 2, 2, 0 after passes 0 to 5;
  one antenna diode, then 11 and 0 markers.

.. list-table:: ECO rounds on F8, by the stage's extraction (slow and fast corners)
   :header-rows: 1

   * - figure
     - F8 routed
     - e3 (one round)
     - e5 round 1
     - e5 round 2
   * - setup, func
     - -0.872 ns
     - -0.313 ns (TNS -0.911)
     - -0.317 ns (TNS -1.564)
     - -0.104 ns (TNS -0.122)
   * - hold, func
     - -0.160 ns
     - -0.016 ns
     - -0.016 ns
     - -0.013 ns
   * - worst setup endpoint
     - filter ``product_code_phase[30]``
     - register-block gate copy enable
     - register-block gate copy enable
     - lane 2 ``s2_carrier_low[15]``

The filter net of ``_169885_`` still reads 3.31 ns of slew after both
rounds, though the keep now releases nets with an electrical miss: the
repair left it untouched, and why has not been read. The stage's stamp
is valid for the landed flow.

Sign-off's timing on it (f8e5): a copy of the base build in a worktree of
``b1db6f8`` ran ``make gds`` (10 min) and ``signoff run --only
slack,electrical,clocks -j 8`` (7 min), so it is not a release run and
not recorded in ``runs/signoff.csv``:

.. list-table:: f8e5 (F8 with ECO run e5), sign-off's timing checks
   :header-rows: 1

   * - figure
     - release1 (e3)
     - f8e5 (e5)
   * - setup, func
     - -0.313 slow (17 endpoints), +2.688, +3.086
     - -0.104 slow (3 endpoints, lane 2 ``s2_carrier_low[15]``), +2.634,
       +3.087
   * - setup, shift
     - +10.81, +12.47, +13.37
     - +10.81, +12.47, +13.37
   * - hold, func
     - +0.001, -0.003, -0.016
     - -0.002 (1), -0.005 (1), -0.013 (2)
   * - hold, shift
     - -0.015, -0.003, -0.032 (27)
     - -0.014 (2), -0.005 (1), -0.031 (25)
   * - electrical
     - 20 slew, 4 capacitance (slow); 1 capacitance (typical)
     - the same pins
   * - clocks
     - met (the stale row aside)
     - PASS, 19 of 19 items

Trial h1: a channel at the history macro's outer end
----------------------------------------------------

The history macro stands flush with the east edge, so every route across
its row goes round its west end. Trial h1 moved it 60 um west (x 1,216.3
to 2,000.8 um), leaving a 60 um channel at its east end, and was judged at
placement and by a global route of the placed database. It ran from F8's
synthesis, in a worktree of ``30baf9f`` with the macro script changed
(``ARRAN_HISTORY_CHANNEL=60``, a trial hook that is not in the flow), with
placement on 4 threads where F8's ran on 8. The same measuring script
(global route with the route stage's layer reserves on Metal2 to Metal5,
30 extra passes, then the nets whose route guides enter a box from 80 um
west to 20 um east of the macro's west end and from 80 um below to 80 um
above its row) ran on both placed databases.

.. list-table:: Trial h1 against F8's placement
   :header-rows: 1

   * - figure
     - F8 (placed)
     - h1 (placed)
   * - nets across the history macro's row
     - 289
     - 371
   * - nets with guides in the box at the west end
     - 1,241
     - 1,259
   * - nets with guides beside the row east of the macro
     - 25
     - 337
   * - global route overflow
     - 0
     - 0
   * - global route wire
     - 6.555 m
     - 6.670 m
   * - placed half-perimeter wire
     - 3.993 m
     - 4.015 m
   * - setup at placement (ideal clocks)
     - -0.61 ns
     - 0.00 ns

Not taken: the east channel carries 337 nets, but the box at the west end
holds as many as before (1,259 against 1,241), since the middle column
lost 60 um beside the row and most of the nets there are not the row's
crossings (those are 289 of the 1,241). The setup figure at placement is
not comparable, as the thread counts differ. The west end stays the place
to relieve, by its own traffic rather than the row's.

Next
----

- Sign off the two-round ECO stage: ECO run e5 (above) left its stamps
  valid for the landed flow, so a clean clone's ``make signoff
  SIGNOFF_ARGS=--record`` takes it by checksum and needs about 90 minutes.
- The ECO stage's time: 112 minutes in two rounds against an aim of an
  hour; most of it is each round's whole-die pass 0 and antenna pass 0.
- Why repair leaves the filter net of ``_169885_`` (3.31 ns) alone.
- The ``shift`` hold round, with hold repair alone (no electrical repair,
  which does not see func timing there), and with setup checked in func
  after it.
- The clock leaf split: a leaf whose sinks all lie on the far side of a
  macro (the two region L0 sec_clk leaves) wants its buffer moved to them
  rather than a second stage, which cost sec_clk's skew 0.18 ns.
- The register-block clock gate copies' enables (release1's worst setup
  path): one enable net reaches gate copies in several regions through
  single-drive cells; the ECO rounds size it, and the clock regions'
  gate copies could take a register each at their region.
- The east column. Trial h1 showed that the load at the history macro's
  west end is the middle column's own traffic (1,241 nets there in F8's
  global route, of which 289 cross the row). A correction to the figures
  above: the placement's target density rose from 0.55 to 0.63 in its
  timing-driven passes (GPL-0110 in F8's placement log), so the
  filter's rows hold about 345,000 um2 against its 357,580 um2 and lane 1's
  about 242,500 um2 against its 270,239 um2. Lane 1 spills the more.
- The clock insertion targets at the slow corner (every tree over 2.7 ns),
  open after three attempts; a shallower trunk in the middle column would
  give back the regions' level.
