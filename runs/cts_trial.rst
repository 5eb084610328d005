Clock tree and global route trial
=================================

This trial took the P6 placement through scan stitching, the clock tree and
global route in a side flow variant, with the hooks that commit ``6ed6dc0``
holds (``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/route_check.tcl``).
It stopped before detailed routing, because the gate for routing was not met:
setup after the tree was -0.11 ns, not +0.3 ns, and global route overflowed.

Scan chains
-----------

Eight chains of 1,580 to 1,581 flops hold all 12,645 scan flops and the 199
synchronisers, each moved as one unit in stage order. Every chain starts and
ends among the bus_clk flops beside the scan pins and takes the smp, sec and
core flops in placement order in between, with 18 lockup latches
(``sg13g2_dllrq_1``) at the hops between trees. The chain check in
``scripts/check_plan.tcl`` passes on the database after the tree, and failed
with 5 misses and exit 1 on a copy with one lockup latch bypassed and one chain
ending on a first stage.

Clock trees
-----------

With repeaters 100 um apart the core tree reached 2.94 to 3.87 ns with up to
eleven levels, because every clock gate got a tree of its own and ungated
branches were padded to match. Spacings of 200, 300 and 400 um gave a core
maximum of 3.33, 2.98 and 2.85 ns, with skew near 0.75 ns in each, so the flow
now uses 400 um.

.. list-table:: Clock latency after the tree (ns)
   :header-rows: 1

   * - tree
     - slow corner
     - fast corner
   * - core_clk
     - 2.20 to 3.03 (skew 0.83)
     - 1.04 to 1.65 (0.61)
   * - bus_clk
     - 2.42 to 2.78 (0.36)
     - 1.07 to 1.28 (0.21)
   * - smp_clk
     - 2.34 to 2.79 (0.45)
     - 1.05 to 1.38 (0.33)
   * - sec_clk
     - 2.27 to 3.04 (0.77)
     - 1.08 to 1.59 (0.51)

The core_clk and bus_clk mid-points are 2.615 and 2.60 ns, inside the 0.3 ns
limit. The 2.7 ns insertion limit and the 0.6 ns skew limit are missed on
core_clk and sec_clk. The clock port wire alone costs 0.43 to 0.55 ns, so a
root buffer at each port is the next step.

Timing after the tree
---------------------

Repair added 1,310 hold buffers, 21,392 um2, 1.3% of the cell area against the
8% limit.

.. list-table:: func mode after the tree
   :header-rows: 1

   * - paths
     - slow setup WNS / TNS (ns)
     - fast setup WNS (ns)
     - worst hold (ns)
   * - scan paths left out
     - -0.11 / -0.14 (a lane 2 clock gate enable)
     - +2.93
     - 0.00 slow, +0.03 fast
   * - all paths
     - -3.17 / -39.9
     -
     -

The extra misses on all paths are scan-only paths: the scan ports carry an
8 ns delay against core_clk, which a 7.27 ns period cannot meet, and the
lockup hops between asynchronous trees are timed as functional paths. Both
need a decision in the func constraints (the scan ports against bus_clk, and a
reasoned exception through the lockup latches with scan_en at 0). In shift
mode setup had +11.27 ns, but hold was -0.11 ns at synchroniser first stages
between trees and removal -0.18 ns at the reset synchronisers, and the flow
does not repair shift hold yet.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - passes
     - overflow
     - wire length
   * - Metal2 0.65, Metal3 0.5
     - 3
     - 10,194
     - 7.65 m
   * - Metal2 0.65, Metal3 0.5
     - 30
     - 5,946 (Metal2 1,645, Metal4 3,302)
     - 8.94 m
   * - Metal2 0.45, Metal3 0.35
     - 30
     - 1,369
     - 8.70 m

About 95% of the overflow is routes forced across the sample ring, the
measurement history and the holdover log, which leave no vertical capacity, so
the vertical traffic has only the 570 um middle column. Setup at global route
was -1.62 ns at the slow corner (a long filter to record-store wire on weak
drivers), and the lower adjustments made detours that took it to -9.89 ns.
The floorplan needs vertical channels past the long macros before routing can
start. The tree's non-default rules also made the router start a new set of
congestion passes for each clock net whose rule it dropped, so ``flow/cts.tcl``
now removes them after the tree; that change ran only in a scratch session.

Power grid
----------

With Metal5 in pdngen's core grid, pdngen did not finish in 11 minutes at a
50 um pitch (its channel repair recursed at least 24 levels), nor at a 200 um
pitch in 4 minutes. ``flow/pdn.tcl`` now draws the 2 um Metal5 stripes itself
between the rails at a 52.92 um pitch, cut back from the macros and the
keep-out, and a second pdngen pass adds the vias to TopMetal1. In the grid step
of a test variant this took about 25 s and the supply check passed. The P6
placement and this trial used the earlier grid, with Metal5 over the macros
only.
