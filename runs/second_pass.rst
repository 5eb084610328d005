Second full pass
================

Run F2 took the frozen RTL (commit ``cbbf5ed``) through the whole flow again,
in the ``base`` variant, with the changes that run F1's reports called for. It
ran synthesis to the tree on 8 threads and the route stage on 12. This record
gives what changed, why, and the figures at each stage.

Wire capacitance fitted to extraction
-------------------------------------

F1's worst setup path read +0.07 ns on the flow's global-route estimate and
-3.94 ns at sign-off. Its last two nets, each about 1.6 mm long around the
history macro, estimated to 0.185 pF and extracted to 0.350 pF. The kit flow's
figures give Metal5 0.086 fF/um, under half of what extraction finds, and
global route puts the long nets on Metal5.

``scripts/fit_layer_rc.py`` reads the net table that the flow's
``write_net_rc`` step writes from a routed database, global-route lengths per
layer next to each net's extracted capacitance, and fits each layer's
capacitance per micron by least squares. On F1's 86,365 routed signal nets the
fit explains 97.7% of the spread (R squared 0.977).

.. list-table:: Wire capacitance per layer (fF/um)
   :header-rows: 1

   * - layer
     - kit flow
     - fitted on F1
   * - Metal2
     - 0.169
     - 0.149
   * - Metal3
     - 0.183
     - 0.194
   * - Metal4
     - 0.166
     - 0.192
   * - Metal5
     - 0.086
     - 0.198

The resistance fit explained only 72% of its spread, so the kit flow's wire
resistances stand. Cuts take the 20 ohm that the sign-off extraction sets. The
flow reads the result, ``flow/layer_rc.tcl``, in every stage
(``LAYER_PARASITICS_FILE``). With it, the F1 net above estimates to 0.350 pF on
F1's global routes, and its path to -2.99 ns. Design repair also keeps 10% from
Liberty's slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), for
the spread that the fit leaves.

Placement then read -0.38 ns of setup at the slow corner with ideal clocks
(TNS -3.54 ns), where F1's placement had read +0.015 ns on the kit flow's
figures.

The file as F2 used it (commit ``73f1636``) gave each fitted layer only a
capacitance, and ``set_layer_rc`` then sets that layer's resistance to zero.
So F2's estimates from placement to global route, and the repairs on them,
had no wire resistance on Metal2 to Metal5. The flow's final report found it
when its drop analysis stopped on ``PSM-0021`` (zero resistance). Commit
``8fff962`` keeps the kit flow's resistance on each fitted layer, and F2's
final report, GDS and the sign-off checks below ran with that file. The
extraction that sign-off and the final report use does not read this file.

Constraints
-----------

``func.sdc`` now bounds the paths through the lockup latches with
``set_max_delay 7.0 -ignore_clock_latency`` and drops their hold check, as for
the other crossings, instead of setting them false. ``signoff --early`` on the
F2 placement passed ``constrained``, ``exceptions`` and ``sdc``.

Clock trees
-----------

Two changes came from F1's sign-off run:

* The tree builder puts no buffer on an H-tree branch shorter than the
  repeater distance, so on the small trees the first buffer drove every leaf
  buffer. ``flow/cts.tcl`` now splits the loads of any tree buffer over
  fanout 8 by place, behind new buffers, before the root delay is set. In F2
  it split ``clkbuf_0_bus_clk`` (32 loads into 4 groups) and the root buffer
  of one bank clock of lane 2 (16 loads into 2).
* ``u_core_reset_link``, the synchroniser that brings ``core_rst_n`` into
  ``sec_clk``, had been placed by the ``core_rst_n`` pin, 1,400 um from the
  other ``sec_clk`` registers. ``flow/pre_cts.tcl`` moves its two stages to the
  centre of those registers before the chains are stitched, at (485.3,
  310.7) um in F2.

The trimmed root delay of trial T2 is part of F2. The tree stage's own report
(placement parasitics):

.. list-table:: F2 trees after the tree stage, earliest to latest arrival (ns)
   :header-rows: 1

   * - tree
     - slow corner
     - fast corner
   * - core_clk
     - 2.000 to 2.840 (skew 0.840)
     - 0.980 to 1.530 (0.550)
   * - bus_clk
     - 2.280 to 2.550 (0.270)
     - 0.980 to 1.120 (0.140)
   * - smp_clk
     - 2.190 to 2.560 (0.370)
     - 0.980 to 1.260 (0.280)
   * - sec_clk
     - 2.170 to 2.680 (0.510)
     - 1.040 to 1.410 (0.370)

sec_clk's skew fell from 0.757 to 0.510 ns, and bus_clk now lies within 0.2 ns
of core_clk's mid-point. core_clk's own skew grew to 0.840 ns at the slow
corner. Its latest sinks are behind the clock gates of the lanes and the
filter, whose subtrees the builder balances only coarsely against the free
branches. Setup after the tree's repair met with its 0.3 ns margin, hold at
+0.06 ns, and the ``shift`` hold step took ``shift`` hold from -0.10 to
+0.06 ns.

Global route
------------

F1's detailed routing had started from 57,727 markers, mostly Metal2 shorts
and spacing by the supply via stacks at the macros' ends, with the router
keeping 20%, 10%, 5% and 5% of Metal2 to Metal5. Three larger reserves were
routed on F1's tree database, four threads each, without repair:

.. list-table:: Global route on F1's tree database
   :header-rows: 1

   * - reserve, Metal2 to Metal5
     - result
   * - 65%, 50%, 15%, 15%
     - over 5,700 congested places after 15 extra passes; stopped
   * - 40%, 25%, 10%, 10%
     - overflow 67 after 30 extra passes
   * - 35%, 20%, 5%, 5%
     - no overflow; demand moved from Metal2 to Metal4 and Metal5
   * - 30%, 15%, 5%, 5%
     - no overflow

The route stage now keeps 35%, 20%, 5% and 5% (``flow/grt_layers.tcl``). The
congested places were at the west ends of the east macros (x near 1,250 um)
and the east ends of the west macros (x near 735 um), where every vertical
route past a macro turns.

.. list-table:: F2 global route, both corners
   :header-rows: 1

   * - step
     - figure
   * - route
     - 4 min 52 s for pin access, 8 min for the route, 7.99 m of wire, no
       overflow (Metal2 58.3%, Metal3 55.5%, Metal4 21.2%, Metal5 17.5% of
       what the reserves leave)
   * - design repair
     - 406 buffers in 394 nets
   * - setup repair
     - from -2.656 ns (399 endpoints) to -0.592 ns (20 endpoints, TNS
       -6.7 ns), 131 buffers, 234 cells resized, 98 pin swaps
   * - hold repair
     - from -0.169 ns (427 endpoints) to +0.043 ns, 300 buffers
   * - antenna repair
     - 355 diodes and 279 jumpers
   * - after the last legal places and reroute
     - setup -2.07 ns (TNS -34.6 ns) at ``u_clock_filter.dt[18]``, hold
       +0.06 ns

The worst path after antenna repair runs through an ``sg13g2_o21ai_1`` above
the holdover log that drives 0.29 pF to a gate below it, with an antenna diode
at that gate: the net has to go round the macro's west end, 700 um each way,
and reaches 4.26 ns of slew. Setup repair had left -0.592 ns. The filter's
registers lie on both sides of the history and the holdover log (between x
500 and 2,000 um), where the plan puts the filter in one band between the two
macros, so its nets between the bands go round the macros.

Detailed routing
----------------

Detailed routing ran on 12 threads with the flow's limit of 64 passes and
converged after 15 passes in 1 h 25 min:

.. list-table:: F2 detailed routing, markers after each pass
   :header-rows: 1

   * - passes
     - markers
   * - 0 to 3
     - 50,285, 23,034, 22,532, 1,813
   * - 4 to 7
     - 508, 212, 88, 63
   * - 8 to 11
     - 53, 38, 34, 34
   * - 12 to 14
     - 1, 1, 0

The first pass left 50,285 markers (F1: 57,727), still led by Metal2 shorts
(14,728) and Metal2 spacing (9,862), but from the fourth pass on the router
cleared them where F1's had stopped at 3,665. The routed design has 6.19 m of
signal wire (Metal2 1.64 m, Metal3 2.70 m, Metal4 0.97 m, Metal5 0.87 m) and
711,620 vias.

Antenna repair after routing
----------------------------

The flow's check after routing found 77 antenna violations, and its repair
placed 140 diodes. Routing them in again took eight passes (4,323, 882, 686,
65, 39, 36, 36 and 0 markers) and about an hour, since the router starts each
round with a pass over the whole die. A second round found 5 violations,
placed 13 diodes and routed them in five passes (587, 149, 104, 4 and 0). The
flow's check then found no antenna violation. The route stage took 50 min for
global route and its repairs and 2 h 54 min for detailed routing with both
antenna rounds.

Final stage and sign-off checks
-------------------------------

Fill, the final report and the GDS ran with the corrected ``flow/layer_rc.tcl``
(commit ``8fff962``). The final report read -2.03 ns of setup on the flow's
own extraction and 1.77% of static drop on its own supply model. Sign-off ran
on the F2 files with ``signoff run signoff/arran_ttr.toml --only
slack,electrical,clocks,constrained,routing,antenna,drc,lvs -j 14``, not whole,
since the route stage ended late in the working day.

.. list-table:: Sign-off checks on F2
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - result
     - the tool's own figures
   * - antenna
     - passed
     - F1 had 147 nets over the ratio
   * - constrained
     - passed
     - the lockup paths now carry their 7.0 ns bound
   * - routing
     - passed
     - 6 of 6 items besides the pending row; F1 had 1,157 shorts. The
       router's checker skips some LEF58_ENCLOSURE rules of the LEF
   * - drc
     - passed
     - 3 of 3 items besides the pending row, without the kit's extra rules
       (left out above 10,000 cells) and without the density check; the
       SRAMs are the kit's black boxes
   * - lvs
     - passed
     - 11 of 11 items besides the pending row; F1 had 174 shorts. The SRAMs
       are the kit's black boxes
   * - slack
     - open
     - setup -2.6237 ns in ``func`` at the slow corner,
       ``u_clock_filter.sec_small[3]`` to ``dt[18]``, 266 of 26,175 endpoints,
       108.3 ns in all; hold -0.061 ns at the fast corner in ``func`` and
       ``shift`` (20 endpoints); F1's ``shift`` hold misses from the scan
       inputs and its ``shift`` removal miss are gone
   * - electrical
     - open
     - slow corner: 112 pins over their slew limit (worst 5.265 ns at
       ``_239210_/B1``, 3.667 ns at the holdover log's ``A_DIN[61]``) and 48
       over 300 fF (worst 429.5 fF); no fanout miss
   * - clocks
     - open
     - clock slew 277.7 ps against 150 ps at the typical corner, at 10 of
       12,804 clock pins

The project's own checks ran on the F2 files as ``make signoff`` runs them:

* ``scripts/targets.sh``: the fast corner meets every clock target; at the
  slow corner core_clk reads 2.006 to 2.801 ns (skew 0.795 ns), so its
  insertion delay, its skew and the skew over all four trees in ``shift``
  miss. bus_clk (2.536 to 2.563 ns), smp_clk (2.283 to 2.333 ns) and sec_clk
  (2.235 to 2.620 ns) meet, and core_clk's mid-point lies 0.146 ns from
  bus_clk's. Hold cells are 1.71% of standard-cell area, and the outline and
  starting utilisation are unchanged.
* ``scripts/scan_shift.sh``: 8 chains, 12,786 scan flops, lengths 1,598 and
  1,599, 18 lockup latches, every bit exact.
* ``scripts/four_state.sh``: no control output unknown after reset, on the RTL
  and the final netlist.
* ``scripts/check_tm2_spacing.tcl``: 124 TopMetal2 shapes, no miss.
* ``scripts/check_plan.tcl`` on the final database: the layout matches the
  floorplan and the scan plan.

Post-route repair trial
-----------------------

A timing repair on the routed database, with extracted parasitics and only the
changed nets routed again, was tried on F1's routed database, outside the
flow. Inside an incremental global route, the repairs that build buffer trees
stopped on ``RSZ-0074`` (a net whose global route reaches one of its two pins),
even after a fresh global route in the same session. Without the incremental
route the timer's callbacks crashed the first pin swap. With sizing and pin
swaps only, setup went from -3.05 to -1.95 ns in a short trial, and hold from
-0.063 to +0.003 ns with 85 buffers, and the changed nets (1,320) were ready to
route again. That step is not yet part of the flow, and no routed database of
F2 has been through it.

What is open
------------

* Setup in the clock filter. The plan puts the filter and the time scale in
  the band between the history (HIST) and the holdover log (HOLD), but the
  placer spreads the filter over x 500 to 2,000 um, on both sides of both
  macros. Its nets between the bands run round the macros' west ends, about
  1.4 mm more than the placer sees. On the F2 placement the filter's 1,873
  registers and the 26,734 gates of their fan-in cones hold 360,897
  um\ :sup:`2`. Of those gates, 9,956 lie in the east band between HIST and
  HOLD, 5,723 below HIST, 5,624 above HOLD and 4,800 in the middle column. The
  east band alone (785 x 399 um) would hold them at 115% density, so a fence
  for the filter needs that band and the middle column beside it. Since
  synthesis is flat, only the registers keep the filter's name, and the fence
  has to take the gates from the registers' fan-in cones, or from a
  hierarchical synthesis.
* The hold misses (-0.061 ns, 20 endpoints), and slew and capacitance on the
  long nets, for the post-route repair stage above.
* core_clk's insertion delay (2.801 ns) and skew (0.795 ns) at the slow
  corner, from the clock-gated subtrees of the lanes and the filter, and the
  clock slew at the typical corner at 10 pins.
* A whole sign-off run on F2, with ``--record`` for ``runs/signoff.csv``.
  The route stage ended too late in the working day for one.
