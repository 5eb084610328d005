Runs
====

One row for each flow run that decided something. Slack is at the slow corner
in ``func`` mode: with ideal clocks as the placement stage reports it for the
placement runs, and as each stage or the sign-off run reports it for the later
ones. Area is the design area (cells and macros) that the flow reports.

The flow's own gate at placement is a setup slack of at least -0.36 ns (5% of
the core period) at the slow corner in ``func`` mode, with scan flops, clock
gates, OCV and uncertainty in: P6 read +0.015 ns and P7 -0.14 ns on the kit
flow's wire figures, F2 -0.38 ns on the fitted ones (missed), F3 -0.39 ns
with the corner factors (missed) and F4b -0.05 ns. F4's banded placement runs
without the timing-driven passes, so its placed figure (-7.84 ns) is before
any timing repair and is not comparable.

.. list-table::
   :header-rows: 1
   :widths: 6 12 6 12 9 9 8 9 7 22

   * - run
     - commit
     - lanes
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - before ``146e7e6``
     - 4
     - placement
     - -1.07
     - -17.14
     - not run
     - not run
     - not run
     - core 2,229.1 x 1,708.6 um, 54.21%
   * - P2
     - ``146e7e6``
     - 3
     - placement
     - -1.02
     - -17.08
     - not run
     - not run
     - not run
     - 2,005,675 um2, core 2,047.2 x 1,568.7 um, 54.55%
   * - P3
     - ``893c7ec``
     - 3
     - placement
     - -1.35
     - -14.37
     - not run
     - not run
     - not run
     - 2,022,380 um2
   * - P4
     - ``893c7ec``
     - 3
     - placement
     - -0.79
     - -11.21
     - not run
     - not run
     - not run
     - core 2,060.6 x 1,580.0 um, 54.22%
   * - P5
     - ``a36be90``
     - 3
     - placement
     - -0.90
     - -63.92
     - not run
     - not run
     - not run
     - 1,986,582 um2, core 2,034.7 x 1,561.1 um, 54.49%
   * - P6
     - ``cbbf5ed``
     - 3
     - placement
     - +0.015
     - 0.00
     - not run
     - not run
     - not run
     - 2,000,250 um2 (82,005 cells), core 2,041.0 x 1,564.9 um, 54.52%
   * - P7
     - ``6ed6dc0``
     - 3
     - placement
     - -0.14
     - -1.29
     - not run
     - not run
     - not run
     - 2,000,300 um2 (82,097 cells), Metal5 stripes over the cells, core as P6, 54.20%
   * - T1
     - ``6ed6dc0``
     - 3
     - clock tree, global route
     - -0.11 after the tree, -1.62 at global route
     - -0.14 after the tree
     - 0.00 slow, +0.03 fast
     - 5,946
     - not run
     - P6 placement, 1,310 hold buffers (1.3% of cell area)

   * - ctsA, ctsB
     - ``5594515``
     - 3
     - clock tree
     - +0.00 after the tree (ctsA)
     - 0.00
     - -0.08 ctsA
     - not run
     - not run
     - P7 placement; repeaters 400 um (ctsA) and 200 um with 60 um clusters
       (ctsB); core mid-point 2.375 and 2.725 ns
   * - F1
     - ``229b2f2``
     - 3
     - GDS, whole sign-off run
     - +0.08 after the tree, -0.06 at global route, -3.94 signed off (slow, func)
     - 607 endpoints missing
     - -0.046 func fast, -0.258 shift slow
     - 0
     - 3,665 router markers
     - 2,238,489 um2 (70%), 1,498 hold cells (1.47%), routed in four passes
   * - T2
     - ``3d3a5be``
     - 3
     - clock tree
     - +0.00 after the tree
     - 0.00
     - +0.06
     - not run
     - not run
     - F1 placement; root delay buffers trimmed once legal, bus_clk within
       0.08 ns of core_clk
   * - F2
     - ``73f1636``
     - 3
     - GDS, whole sign-off run
     - -0.38 placed, +0.00 after the tree, -0.59 after global-route repair,
       -2.07 after antenna repair, -2.62 signed off (slow, func)
     - -108.3 signed off, 266 endpoints
     - -0.061 func and shift fast
     - 0
     - 0 router markers after routing and two antenna rounds
     - 2,245,602 um2 (70%), hold cells 1.71%; wire capacitance fitted to F1's
       extraction; reserves 35/20/5/5% on Metal2 to Metal5
   * - F2E
     - ``0c516d9``
     - 3
     - ECO stage on F2's routed database; detailed routing stopped unconverged
     - -2.62 read as sign-off reads it, -2.29 after sizing and pin swaps
     - -103.9 to -3.9 (15 endpoints), before routing
     - +0.060 before routing
     - 0
     - 1,630 router markers after 8 passes
     - 917 nets routed again; 70 design-repair and 62 hold buffers
   * - f3a
     - ``cff3cc2`` and a trial floorplan
     - 3
     - placement
     - -0.922 (F2's placement -0.733 on the same estimates)
     - -38.1 (F2's -16.3)
     - not run
     - not run
     - not run
     - holdover log at the north edge; not taken
   * - F3
     - ``0c516d9``
     - 3
     - global route, stopped on overflow
     - -0.39 placed, setup met after the tree's repair
     - -1.17 placed
     - +0.05 after the tree
     - 32
     - not run
     - corner factors 1.12 and 0.88 on every estimate
   * - F3B
     - ``0c516d9`` and a trial floorplan
     - 3
     - global route, stopped on overflow
     - -0.27 placed, setup met after the tree's repair
     - -0.66 placed
     - +0.06 after the tree
     - 432
     - not run
     - 24 um placement blockages at the macros' inner ends; not taken
   * - F4a
     - before ``2e4f4fa``
     - 3
     - placement
     - -8.53 placed, before any timing repair
     - -4,105 placed
     - not run
     - not run
     - not run
     - bands from the units' area; channel registers in the register band
   * - F4
     - ``2e4f4fa``, tree from ``52ef511``
     - 3
     - tree
     - -7.84 placed before repair; -1.51 after the tree's repair, -3.30 in
       its report
     - -3,942 placed
     - +0.06 after the tree (882 hold buffers)
     - not run
     - not run
     - the flow's settings from here on; every unit in its band (lowest 95.7%)
   * - F4b
     - F4 and a timing-driven pass
     - 3
     - global route (trial)
     - -0.05 placed; +0.11 after the tree's repair
     - -0.09 placed
     - +0.06 after the tree (1,200 hold buffers)
     - 153 (GRT-0116)
     - not run
     - units left their bands (packer and reader 5%); not taken
   * - f4g
     - F4's tree database
     - 3
     - global route (trial), unfinished
     - as F4
     - as F4
     - as F4
     - overflow left after the main passes; stopped in extra iteration 15
       of 30
     - not run
     - stopped with the session
   * - F4c, F4d
     - F4 and a timing-driven pass from a higher density penalty
     - 3
     - placement
     - -1.65 and -2.35 placed
     - -2.81 and -149.5 placed
     - not run
     - not run
     - not run
     - units 18 to 93% in their bands; not taken
   * - f5a
     - F4 and the read multiplexer split by source
     - 3
     - placement and trial global route
     - -9.48 placed, before any timing repair; -1.31 after a setup repair
       on the placed database (trial)
     - -4,615 placed
     - not run
     - 30,509 in the trial route (F4's placement: 69,869)
     - not run
     - 1,749 nets across the holdover log's row (F4: 3,345); not taken
   * - f5b
     - f5a and timing-driven placement
     - 3
     - global placement, stopped
     - none
     - none
     - not run
     - not run
     - not run
     - RSZ-2008 with the nets between units untouched; not taken
   * - f5c
     - f5a and the register block in a strip of the middle column
     - 3
     - tree
     - -8.13 placed; -1.19 after the tree's repair, -5.59 after
       legalisation
     - -5,413 placed
     - +0.06 after the tree
     - 22,119 in the trial route
     - not run
     - legalisation after the tree's repair moved cells by up to 255 um
   * - f5d, f5e
     - f5c and bands cut round the macros; f5e with the strip at three
       quarters of the density
     - 3
     - trial global route; f5e to the tree
     - -7.10 and -7.18 placed; f5e -2.05 after the tree's repair, -3.93
       after legalisation
     - -3,607 and -4,283 placed
     - f5e +0.06 after the tree
     - 20,754 and 13,739 in the trial route
     - not run
     - f5e failed the plan check (lane 0 86.3% in its band); not taken
   * - f5f
     - f5e and every cell moved into its band before the bands are released
     - 3
     - tree; trial global route on its placement
     - -9.09 placed; -1.96 after the tree's repair, -4.83 after
       legalisation
     - -4,415 placed
     - +0.06 after the tree (982 and 94 hold buffers)
     - 20,887 in the trial route
     - not run
     - the flow's settings from here on; every unit in its band (lowest
       lane 0, 97.9%); core_clk 1.90 to 2.64 ns at the slow corner
   * - f5g, f5i
     - f5f with ``-overflow 0.05``; f5f with a target density of 0.70
     - 3
     - global placement
     - none
     - none
     - not run
     - not run
     - not run
     - f5g diverged (GPL-0305); f5i still moved 13,269 cells into their
       bands; not taken
   * - f5k
     - f5f's tree stage again, saving the database before legalisation
     - 3
     - tree (trial)
     - -1.96 after the repair, as f5f
     - as f5f
     - as f5f
     - not run
     - not run
     - legalisation moved 3,153 cells over 40 um, from the filter band's
       east end
   * - f5j
     - f5f with three rows along each macro's pin edge out of the bands
     - 3
     - tree; trial global route stopped on GRT-0228
     - -7.95 placed; -2.23 after the tree's repair, -5.26 after
       legalisation
     - -5,329 placed
     - +0.06 after the tree (1,029 hold buffers)
     - overflow left after the main passes; the trial stopped in the ninth
       extra pass
     - not run
     - not taken
   * - f6a
     - ``7c3db88`` with ``ARRAN_BANDS=0 GPL_TIMING_DRIVEN=1
       PLACE_DENSITY=0.55`` (``834e73a``'s settings), ``4eff342`` from
       global route on; F5's floorplan placed without the bands
     - 3
     - tree; global route (the route stage's first attempt stopped in its
       hold repair at -0.915 ns); ``make grt`` (setup -1.60 ns, hold left to
       the ECO stage); detailed routing (first attempt stopped in pass 12;
       ``029b8cb`` routed, 3 h 07 min with one antenna round)
     - -0.91 placed; +0.27 after the tree (slow corner, flow estimate)
     - -19.20 placed; 0 after the tree
     - +0.06 after the tree (399 hold buffers)
     - 0 in the trial route on its placement (6.65 m); 7 after the tree's global route
     - 0 router markers after pass 16, and after pass 6 of the antenna
       round (74 diodes)
     - the flow's placement from here on; core_clk 2.05 to 2.93 ns at the
       slow corner (skew 0.88 ns), flow estimate
   * - f6b
     - f6a's placement; tree stage with ``PRE_CTS_TCL=flow/clone_gates.tcl``
       (clock gates cloned by place, 173 copies of 32 gates)
     - 3
     - tree; trial global route of its database (no repair)
     - +0.26 after the tree; -4.81 in the trial global route (f6a -2.54)
     - 0 after the tree
     - +0.06 after the tree (1,165 hold buffers); -1.92 in the trial global
       route (f6a -0.55)
     - 25 in the trial global route, 8.03 m (f6a 0, 7.75 m)
     - not run
     - not taken: the copies' groups straddle macros and the tree's leaves
       stand away from their registers
   * - f6c
     - f6a's placement; tree stage with each leaf buffer's registers
       shared out again by place under their parent (procedure not kept)
     - 3
     - tree; trial global route of its database (no repair)
     - +0.26 after the tree; -4.71 in the trial global route (f6a -2.54)
     - 0 after the tree
     - +0.06 after the tree (327 hold buffers); -2.70 in the trial global
       route (f6a -0.55)
     - 20 in the trial global route, 8.01 m
     - not run
     - not taken
   * - f6r
     - f6a's routed database to GDS without the ECO stage (``029b8cb``)
     - 3
     - whole sign-off run (not recorded)
     - -0.563 func slow; +2.403 typical, +3.213 fast
     - -9.5
     - -1.143 slow, -0.757 typical, -0.679 fast (func and shift)
     - none
     - 0 markers; DRC and LVS pass
     - 20 slew and 8 capacitance pins (slow), 105 unbuffered ports, clock
       slew 438.8 ps at 32 pins (typical); IR 0.075%; its ECO stage was
       stopped in pass 3 (5,261 markers)
   * - f6d
     - f6a's placement; tree stage with ``flow/clock_regions.tcl``
       (14 region buffers, 77 gate copies)
     - 3
     - tree; trial global route of its database (no repair)
     - -2.42 in the trial global route (f6a -2.54)
     - 0 after the tree
     - -0.06 in the trial global route, 7 endpoints (f6a -0.55)
     - 0 in the trial global route, 7.69 m
     - not run
     - taken (``7835bc8``); core_clk 2.38 to 3.34 ns at the slow corner
       (skew 0.96 ns), flow estimate
   * - F7
     - ``7835bc8`` (clock regions) from f6a's placement
     - 3
     - tree; ``make grt``
     - +0.25 after the tree; -0.30 after ``make grt`` (f6a -1.60)
     - 0 after the tree; -1.00 after ``make grt``
     - +0.06 after the tree (1,165 hold buffers, 128 more in shift); -0.04
       after ``make grt`` (f6a -1.07)
     - 0 after 30 extra passes, 7.71 m
     - not run
     - the flow's tree from here on; core_clk 2.38 to 3.34 ns at the slow
       corner (skew 0.96 ns), flow estimate
   * - F8
     - ``07653f4`` (port buffers, clock regions), from placement
     - 3
     - placement (CI rehearsal), tree; ``make grt``; ``make route``
       (3 h 56 min, 14 threads)
     - +0.30 after the tree; -0.10 after ``make grt``
     - 0 after the tree; -0.90 after ``make grt``
     - +0.06 after the tree (1,208 hold buffers, 136 more in shift); -0.12
       after ``make grt``
     - 0 after 30 extra passes, 7.60 m
     - 0 markers after pass 16, then two antenna rounds (127 diodes and 1)
       with none left
     - the flow's latest; core_clk 2.34 to 3.32 ns at the slow corner
       (skew 0.98 ns), flow estimate; 18 ports unbuffered (clocks and tied
       outputs)
   * - f8r
     - F8's routed database to GDS without the ECO stage (``1b6771c``)
     - 3
     - whole sign-off run (not recorded), 36 min
     - -0.872 func slow; +2.517 typical, +3.089 fast; shift +10.93 and more
     - -5.25
     - -0.160 slow, -0.095 typical, -0.068 fast (func and shift)
     - none
     - 0 markers; DRC and LVS pass
     - 16 slew and 4 capacitance pins (slow), no unbuffered port, clock
       slew 162.8 ps at 8 pins (typical), shift port skew 0.586 ns; IR
       0.066%; 110.9 mW
   * - F8 ECO
     - ``make eco`` on F8's routed database (5 threads)
     - 3
     - repair and detailed routing of the changed nets, stopped before
       landing
     - -0.872 before repair, +0.054 after it (the stage's own timing)
     - -5.25 before repair
     - -0.160 before repair; 236 hold buffers for 228 endpoints
     - not read
     - 406 markers after pass 5 (773 nets routed again)
     - stopped in detailed routing pass 6, after 75 min; not signed off
   * - F8 ECO 2
     - ``make eco`` on F8's routed database again (``dbba258``, 12 threads)
     - 3
     - repair as the first run, then detailed routing of 773 nets
     - +0.054 after repair (the stage's own timing)
     - not read
     - 236 hold buffers for 228 endpoints
     - not read
     - 316 markers after pass 10, 311 at the history macro's west end
     - stopped in pass 11 after 1 h 54 min, not converging; 77 of the 109
       nets in its markers cross the history macro's row
   * - F8 ECO 3
     - ``make eco`` with the macro rows kept from repair, cells and nets
       dont-touch (``5848bd5``)
     - 3
     - repair, stopped in setup repair
     - not reached
     - not read
     - not reached
     - not read
     - not reached
     - stopped after 4 min on ODB-0372: a pin swap disconnected a pin of a
       dont-touch net
   * - F8 ECO 4
     - ``make eco`` with the macro rows' nets kept from repair, setup by
       sizing (``7fe4760``, 8 threads, in ``make signoff``)
     - 3
     - repair, then detailed routing of 519 nets, stopped before landing
     - +0.052 after repair (the stage's own timing)
     - not read
     - 197 hold buffers; -0.109 left by the stage's own timing
     - not read
     - 2,961, 553, 488, 52 and 37 markers after passes 0 to 4, the 37 west
       of the history macro's north-west corner
     - stopped in pass 5 after 71 min (pass 4 took 34.7 min); not signed off
   * - l1
     - F8's floorplan, lane 1 held under the history macro by a region
       (trial hook, not in the flow)
     - 3
     - placement (not timing-driven: with it, RSZ-2008)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 420 nets across the history macro's row against F8's 289; wire
       4.584 m against 3.993 m; not taken
   * - release0
     - ``make signoff ECO=0 SIGNOFF_ARGS=--record`` from a clean clone of
       ``421d53d`` (F8's stage results through routing taken by checksum)
     - 3
     - GDS, whole sign-off run, own checks and views (83 min)
     - -0.872 func slow; +2.517 typical, +3.089 fast
     - -5.25
     - -0.160 slow, -0.095 typical, -0.068 fast (func and shift)
     - none
     - DRC and LVS pass
     - release 1.0; SIGNOFF OPEN (27 passed; slack, clocks, electrical
       open); own checks 6 passed, 1 failed (clock targets); views pass,
       Liberty 0 failures; ``runs/signoff.csv``
   * - e3
     - ``85b402b`` (ECO stage: the history macro's row kept, clock leaves
       split), ``make eco NUM_CORES=8`` on F8's routed database
     - 3
     - ECO stage, ended (66 min)
     - -0.313 (stage's extraction)
     - -0.911
     - -0.016 (stage's extraction); 216 hold buffers
     - not read
     - 2,981, 617, 521, 48, 10, 10, 0 markers after passes 0 to 6; one
       antenna round (8 diodes), then none
     - 3 clock leaves split; 29 buffers, 45 resizes; the worst setup path
       moves to a register-block clock gate copy's enable
   * - h1
     - F8's synthesis, history macro 60 um west of the east edge (trial
       hook, not in the flow)
     - 3
     - placement (4 threads) and a global route of the placed database
     - 0.00 (ideal clocks, not like for like)
     - 0.00
     - not read
     - 0
     - not run
     - 1,259 nets in the history macro's west-end box against F8's 1,241;
       337 through the new east channel; not taken
   * - release1
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
       ``85b402b`` (stage results through the ECO stage, run e3's, taken by
       checksum)
     - 3
     - GDS, whole sign-off run, own checks and views
     - -0.313 func slow; +2.688 typical, +3.086 fast
     - -0.911
     - -0.032 (shift, fast, 27 endpoints); func -0.016 fast
     - none
     - DRC and LVS pass
     - release 1.1; SIGNOFF FAIL only on the stale clocks pending row
       (clocks met), open slack and electrical; hold buffers 1.52%;
       ``runs/signoff.csv``
   * - e4
     - ``a9d1471``'s ECO stage as first drafted (round 1 with the keep's
       release for repair), ``make eco NUM_CORES=8``
     - 3
     - ECO round 1 routed, then stopped on a script error
     - not read
     - not read
     - not read (217 hold buffers)
     - not read
     - 2,773, 617, 532, 23, 6, 4, 4, 0 markers after passes 0 to 7; one
       antenna round (7 diodes)
     - 32 kept nets released for repair; the run failed at its end
       because ``flow/eco.tcl`` was edited while the session was reading
       it; not used
   * - e5
     - ``a9d1471``'s ECO stage (two func rounds), ``make eco-shift
       NUM_CORES=8`` stopped before the shift round
     - 3
     - ECO stage, ended (112 min)
     - -0.104 (stage's extraction, round 2); -0.317 after round 1
     - -0.122
     - -0.013 (stage's extraction)
     - not read
     - round 1: 2,773 to 0 markers in 8 passes; round 2: 770, 100, 81, 2,
       2, 0; one antenna round each
     - sign-off's timing on it (f8e5, ``signoff --only
       slack,electrical,clocks``): setup -0.104 ns, hold -0.031 ns (shift,
       fast), clocks pass; the filter net of ``_169885_`` still 3.31 ns of
       slew; stamp valid for the landed flow
   * - sh1
     - the shift round (``make eco-shift``'s command) by hand on e3's
       result
     - 3
     - ECO shift round, ended (54 min, 6 threads)
     - -0.717 (func, stage's extraction)
     - -7.261
     - shift -0.012 (from -0.073), func -0.012
     - not read
     - 244, 72, 56, 0 markers; one antenna diode
     - not taken: its shift-only electrical repair put a weak buffer on a
       func path
   * - release2
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
       ``62c4bc5`` (stage results through the ECO stage, run e5's, taken by
       checksum)
     - 3
     - GDS, whole sign-off run, own checks and views (105 min)
     - -0.104 func slow; +2.634 typical, +3.087 fast
     - -0.122
     - -0.031 (shift, fast, 25 endpoints); func -0.013 fast
     - none
     - DRC and LVS pass
     - release 1.2; SIGNOFF OPEN (28 passed; slack and electrical open);
       hold buffers 1.52%; ``runs/signoff.csv``
   * - fin1 to fin3
     - drafts of the ECO finishing round before ``dda1299``'s rule against
       splits at the history macro's corner, ``make eco-finish``, 6 to 8
       threads
     - 3
     - ECO finishing round, stopped or failed in detailed routing
     - +0.072 (session's estimate)
     - 0.000
     - +0.024 (session's estimate)
     - none
     - fin1: 123 markers after pass 7 at the history macro's west end;
       fin2 and fin3: 2 to 4 shorts between ``_120698_`` and the macro's
       supply pins to pass 16 and after routing it again
     - edits kept from that corner from fin2, one more routing try from
       fin3; no split there from fin4
   * - fin4, f8f
     - ``dda1299``'s finishing round, ``make eco-finish NUM_CORES=14`` on
       run e5's result; then ``make gds`` and ``signoff --only
       slack,electrical,clocks``
     - 3
     - ECO finishing round (38 min), GDS, sign-off's timing checks
     - +0.062 func slow; +2.761 typical, +3.086 fast
     - 0.000
     - +0.002 (fast, both modes)
     - none
     - 782, 136, 133, 11, 10, 10, 0 markers; no antenna violation
     - timing met in sign-off's checks; no slew miss; 3 capacitance pins;
       clocks pass; not a release run
   * - release3
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
       ``20d3016`` (stage results through the finishing round, run fin4's,
       taken by checksum)
     - 3
     - GDS, whole sign-off run, own checks and views (96 min)
     - +0.062 func slow; +2.761 typical, +3.086 fast
     - 0.000
     - +0.002 (fast, both modes)
     - none
     - DRC and LVS pass
     - release 1.3; SIGNOFF OPEN (29 passed; electrical open: 3
       capacitance pins); hold buffers 1.56%
   * - fin5
     - ``1d8f302``'s finishing round (antenna diodes follow their loads;
       near loads to a buffer beside the driver at the history macro's
       corner), ``make eco-finish NUM_CORES=6`` and ``make gds`` on run
       e5's result; ``signoff --only slack,electrical,clocks``
     - 3
     - ECO finishing round (about 60 min), GDS, sign-off's timing checks
     - +0.062 func slow; +2.760 typical, +3.087 fast
     - 0.000
     - +0.002 (fast, both modes)
     - none
     - 721, 144, 140, 11, 10, 10, 0 markers; no antenna violation
     - no slew or capacitance pin over its limit (worst 297.3 fF); clocks
       pass; the electrical pending row removed; not a release run
   * - release4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
       ``1d8f302`` (stage results through the finishing round, trial fin5's,
       taken by checksum)
     - 3
     - GDS, whole sign-off run, own checks and views
     - +0.062 func slow; +2.760 typical, +3.087 fast
     - 0.000
     - +0.002 (fast, both modes)
     - none
     - DRC and LVS pass
     - release 1.4; SIGNOFF PASS (30 passed); own checks 6 passed, 1
       failed (clock targets); hold buffers 1.56%; ``runs/signoff.csv``
   * - eco0
     - ``2a4b82e``: ``make eco-synth``, then ``eco/cones.py`` and
       ``eco/apply.tcl`` on the base's tree database (``4_cts.odb``),
       rebuilt in the same session from an empty build folder
     - 3
     - patched synthesis; functional edits and legalisation on the tree
       database, not routed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,803 flip-flops (base 12,786); 436 cells added and 244 removed
       in the tree database, 1,047 nets to route again; crossings check with
       the narrowed reset entry passes on the patched synthesis and fails
       on the base's (9 unlisted)
   * - eco1
     - the landed ``eco.mk`` and engine, ``make eco-functional
       NUM_CORES=14`` on the rebuilt base's routed layout (its detailed
       routing 4 h 3 min on 14 threads, no marker, no antenna violation)
     - 3
     - functional edits and detailed routing of 1,047 nets, stopped in
       pass 5 at the end of the session
     - not run
     - not run
     - not run
     - not run
     - 5,644, 1,560, 1,581, 542, 466 markers after passes 0 to 4
     - 436 cells added, 254 removed; 183 sinks changed, as on the tree
       database
   * - eco2
     - eco1 again at ``3beddd1``, ``make eco-functional NUM_CORES=14``
     - 3
     - functional edits and detailed routing of 1,047 nets, 16 passes and
       the stage's last try on the 17 nets left; stopped
     - not run
     - not run
     - not run
     - not run
     - 457 after pass 16, all over macros (Metal4 shorts to their supply
       pins); 895 after routing the 17 nets again
     - cause: the incremental global route re-routed only the 436 nets the
       edits made; existing nets kept guides that miss their added pins
   * - eco3
     - ``fa2c3cd``: every changed net made again before the global route,
       ``make eco-functional NUM_CORES=14``
     - 3
     - functional edits, global route of 1,047 changed and 267 moved nets,
       detailed routing stopped in pass 12 at the end of the session
     - not run
     - not run
     - not run
     - not run
     - 10,582, 2,690, 2,512, 1,330, 1,214, 1,159, 1,027, 1,025, 991, 987,
       915, 876 after passes 0 to 11
     - markers at the ring's east end and the history macro's west end,
       none over a macro's middle; 7 to 9 minutes a pass
   * - eco4
     - ``4300019``: with the clock filter's mend, nets made again only where
       a pin is outside their guides, new cells placed for the shortest wire
       round the macros, ``NUM_CORES=12``
     - 3
     - functional edits (806 cells added, 635 removed), global route of
       1,792 changed and 108 moved nets, detailed routing stopped in pass 9
     - not run
     - not run
     - not run
     - not run
     - 9,023, 2,842, 2,635, 680, 525, 472, 466, 461, 447 after passes 0 to 8
     - 459 of the 466 markers after pass 6 at four macro-end corners
   * - cornerA
     - trial on eco4's edits: those corners at half capacity in the global
       route
     - 3
     - global route failed (``GRT-0232``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - the existing wires already use more than half
   * - eco5
     - ``4a9f9b4``: database kept after global route and after each call of
       eight passes
     - 3
     - first call as eco4 (447 markers); second call stopped after pass 3
     - not run
     - not run
     - not run
     - not run
     - 895, 895, 894, 883 in the second call
     - a call that starts its passes afresh loses the first call's progress
   * - cornerB
     - trial on eco4's edits: the corners at 70% capacity, global route
       allowed to leave overflow, 6 threads
     - 3
     - functional edits and detailed routing to no marker
     - not run
     - not run
     - not run
     - not run
     - 5,724, 1,857, 1,825, 120, 16, 6, 6, 0 after passes 0 to 7
     - no unchanged net moved; 32 minutes of detailed routing
   * - eco6
     - ``04c1791``: cornerB's settings in the stage
     - 3
     - stopped in detailed routing once cornerB's antenna round had failed
     - not run
     - not run
     - not run
     - not run
     - as cornerB's while it ran
     - cornerB's antenna round: ``DRT-0352``, guides marked congested
   * - antB
     - trial at ``06e1d24`` on a copy of cornerB's kept database
     - 3
     - functional stage resumed and ended
     - not run
     - not run
     - not run
     - not run
     - 0; 7 diodes, then 28, 1, 0
     - a new session routes the diode nets
   * - eco7
     - ``06e1d24``, ``make eco-functional NUM_CORES=6``, resumed once (as
       ``6254c51`` does)
     - 3
     - functional stage done (``functional.done``)
     - not run
     - not run
     - not run
     - not run
     - 5,724 to 0 in passes 0 to 7; 7 diodes, 28, 1, 0
     - routed netlist equal to the patched synthesis at 27,960 sinks
   * - eco8
     - ``0f8cf84``, ``make eco-layout NUM_CORES=12``
     - 3
     - first repair round, stopped on its marker check
     - -14.378 before repair, -0.631 by its estimates after
     - -893.1 before repair
     - 209 hold buffers
     - none
     - 5,683 to 25 in passes 0 to 15, all shorts of one net across a macro
     - 762 nets routed again, 69 moved
   * - eco9
     - ``4038803`` (reverted)
     - 3
     - first repair round, stopped
     - as eco8
     - as eco8
     - as eco8
     - none
     - as eco8, pass for pass
     - no Metal4 capacity over the SRAMs in the rounds' global route
   * - eco10
     - ``d562bf2``
     - 3
     - first repair round's global route, stopped on ``GRT-0042``
     - as eco8
     - as eco8
     - as eco8
     - not reached
     - not reached
     - 227 nets to be made again
   * - eco11
     - ``8be6b8c``
     - 3
     - first repair round, stopped after pass 10
     - as eco8
     - as eco8
     - as eco8
     - none
     - 15,402 to 926 in passes 0 to 10
     - 225 nets made again, 637 moved
   * - eco12
     - ``1757dde``
     - 3
     - first repair round, stopped after pass 8
     - as eco8
     - as eco8
     - as eco8
     - none
     - 7,524 to 76 in passes 0 to 8
     - 27 nets made again, 144 moved
   * - eco13
     - ``58cf4f4``, ``make eco-functional NUM_CORES=12`` on the C6 patch
     - 3
     - functional stage, stopped after call 2 (and a resumed call 3)
     - not run
     - not run
     - not run
     - not run
     - 5,302 to 2 in call 1, 4 after call 2
     - 1,866 nets routed, 1,545 made again; two Metal4 shorts of one net
       with the history macro's VDD pins
   * - eco14
     - ``4a92c37``
     - 3
     - functional stage, OpenROAD stopped on signal 11
     - not run
     - not run
     - not run
     - not run
     - as eco13 to call 2; second try 92, 20, 11 in passes 0 to 2
     - crash at pass 2 of the second try
   * - eco15
     - ``843acf4`` (reverted)
     - 3
     - functional stage, OpenROAD stopped on signal 11
     - not run
     - not run
     - not run
     - not run
     - as eco14
     - the same crash; marker categories were not its cause
   * - m1
     - ``c817f84`` to ``6b38193``
     - 3
     - the patched RTL from synthesis (mended variant); its record gives the
       stage reached
     - -0.03 placed
     - -0.10 placed
     - not run
     - not run
     - not run
     - die and core as the base's, 54.60% starting utilisation
   * - m2
     - ``97b4c99``, ``make signoff NUM_CORES=14``
     - 3
     - the patched RTL from an empty build folder to GDS and sign-off
       (mended variant); sign-off failed electrical (one capacitance pin)
       and faults (a planting script, since mended)
     - +0.058 sign-off
     - 0.000 finishing round
     - +0.012 sign-off
     - none
     - 0 markers
     - die and core as the base's; 148,705 cells in synthesis
   * - m3
     - ``4c7c823``; ``make signoff NUM_CORES=14`` at ``f21cfaa``
     - 3
     - run m2's layout with the finishing round's full electrical listing
       and 1% capacitance margin (mended variant); SIGNOFF PASS, 31 passed
     - +0.051 finishing round
     - 0.000 finishing round
     - +0.013 finishing round
     - none
     - 0 markers
     - as m2; sign-off electrical 19 of 19
   * - m4a
     - an earlier form of ``538da56``'s placement rule, not committed
     - 3
     - placement with every first stage of the link's 21 synchronisers
       moved into its band (mended variant); stopped in the clock tree
     - -0.68 placed
     - -13.45 placed
     - not run
     - not run
     - not run
     - link 82.1% of its band after placement
   * - m4
     - ``538da56``, ``make place`` and ``make eco FLOW_VARIANT=mended
       NUM_CORES=14``
     - 3
     - the patched RTL placed with the counted-word synchroniser in the
       link's band (mended variant); routed, stopped in the repair rounds
     - -0.696 routed
     - -5.290 routed
     - -0.060 routed
     - none
     - 0 markers
     - link 66.1% of its band after placement

The records beside this table are "Lane count from the first synthesis",
"Placement runs" (P1 to P7 and what each changed), "Clock tree and global route
trial" (T1, scan paths left out of its slack), "First full pass" (F1, with the
trials ctsA, ctsB and T2 and the global-route trials), "Second full pass" (F2),
"Sign-off run on F2, and the ECO stage" (F2's whole sign-off run, F2E, f3a, F3
and F3B), "Run F4: bands sized from the units, and the clock tree" (F4a to
F4d), "Run F5: the banded floorplan's global route" (f5a to f5k), "Run F6:
placement without the bands" (f6a to f6d, f6r, F7, F8, f8r and F8's ECO stage), "Release 1.0 and the ECO stage on F8" (F8's ECO runs 2 to 4, release0, e3, h1, release1, e4, sh1 and e5), "Release 1.2 and the ECO finishing round" (release2, fin1 to fin4 and f8f), "Release 1.3, the capacitance splits and release 1.4" (release3, fin5 and release4), "The reset and crossing ECO" (eco0 to eco15 and the trials side1, cornerA, cornerB and antB), "The mends laid out from the RTL" (m1, m2, m3, m4a and m4) and "Flow and plan checks on bad inputs".
