Flow and plan checks on bad inputs
==================================

Each of our own checks in the flow and in ``scripts/check_plan.tcl`` was run
once on a deliberately bad input and seen to stop the run. These trials were
made on copies in the build folder during the first placement runs, and none of
the bad inputs is committed. The ring-flip fault under ``tests/faults`` is also
planted by the ``faults`` check of a whole ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - constraint that matches nothing (``flow/strict_sdc.tcl``)
     - an output delay on a port ``ts_spare`` that does not exist
     - "matches nothing", exit 1
   * - unconstrained endpoint (``flow/timing_check.tcl``)
     - the ``ts_*`` output delays removed
     - 64 unconstrained endpoints, exit 1
   * - unconstrained endpoint, real case
     - scan pins left floating by ``scan_replace`` in an early trial
     - 13,088 unconstrained endpoints, floorplan stage stopped
   * - exception on no path
     - the stand-in netlist, and the first real netlist
     - 14 and 12 exceptions matching no path
   * - illegal macro (``flow/macro_place.tcl``)
     - a row-snapping error that put KS0 into the keep-out
     - "enters the key-fuse keep-out", stopped
   * - unconnected supply (``flow/pdn_check.tcl``)
     - a grid without the SRAM stripes
     - PSM-0069, ``VDD!`` and ``VDDARRAY!`` unconnected
   * - unconnected supply, real case
     - placement buffers not yet on the supply nets
     - "25,970 supply pins are not on a supply net"
   * - plan check (``scripts/check_plan.tcl``)
     - the placed database with KS0 turned from MX to R0
     - two misses (orientation, pins facing down), exit 1
   * - plan check, missing input
     - no placed database
     - exit 1
   * - TopMetal2 spacing (``scripts/check_tm2_spacing.tcl``)
     - the P6 database with an 8 um TopMetal2 line added 3 um from a VSS strap
       over 200 um (``tests/faults/tm2_close.tcl``)
     - "VSS and VSS are 3.00 um apart over a run of 200.0 um", exit 1

On the unchanged P6 database the TopMetal2 check finds 124 shapes, none wider
than 5 um (the straps are 5.0 um wide at a 50 um pitch), so no pair falls
under the rule and it reports 0 misses.
