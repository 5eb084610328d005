Run F6: placement without the bands
===================================

This record follows "Run F5: the banded floorplan's global route". No banded
placement had routed: the best, f5f, left 20,887 overflow in the trial global
route, and legalisation after the tree's repair moved its cells by up to
214 um. F6 keeps F5's floorplan (macros, pins, grid and the bands' figures on
the block) and places without holding the units to their bands.

Why the bands cost so much wire
-------------------------------

``scripts/unit_wire.tcl`` sums each placed database's half-perimeter wire by
the units that a net joins (cells given to units as ``flow/units.tcl`` gives
them). On f5f's placement and on F3's, which had no bands:

.. list-table:: Half-perimeter wire by unit pair, placed databases (m)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - nets
     - count
     - F3, no bands
     - f5f, bands
     - f6a, no bands
   * - all
     - 82,077 to 83,041
     - 4.530
     - 6.960
     - 4.486
   * - inside the filter
     - 29,888 to 30,421
     - 1.284
     - 1.673
     - 1.236
   * - filter and lane 0, 1, 2
     - 1,510 to 1,520
     - 0.095
     - 0.823
     - 0.095
   * - filter and the register block
     - 1,005 to 1,017
     - 0.074
     - 0.264
     - 0.074
   * - inside lane 0
     - 11,515 to 11,605
     - 0.446
     - 0.654
     - 0.431
   * - three units or more
     - 1,203 to 2,069
     - 0.299
     - 0.651
     - 0.310

The lanes, the filter and the register block share about 1,500 nets between
the filter and the lanes and 1,000 between the filter and the register
block: each lane's measurement results, the filter's part of the host's read
multiplexer and the host's channel registers. Held in separate bands, with a
macro row between, those nets became wires of 260 to 740 um on average (by
unit pair), where the unbanded placements keep them at 50 to 80 um. The filter's own nets
grew too, since its band is 905 um wide and holds both of its macros. Those
are the nets that the trial global routes of F4 and F5 could not fit over the
history macro's row and in the filter's band.

The plan check's figures for f6a's placement give how far each unit now lies
from its band. The units keep to their macros' side of the block, but mix
where they meet:

.. list-table:: Share of each unit's cell area within 20 um of its band (f6a)
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - share
     - cells outside
   * - filter
     - 69.1%
     - 8,880
   * - link
     - 65.8%
     - 141
   * - lane 1
     - 58.0%
     - 4,222
   * - lane 0
     - 52.0%
     - 5,809
   * - lane 2
     - 41.5%
     - 5,940
   * - packer and reader
     - 28.3%
     - 1,907
   * - registers
     - 16.6%
     - 3,438

Trial f6a
---------

f6a took f5f's synthesis and floorplan and placed with ``ARRAN_BANDS=0``,
``GPL_TIMING_DRIVEN=1`` and ``PLACE_DENSITY=0.55`` on the command line (F3's
placement settings), at 8 threads.

Its first placement reached the tree stage and stopped in the scan stitch::

    Error: cts.tcl, 6 Synchroniser stage u_rx_front.u_link.u_enable_sync.stage1\[6\]$_DFF_PN0_ drives no second stage

Timing-driven global placement keeps the buffers that its repair adds. It had
pulled two second stages of the link's enable synchroniser toward their loads
and put a buffer (``place30247``, ``place30248``) between each pair of stages.
The fix is in the flow (``7c3db88``): each synchroniser's first-stage net is
kept from buffering through global placement, and afterwards each second
stage moves beside its first (199 pairs). The step stops when the two counts
differ; on f6a's first placement it reported 197 second stages beside 199 first
stages.

.. list-table:: f6a, placement again with the synchroniser fix
   :header-rows: 1
   :widths: 50 50

   * - figure
     - f6a
   * - placed setup, slow corner, ideal clocks
     - -0.91 ns, TNS -19.20 ns (F3 -0.39 ns, f5f -9.09 ns)
   * - worst path
     - ``epoch_strobe`` to lane 0's ``latched_code_phase``: the epoch
       strobe enables every lane's latched phase registers, and placement's
       repair buffered it in 14 levels of ``sg13g2_buf_1``
   * - legalisation
     - 2.5 um average, 134.7 um at most (f5f 18.1 and 212.2 um)
   * - trial global route
     - 0 overflow, 6.65 m (f5f 20,887 and 11.84 m; F3 0 and 7.13 m)
   * - half-perimeter wire
     - 4.486 m

Tree stage
----------

The tree stage ran on f6a's placement as the flow has it (8 threads). Its
repair met setup with the 0.3 ns margin that it asks at 2 endpoints short
(60 cells resized, 13 buffers, 13 pin swaps), and hold with 399 buffers.
Legalisation after the repair moved cells by 0.2 um on average and 75.9 um at
most (f5f: 4.8 and 214 um), and did not change the slack.

.. list-table:: f6a after the tree, slow corner for setup, flow estimates
   :header-rows: 1
   :widths: 40 60

   * - figure
     - f6a
   * - setup
     - +0.27 ns, core_clk (``u_clock_filter.epoch_count[30]``); f5f -4.83 ns
   * - hold
     - +0.06 ns
   * - core_clk, slow corner
     - 2.05 to 2.93 ns, skew 0.88 ns (f5f 1.90 to 2.64 ns, 0.74 ns)
   * - core_clk, fast corner
     - 0.99 to 1.43 ns, skew 0.44 ns
   * - bus_clk, smp_clk, sec_clk, slow corner
     - skew 0.32, 0.34 and 0.73 ns
   * - scan chains
     - 8 chains of 1,598 and 1,599 flops, 18 lockup latches (plan check)

The unbanded placement spreads the filter's registers, and its gated tree
with them: core_clk's skew is wider than in f5f, and sec_clk's skew
(0.73 ns) now misses the 0.6 ns target by this estimate too. Both stay in the
``clock_targets`` row.

Route stage, first attempt
--------------------------

The route stage (``7c3db88``, 12 threads) left 7 overflow after its 30 extra
passes, which the route check lets detailed routing clear (limit 100). Its
repair on global-route parasitics then read:

.. list-table:: Repair after global route, first attempt
   :header-rows: 1
   :widths: 40 60

   * - step
     - figures
   * - design repair
     - 171 slew and 211 capacitance violations; 84 cells resized, 363
       buffers in 319 nets
   * - setup
     - -1.79 ns at 881 endpoints, to -0.536 ns at 30 (642 resized, 379
       buffers, 327 pin swaps)
   * - hold
     - -1.352 ns at 1,733 endpoints, TNS -284.6 ns, worst
       ``u_clock_filter.extrapolated_code[41]`` (scan input); after 80
       minutes and 1,110 iterations -0.915 ns, TNS -43.4 ns

The tree stage had read that same hold at +0.06 ns. The run was stopped in
the hold phase, whose bound of 300 iterations did not hold.

Why hold differed
~~~~~~~~~~~~~~~~~

The worst path is a scan hop from lane 1's ``s4_apply`` to the filter's
``extrapolated_code[41]``. Two global routes of the tree database in
sessions of their own (``f6a/4_cts.odb``), each with the route stage's
reserves and 30 extra passes, gave:

.. list-table:: Hold on the same tree database
   :header-rows: 1
   :widths: 40 20 40

   * - parasitics
     - worst hold (ns)
     - the filter's tree to ``extrapolated_code[41]``, fast corner
   * - placement estimates
     - +0.06
     - clock at 1.29 ns
   * - global route, not resistance-aware
     - -1.89
     - clock at 2.65 ns: 0.56, 0.47 and 0.76 ns on the filter tree's nets
       of 0.45, 0.38 and 0.49 pF
   * - global route, resistance-aware (as the route stage)
     - -0.55
     - the same nets of 1,246, 1,433 and 1,310 um, mostly on Metal4 and
       Metal5
   * - global route with the clocks on Metal4 and Metal5 only
     - -2.30
     - the same nets rerouted to 2,398, 2,592 and 2,210 um; not taken

The filter's gated tree spans the block, and its upper nets are 1.2 to 1.4 mm
long. The resistance-aware route put them mostly on Metal4 and Metal5; the
layers of the other route were not read. The kit flow's wire resistance is
2.5 and 1.5 ohm/um on Metal2 and Metal3 against 0.63 to 0.68 ohm/um on Metal4
and Metal5, which would account for the difference, but that was not
measured. The same database read hold from -0.55 to -1.89 ns by route alone,
so hold is no longer repaired on global-route
parasitics: the tree stage repairs it on placement estimates and the ECO stage
on the extracted layout, which sign-off reads (``4eff342``). Global routing
is now a stage of its own (``make grt``), so detailed routing restarts from
its saved database. Whether the extracted layout confirms the global route's
clock delays is open until f6a is routed; F2's extracted fast-corner
insertion was 1.282 ns at most.

Global route stage
------------------

``make grt`` then ran on the same tree database (``4eff342``, 12 threads, 46
minutes). Global route repeated the first attempt exactly (7 overflow after
30 extra passes, at 7 gcell edges), and so did its design and setup repair
(-0.536 ns at 30 endpoints). After the repair the stage legalises, routes the
changed nets again and inserts 142 antenna jumpers, and then read:

.. list-table:: f6a after the global route stage, global-route parasitics
   :header-rows: 1
   :widths: 40 60

   * - figure
     - f6a
   * - overflow
     - 7, left to detailed routing (limit 100)
   * - setup, slow corner
     - -1.60 ns, TNS -12.93 ns: one path from ``core_ready_chain[3]`` to
       the epoch strobe's ``strobe_word_addr[6]``, whose last gate drives
       0.35 pF at a 4.4 ns slew, then -0.54 ns and less at the history
       macro's captured word
   * - hold
     - -1.07 ns, not repaired here by design; the ECO stage repairs hold on
       the extracted layout

Detailed routing (stopped)
--------------------------

``make route`` then started detailed routing from the saved global route
(14 threads). It was stopped in its twelfth pass, before it converged, since
the antenna rounds that follow it took another 80 minutes in F2 and the run
could not end in the time left. No routed F6 database was written. Markers
after each pass, against F2's:

.. list-table:: Detailed routing markers by pass
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - F2
     - 50,285
     - 23,034
     - 22,532
     - 1,813
     - 508
     - 212
     - 88
     - 63
   * - f6a
     - 47,625
     - 18,319
     - 17,707
     - 1,223
     - 337
     - 267
     - 208
     - 204

Passes 8 to 11 left 191, 86, 72 and 59 (F2's pass 8 left 53, and F2 reached
none after pass 14). f6a's first four passes took 15, 14, 15 and 13 minutes,
the later ones 1 to 10 minutes. The report after pass 5
puts the markers at the macros' inner ends: 151 of 267 beside the history
macro's (x 1,100 to 1,300 um, y 700 to 800 um) and 112 beside the sample
ring's (x 700 to 800 um, y 800 to 1,000 um). 206 are shorts and 61 spacing
markers; 132 lie on Metal2, 54 each on Metal3 and Metal4 and 27 on Metal5;
22 involve a clock net.

Detailed routing
----------------

``make route`` then ran again from the saved global route (``029b8cb``, 14
threads) and finished in 3 h 07 min. Detailed routing repeated the stopped
attempt's passes exactly (47,625 markers after pass 0, 59 after pass 11) and
reached none after pass 16 (1 h 53 min). Antenna repair then found 55
violations and inserted 74 diodes; detailed routing after it started from
2,633 markers and reached none after its pass 6 (1 h 02 min), and the second
check found no antenna violation. Passes 0 to 3 each took 12 to 16 minutes on
14 threads; the later ones, with under 100 markers, 3 to 14 minutes on one or
two threads.

.. list-table:: Detailed routing markers by pass, f6a
   :header-rows: 1
   :widths: 30 70

   * - round
     - markers after each pass
   * - routing
     - 47,625, 18,319, 17,707, 1,223, 337, 267, 208, 204, 191, 86, 72, 59,
       58, 58, 2, 2, 0
   * - after 74 antenna diodes
     - 2,633, 342, 238, 72, 54, 54, 0

The last markers sat in three spots of 10 to 20 um, every pass from pass 10
on: at the sample ring's inner end (x 719 to 737 um, y 829 to 831 um and
y 968 to 977 um, its two corners) and just south-east of it (x 772 to 789 um,
y 808 to 828 um), and at the history macro's west corner on its pin edge (x
1,275 to 1,281 um, y 767 to 771 um). Shorts on Metal2 to Metal5 between
clock and signal nets there took the last 40 minutes of each round.

The routed layout (``scripts/picture.tcl`` on ``f6a/5_route.odb``):

.. image:: arran_ttr_f6_routed.png
   :width: 560

Sign-off run on the routed layout (f6r)
---------------------------------------

f6r is f6a's routed database taken straight to GDS (the kit flow's finish and
GDS steps, no ECO stage) and signed off whole, in both modes at the slow,
typical and fast corners (``signoff run -D variant=f6r``, 6 cores, 51
minutes; not recorded in ``runs/signoff.csv``, since it ran on a copy and not
from a clean checkout). Its faults step stopped on the project's own
``unit_out_of_band`` entry, whose phrase ("cells outside") the band check's
listed misses also print since ``834e73a``; the entry now looks for the floor
that the fault breaks (``44f50d6``), and ``--only faults`` then passed 3 of 3
on f6a's placement. Every other check ran:

.. list-table:: f6r against F2, whole sign-off runs
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - F2
     - f6r
   * - setup, func, slow
     - -2.624 ns, 266 endpoints, TNS -108.3 ns
     - -0.563 ns, 32 endpoints, TNS -9.5 ns (``core_ready_chain[3]`` to
       ``strobe_word_addr[6]``, whose gate ``_188764_`` drives 0.33 pF at
       a 4.2 ns slew)
   * - setup, func, typical and fast; shift
     - +1.304, +3.123; +16.02 ns and more
     - +2.403, +3.213; +15.31 ns and more
   * - hold, func, slow / typical / fast
     - +0.121 / +0.022 / -0.061 ns
     - -1.143 / -0.757 / -0.679 ns (263 / 440 / 638 endpoints)
   * - hold, shift, slow / typical / fast
     - +0.121 / +0.022 / -0.061 ns
     - -1.143 / -0.757 / -0.679 ns (274 / 456 / 659 endpoints)
   * - electrical, slow
     - 112 slew, 48 capacitance pins
     - 20 slew, 8 capacitance pins; 105 ports meet logic with no buffer
   * - clock slew, typical
     - 277.7 ps at 10 pins
     - 438.8 ps at 32 pins (``g_residual[4]`` registers)
   * - port skew, shift, slow, test_clk
     - met
     - 1.473 ns against 1.2 ns (channel 5's commit registers at 3.959 ns)
   * - core_clk insertion and skew, slow corner (``scripts/check_clocks.tcl``, sign-off's factor)
     - 2.860 ns, skew 0.796 ns
     - 2.111 to 4.157 ns, skew 2.046 ns; sec_clk 2.252 to 3.646 ns, skew
       1.394 ns; core_clk to bus_clk 0.534 ns
   * - core_clk skew, fast corner
     - 0.341 ns
     - 0.917 ns (0.961 to 1.878 ns); sec_clk 0.892 ns
   * - power, IR drop
     - 113.9 mW, 0.086%
     - 115.2 mW, 0.075% (VDD), 0.062% (VSS)
   * - DRC, LVS, routing, antenna, gate-level bench, RTL and equivalence
     - pass
     - pass

Setup improved fourfold, as placement without the bands promised, but hold
now misses at every corner, and at the slow corner most. The worst hold path
(-1.143 ns, slow) ends at the register block's channel 5 commit registers,
whose clock arrives at 4.14 ns, 1.8 ns after their launch registers'. On its
way the channel 5 commit gate, an ``sg13g2_slgcp_1``, drives 0.14 pF at a
0.86 ns slew, 1.18 ns: it stands 151 um from its subtree's first buffer and
the route goes round the history macro. At the fast corner the worst paths
cross from gated subtrees to the ungated registers' tree
(``core_clk_regs``) and to the macros' clock pins, which arrive 0.7 to
0.9 ns later than the gated ones. On those paths three clock nets take most
of the delay:

.. list-table:: Clock nets that cross a macro, f6a's routed layout
   :header-rows: 1
   :widths: 36 34 30

   * - net driver
     - driver and loads
     - fast corner
   * - ``delaybuf_43_core_clk`` (history macro's clock)
     - (1,681, 638) um to (1,675, 782) um: 144 um apart, across the
       history macro (y 650 to 769 um)
     - 0.41 pF, 0.52 ns
   * - ``clkbuf_2_2_0_core_clk_regs``
     - (1,408, 842) um to (1,486, 631) and (1,544, 612) um, across the same
       macro
     - 0.41 pF
   * - ``clkbuf_4_11_0_core_clk_regs``
     - (1,486, 631) um to four loads north of the macro, up to
       (1,694, 793) um
     - 0.42 pF, 0.43 ns; its next level 0.45 ns

The tree builder places its buffers by the H-tree and the placement
estimates that it balances on draw each net straight, so a net that joins
buffers on both sides of a macro row reads a few tens of femtofarads there
and several hundred after routing, which goes round the macro's inner end.
That also accounts for the tree stage's hold (+0.06 ns) against global
route's (-0.55 to -1.89 ns, "Why hold differed" above).

The 105 unbuffered ports are new in F6: the placement stage buffers every
port, but timing-driven global placement removes buffers in its repair, and
213 of the port buffers were gone in f6a's placed database (F3 and f5f kept
all but the clock ports and the tied outputs). The fix belongs to the
placement stage (the port buffers kept from removal, as the synchronisers'
nets are); it is not yet made.

ECO stage on the routed layout (stopped)
----------------------------------------

``make eco`` (8 threads) started beside the sign-off run. On the extracted
layout with sign-off's capacitance factors it read setup -0.563 ns and hold
-1.143 ns, as sign-off did. Its repair then gave:

.. list-table:: ECO stage on f6a
   :header-rows: 1
   :widths: 40 60

   * - step
     - figures
   * - design repair
     - 13 slew, 21 fanout, 39 capacitance violations; 6 cells resized, 29
       buffers in 70 nets
   * - setup, sizing and pin swaps
     - -0.563 to -0.451 ns, 21 endpoints left
   * - hold
     - 1,253 endpoints; -1.143 to -0.576 ns, TNS -134.7 to -17.8 ns, area
       +1.1%; from its 60th iteration the worst stayed at channel 5's
       commit registers, whose clock is 1.8 ns late
   * - nets to route again
     - 3,090 changed and 796 that global route moved
   * - detailed routing
     - 22,557 markers after pass 0 (20 minutes), 6,042 after pass 1, 5,261
       after pass 2

It was stopped after an hour, in its fourth pass: hold could not reach zero
on this tree, and the clock regions below change the tree itself. The ECO
stage's own fault stands: it routes too many nets again to end in an hour.

Trial f6b: clock gates cloned by place
--------------------------------------

Placed without the bands, single clock gates drive registers over most of
the block: the filter's gate 1,525 registers over 1,190 by 1,280 um, each
lane's gate 1,174 over up to 1,900 um, the register block's configuration
gate 267 over 1,230 um. f6b tried a copy of the gate for each group of its
registers (``flow/clone_gates.tcl``, run as the tree stage's
``PRE_CTS_TCL`` on f6a's placement, 2 threads): a gate's registers are halved
along the longer side of their box until each group spans at most 300 um or
holds fewer than 16, and every group but the first gets its own copy of the
gate on the same clock, enable and test enable. 32 gates got 173 copies
(the filter's gate 36 groups, the lanes' 19, 23 and 31). The tree stage and
a global route of its database in a session of its own (the route stage's
reserves, 30 extra passes, resistance-aware, no repair) were then compared
with the same global route of f6a's tree database:

.. list-table:: f6b against f6a
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - f6a
     - f6b
   * - core_clk, slow corner, flow estimate after the tree
     - 2.05 to 2.93 ns, skew 0.88 ns
     - 1.95 to 2.84 ns, skew 0.89 ns
   * - setup and hold after the tree's repair
     - +0.27 ns, +0.06 ns with 399 hold buffers
     - +0.26 ns, +0.06 ns with 1,165 hold buffers
   * - global route: overflow, wire
     - 0, 7.75 m
     - 25, 8.03 m
   * - global route: worst setup, slow corner (no repair)
     - -2.54 ns
     - -4.81 ns
   * - global route: worst hold, fast corner
     - -0.55 ns
     - -1.92 ns (1,026 endpoints)

So the copies made the global route's clock worse, not better, and f6b is
not taken. Its worst hold path shows why. Lane 1's second bank gate's copy
clocks 64 registers that lie in two rows 200 um apart (y 600 and y 800 um), on
either side of a macro. Its tree's sixteen leaf buffers were legalised into
those two rows, each beside one group of registers, while a leaf's four
registers often lie in the other group: ``clkbuf_4_4__f`` at y 619 um drives
registers at y 793 to 831 um. Its two upper levels then read 0.52 and
0.54 ns on nets of 0.46 and 0.15 pF. Halving by the box's longer side makes groups that straddle the
macros, and the tree builder's leaves do not follow their registers.

The same count on f6a's tree database (registers and gates, not macros)
finds 807 of 13,016 clock pins over 80 um from the buffer that drives them,
the worst 539 um (a byte gate of the register block on a core_clk leaf);
f6b has 1,165 such pins. The residual gates' registers (32 over 400 by
800 um) sit 370 to 390 um from their leaves. Leaf buffers that stand at
their registers, and groups that end at the macros' edges, are the next
change to the tree; ``flow/pre_cts.tcl`` is unchanged.

Trial f6c: leaf registers shared out by place
---------------------------------------------

f6c tried the other half of that finding on f6a's placement (4 threads): in
the tree stage, after the fanout split, under each tree buffer whose loads
are leaf buffers, the leaves' registers were shared out again by place
(halved along the longer side of their box, as many groups as leaves, none
larger than before) and each leaf moved to the centre of its group, so that
every register kept its number of tree levels. It reassigned 10,716 clock
pins under 665 buffers. On f6a's tree database the same step cut the clock
pins over 80 um from their driver from 807 to 467 before legalisation; the
rest are registers that lie far apart under one buffer (worst 606 um, a
sec_clk leaf).

.. list-table:: f6c against f6a, same checks as f6b
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - f6a
     - f6c
   * - core_clk, slow corner, flow estimate after the tree
     - 2.05 to 2.93 ns, skew 0.88 ns
     - 2.05 to 2.96 ns, skew 0.91 ns; sec_clk skew 0.67 ns (f6a 0.73)
   * - hold buffers at the tree stage
     - 399
     - 327
   * - global route: overflow, wire
     - 0, 7.75 m
     - 20, 8.01 m
   * - global route: worst setup, slow corner (no repair)
     - -2.54 ns
     - -4.71 ns
   * - global route: worst hold, fast corner
     - -0.55 ns
     - -2.70 ns (1,278 endpoints)

Not taken. Its worst hold path (a removal check at the register block's
channel 5 commit registers) runs through that channel's commit gate,
``sg13g2_slgcp_1``, which drove 0.31 pF at a 0.79 ns slew to its subtree's
first buffer in the global route, 0.70 ns at the fast corner; on f6a's tree
database that gate stands 151 um from its subtree's first buffer, the only
one of the 230 gates over 50 um. Both trials lengthened the global route by
about 250 mm, and both moved hold further from the tree stage's estimate
than f6a did; neither changes the flow. The procedure is not in the
repository.

Trial f6d: clock regions bounded by the macros
----------------------------------------------

f6d (``flow/clock_regions.tcl``, sourced by the tree stage's preparation
after the synchroniser move, 3 threads) gives each clock pin the region that
it lies in: the middle column between the two macro columns (x 723 to
1,276 um, with the pockets beside the macros' inner ends), or one of the
gaps between two macros of a column. Each clock port feeds one
``sg13g2_buf_16`` for each region, placed in the middle column at the
region's inner edge and level with its registers, so that the trunk stays
in the middle column; each clock gate stays in the region that holds most of
its registers and gets a copy for each other region that its registers lie
in, fed from that region's net. On f6a's placement that made 14 region
buffers and 77 gate copies and moved 5,773 clock pins; the tree builder
then built each region's tree inside its region.

.. list-table:: f6d against f6a, same checks as f6b
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - f6a
     - f6d
   * - core_clk, slow corner, flow estimate after the tree
     - 2.05 to 2.93 ns, skew 0.88 ns
     - 2.38 to 3.34 ns, skew 0.96 ns
   * - core_clk, fast corner, flow estimate after the tree
     - 0.99 to 1.43 ns, skew 0.44 ns
     - 1.12 to 1.55 ns, skew 0.43 ns
   * - global route: overflow, wire
     - 0, 7.75 m
     - 0, 7.69 m
   * - global route: worst setup, slow corner (no repair)
     - -2.54 ns
     - -2.42 ns
   * - global route: worst hold, fast corner
     - -0.55 ns
     - -0.06 ns (7 endpoints; 2 at the slow corner)

By the estimates the regions cost 0.35 ns of insertion delay (the region
buffer's level) and change no skew; on global-route parasitics, which see
the detours, they remove nearly all of the hold misses, and the global route
is shorter. The insertion delay misses its 2.7 ns target by more than
before, by estimate. The regions are in the flow from ``7835bc8``, and run F7
takes them from f6a's placement.

Run F7: the clock regions in the flow
-------------------------------------

F7 is the flow at ``7835bc8`` from f6a's placement (the placement inputs
are unchanged, so its stamps were carried over): the tree stage (8 threads)
and ``make grt`` (12 threads). The tree stage repeated f6d's estimates
exactly.

.. list-table:: F7 after the tree, flow estimates
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - f6a
     - F7
   * - setup, slow corner, after the repair
     - +0.27 ns
     - +0.25 ns (``count_reciprocal[12]``)
   * - hold, after the repair
     - +0.06 ns, 399 buffers
     - +0.06 ns, 1,165 buffers; shift +0.06 ns with 128 more
   * - core_clk, slow / fast corner
     - 2.05 to 2.93 ns / 0.99 to 1.43 ns
     - 2.38 to 3.34 ns / 1.12 to 1.55 ns
   * - legalisation after the repair
     - 0.2 um average, 75.9 um at most
     - 0.2 um average, 72.0 um at most

``make grt`` then took 22 minutes on 12 threads (f6a: 46 minutes):

.. list-table:: F7 after the global route stage, global-route parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - f6a
     - F7
   * - overflow after 30 extra passes, wire
     - 7, left to detailed routing
     - 0, 7.71 m
   * - design repair
     - 171 slew and 211 capacitance violations, 363 buffers
     - 107 slew and 172 capacitance violations, 265 buffers
   * - setup repair
     - -1.79 ns at 881 endpoints to -0.536 ns
     - 477 endpoints to +0.002 ns (161 resized, 52 buffers, 49 pin
       swaps)
   * - antenna jumpers and diodes
     - 142 jumpers
     - 152 jumpers, 216 diodes, then no violation
   * - setup after the stage, slow corner
     - -1.60 ns, TNS -12.93 ns
     - -0.30 ns, TNS -1.00 ns
   * - hold after the stage (not repaired there)
     - -1.07 ns
     - -0.04 ns (``g_residual[7]`` to a byte register of channel 8)


F7 keeps f6a's placement, in which timing-driven placement had removed the
port buffers. The placement stage now buffers the ports after that removal
(``07653f4``).

Run F8: the flow from placement with both fixes
-----------------------------------------------

F8 is the flow at ``07653f4`` (the later commits change only records) as the
default variant: its synthesis, floorplan and placement are those of the
clean-clone CI rehearsal of ``07653f4`` (8 threads), which leave 18 ports
unbuffered (the clock ports and tied outputs) where f6a left 231; then the
tree stage and ``make grt`` on 12 threads.

.. list-table:: F8 against F7
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F7
     - F8
   * - clock regions
     - 14 region buffers, 77 gate copies
     - 14 region buffers, 79 gate copies, 5,545 clock pins moved
   * - after the tree: setup, hold (slow corner, estimates)
     - +0.25 ns, +0.06 ns with 1,165 hold buffers
     - +0.30 ns, +0.06 ns with 1,208 hold buffers (136 more in shift)
   * - core_clk after the tree, slow / fast corner
     - 2.38 to 3.34 ns / 1.12 to 1.55 ns
     - 2.34 to 3.32 ns / 1.10 to 1.57 ns
   * - global route: overflow, wire
     - 0, 7.71 m
     - 0, 7.60 m
   * - setup repair at global route
     - 477 endpoints to +0.002 ns
     - 1,061 endpoints from -1.59 ns to +0.002 ns
   * - after the stage: setup, hold
     - -0.30 ns (TNS -1.0), -0.04 ns
     - -0.10 ns (TNS -0.90), -0.12 ns
   * - antennas after the stage
     - none
     - 146 jumpers and 224 diodes; one net left for detailed routing's
       repair

Detailed routing of F8
----------------------

``make route`` from F8's saved global route, 14 threads, at ``1b6771c``
(whose flow files are ``07653f4``'s), 3 h 56 min in all:

- router: 45,006 markers after pass 0, 18,892, 17,872, 1,613 and 506 after
  passes 1 to 4, 53 after pass 10, none after pass 16 (1 h 43 min; f6a took
  17 passes and 1 h 53 min);
- first antenna round: 72 violations, 127 diodes; the router then went from
  3,170 markers to 84 in four passes, and then spent about 80 minutes of
  single-threaded passes on the last 1 to 7 (1 h 48 min for the round);
- second antenna round: 1 violation, 1 diode, 76 markers after pass 0, none
  after pass 3 (6 min);
- then no marker and no antenna violation; 92,089 placed instances,
  717,724 vias, 5.83 m of wire.

The last markers of every round lay within 10 um of the east macro column's
inner (west) edge, at x 1,275 to 1,285 um and y 650 to 780 um (shorts
between nets on Metal5, and on Metal2 to Metal4, one of them with the history
macro itself), and at the west column's inner corners (x 700 to 750 um,
y 800 to 1,000 um), as in f6a (router reports ``5_route_drc.rpt-5`` to
``-15``).

Sign-off run on F8's routed layout (f8r)
----------------------------------------

f8r is F8's routed database taken straight to GDS (the kit flow's finish and
GDS steps, no ECO stage) and signed off whole, in both modes at the slow,
typical and fast corners (``signoff run -D variant=f8r -j 10``, 36 min; not
recorded in ``runs/signoff.csv``, since it ran on a copy and not from a clean
checkout, so its record step fails against F2's figures). Verdict: 26
checks passed; open: slack, clocks, electrical.

.. list-table:: f8r against f6r and F2, whole sign-off runs
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - F2
     - f6r
     - f8r
   * - setup, func, slow
     - -2.624 ns, 266 endpoints
     - -0.563 ns, 32 endpoints, TNS -9.5 ns
     - -0.872 ns, 31 endpoints, TNS -5.25 ns
   * - setup, func, typical / fast
     - +1.304 / +3.123 ns
     - +2.403 / +3.213 ns
     - +2.517 / +3.089 ns
   * - setup, shift, slow / typical / fast
     - met
     - met
     - +10.93 / +12.54 / +13.40 ns (output ``ks_room[2]``)
   * - hold, func, slow / typical / fast
     - +0.121 / +0.022 / -0.061 ns
     - -1.143 / -0.757 / -0.679 ns (263 / 440 / 638 endpoints)
     - -0.160 / -0.095 / -0.068 ns (19 / 18 / 38 endpoints)
   * - hold, shift, slow / typical / fast
     - +0.121 / +0.022 / -0.061 ns
     - -1.143 / -0.757 / -0.679 ns
     - -0.160 / -0.095 / -0.068 ns (21 / 18 / 63 endpoints)
   * - electrical
     - 112 slew, 48 capacitance pins (slow)
     - 20 slew, 8 capacitance pins (slow); 105 unbuffered ports
     - 16 slew pins (slow, worst 3.3 ns), 4 capacitance pins (slow, worst
       353.2 fF), 1 (typical); no unbuffered port
   * - clock slew, typical
     - 277.7 ps at 10 pins
     - 438.8 ps at 32 pins
     - 162.8 ps at 8 pins (``u_clock_filter.partial_behind[1]``)
   * - port skew in shift (test_clk, at most 1.2 ns)
     - met
     - 1.473 ns
     - 0.586 ns, met
   * - power, IR drop
     - 113.9 mW, 0.086%
     - 115.2 mW, 0.075%
     - 110.9 mW, 0.066% (VSS), 0.061% (VDD)
   * - clock skew, sign-off's figure
     - not read
     - 1.949 ns
     - 1.015 ns
   * - wire
     - 6.19 m
     - 6.04 m
     - 5.84 m
   * - DRC, LVS, routing, antenna, gate-level bench (24 of 24), RTL,
       equivalence, mutants, faults
     - pass
     - pass
     - pass

The clock regions took hold from -1.143 ns to -0.160 ns, clock slew from
438.8 ps to 162.8 ps, and the shift port skew under its limit; the port
buffers took the unbuffered ports from 105 to none. What is left:

- Setup, -0.872 ns at the slow corner: ``partial_channel[0]`` to
  ``product_code_phase[30]`` in the filter, through ``_169885_``, an
  ``sg13g2_o21ai_1`` that drives 219.8 fF at a 3.28 ns slew (2.53 ns of
  delay). Its net (``_094830_``) joins only one gate input and the antenna
  diode ``ANTENNA_314``, so the 219.8 fF is mostly wire; the launch
  register itself drives 176 fF. These are the electrical
  misses again: a weak driver on a long routed net that the repairs before
  routing read shorter. The ECO stage's first report on the extracted
  layout names the same pins, and its repair sized 25 cells and swapped 18
  pins' inputs to reach +0.054 ns by its own timing, with 41 buffers on 68
  nets for slew and capacitance.
- Hold, -0.160 ns at the slow corner: lane 1's keystream buffer
  ``read_addr`` registers to its macro's ``B_ADDR`` pins, and at the typical
  corner register-block scan hops (``field_word_held`` to a byte register's
  scan input). The ECO stage's repair put 236 hold buffers on 228 endpoints
  (+0.2% area).
- Clock slew at the typical corner, 8 pins over 150 ps: the filter's
  ``partial_behind[1]`` and seven registers of lane 0's keystream buffer on
  a sec_clk leaf of region L0 (read later on release0's typical sign-off
  parasitics).

Without the ECO stage these stay; the stage exists for them.

The project's clock check (``scripts/check_clocks.tcl`` on f8r's
extraction, sign-off's capacitance factor at the slow corner):

.. list-table:: f8r clock trees, func mode
   :header-rows: 1
   :widths: 20 40 40

   * - tree
     - slow corner: earliest to latest, skew (ns)
     - fast corner: earliest to latest, skew (ns)
   * - core_clk
     - 2.270 to 3.335, 1.066
     - 1.007 to 1.449, 0.442
   * - bus_clk
     - 2.932 to 3.055, 0.122
     - 1.233 to 1.295, 0.062
   * - sec_clk
     - 2.326 to 2.870, 0.544
     - 1.032 to 1.314, 0.282
   * - smp_clk
     - 2.638 to 2.791, 0.154
     - 1.135 to 1.208, 0.074

At the slow corner every tree is now over the 2.7 ns insertion limit (F2:
core_clk alone, 2.860 ns); core_clk to bus_clk is 0.191 ns (met), and in
shift the skew across the four trees is 1.066 ns. The fast corner meets
every target. The regions add a level (the region buffer, and a gate copy
for gated subtrees) to every tree, and the builder still lifts ungated
registers to the gated subtrees with delay buffers: region M's ungated
registers sit behind nine in series (``delaybuf_190`` to ``delaybuf_198``,
0.92 ns at the slow corner).

Hold buffers and delay cells in f8r (``scripts/check_hold_buffers.tcl``):
1,344 cells, 1.31% of standard-cell area against the 8% limit: domain
crossings 0.16%, macro pins 0.55%, scan hops 0.48%, ports 0.07%, other
0.05% (F2: 1.71%); ``scripts/hold_buffer_report.tcl`` (the views of f8r)
finds none on an SRAM read path or on the lane accumulator loop. The ECO
stage's 236 would come on top. Outline and
starting utilisation unchanged (54.20%, 1.304:1).

ECO stage on F8
---------------

``make eco`` on F8's routed database (5 threads beside the sign-off run):
extraction, then the report before repair (setup -0.872 ns, hold -0.160 ns,
as sign-off read them), then repair in 5 minutes: 41 buffers on 68 nets for
slew, capacitance and fanout; setup by 25 resizes and 18 pin swaps to
+0.054 ns; 236 hold buffers for 228 endpoints. It then routed 623 changed
nets and 150 that global route had moved, against 3,886 on f6a. Detailed
routing: 6,998, 1,555, 1,349, 491, 457 and 406 markers after passes 0 to 5 (pass 0 10.6 min on 5 threads; f6a's ECO had 22,557
after 18.4 min on 14). The stage was stopped in pass 6, 75 minutes after it
started, so that the work could land between runs; no repaired database was
written.

Views of f8r
------------

``scripts/views.sh`` on f8r (``FLOW_VARIANT=f8r``) stopped first at the LEF
step: the floorplan's routing obstructions over the keep-out reach the die's
south-west corner since ``2e4f4fa``, and the LEF writer and its check still
looked for an obstruction the size of the placement blockage. Both now take
the keep-out's routing extent from the die corner (``a23f213``). Run again,
the GDS, the netlists, the scan description (8 chains of 1,597 to 1,599
flops, 18 lockup latches), the SDC for both modes with their checks, the LEF
with its check, the hold-buffer report and the SPEF at three corners were
built; of the Liberty views only func and shift at the slow corner were
written when the run was stopped before landing, and their comparison with
the flat timing was not made. ``make
views-faults`` was not run again after the LEF change.

Next
----

- The ECO stage on F8 to its end, then GDS and a whole sign-off run of the
  repaired layout: its repair met setup and hold by its own timing, and it
  reroutes 773 nets, against 3,886 on f6a. On 5 threads its detailed routing
  took 10.6 min for pass 0; whether the stage ends within an hour on 8
  threads is not yet known.
- The release run from a clean checkout. The whole flow takes about 6.5
  hours from an empty build/ (detailed routing alone 3 h 56 min), so a
  clean-checkout run reuses the stages whose input checksums match.
- The trunk in the middle column, which would give back the region
  buffer's level of insertion delay, and the macros' inner ends, where
  detailed routing converges slowest (80 minutes of F8's first antenna
  round).
