Runs
====

One row for each flow run that decided something. Slack is at the slow corner
in ``func`` mode with ideal clocks, as the placement stage reports it. Area is
the placed design area (cells and macros) that the detailed placer reports.
Hold, overflow and DRC need a clock tree and routing, which the placement runs
did not reach.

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

The records beside this table are "Lane count from the first synthesis",
"Placement runs" (P1 to P7 and what each changed), "Clock tree and global route
trial" (T1, scan paths left out of its slack) and "Flow and plan checks on bad
inputs".
