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

The checks that ``make signoff`` runs on the final layout were tried the same
way on the clock-tree trial database (``full/4_cts.odb``, commit ``6ed6dc0``),
since no final layout existed when they were written.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan shift (``scripts/scan_shift.sh --fault=rewire``)
     - one scan input of chain 3 moved to its flop's functional D net
     - chain broken after 832 flops, 749 flops on no chain, exit 1
   * - scan shift, ``--fault=bypass``
     - lockup latch ``scan_lockup_0_0`` removed
     - a hop from ``bus_clk`` to ``smp_clk`` with no lockup latch, exit 1
   * - scan shift, ``--fault=invert``
     - an inverter added on chain 5
     - the trace flags the inversion, 257 of 257 bits wrong, exit 1
   * - scan shift, ``--fault=skip``
     - one flop of chain 6 left out of the chain
     - one scan flop on no chain, exit 1
   * - scan shift, ``--fault=length``
     - the expected length of chain 1 raised by one
     - 119 of 256 bits wrong, exit 1
   * - four-state run (``scripts/four_state.sh --fault``)
     - a copy of ``reg_axi.sv`` with the reset of ``s_axi_bvalid`` removed
     - ``s_axi_bvalid`` unknown from 250 ns to the end, exit 1
   * - clock targets (``scripts/check_clocks.tcl``)
     - one core_clk flop clocked through four buffers at far corners
     - insertion 6.58 ns, skew 5.43 ns, core and bus 2.55 ns apart, exit 1
   * - clock-path slew
     - a copy of the shift constraints with ``set_max_transition -clock_path 0.5``
     - seven tree pins over the limit at the slow corner, exit 1
   * - hold buffer share (``scripts/check_hold_buffers.tcl``)
     - one delay cell planted before a synchroniser first stage, an SRAM
       input, a scan input and an output port, then 8,000 unconnected ones
     - each planted cell under its own cause, then 8.58% of cell area, exit 1
   * - outline (``scripts/check_outline.tcl``)
     - a square die and core
     - four misses, exit 1

Every one of these exits 1 when its database, netlist or tool is missing.

The unit-band check and the hand-off view checks were tried the same way, the
band check on run F4's placed database and the view checks on F2's final one.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - units in their bands (``scripts/check_plan.tcl``)
     - lane 1's registers shifted 900 um west
       (``tests/faults/unit_out_of_band.tcl``, also one of sign-off's faults)
     - "unit lane1 has 50.2% of its cell area in its band, 2240 cells
       outside", exit 1
   * - units in their bands, real case
     - F4a, with the host's channel registers in the register band, and F4b
       to F4d, where a timing-driven pass moved the units
     - lanes at 83 to 84% in F4a; every band but the link's under 95% in F4b
       to F4d
   * - units in their bands, with F6's floors (``scripts/check_plan.tcl``,
       ``834e73a``)
     - lane 1's cells shifted 900 um west on f6a's placed database
       (``tests/faults/unit_out_of_band.tcl``)
     - "unit lane1 has 27.4% of its cell area in its band, under its floor of
       53.0%, 5731 cells outside", and "instances inside the keep-out",
       exit 1; the unchanged database exits 0 with seven listed misses.
       Sign-off's ``faults`` entry looked for "cells outside", which the
       listed misses print too, and stopped on the unchanged database in
       f6r's whole run; it looks for "under its floor of" from ``44f50d6``
       and passed 3 of 3 on f6a's placement
   * - synchroniser stages side by side (``flow/global_place_check.tcl``,
       ``7c3db88``)
     - f6a's first globally placed database, with a buffer between two
       stage pairs of the link's enable synchroniser
     - "Synchronisers: 197 second stages found beside 199 first stages",
       stopped; f5f's database gives 199 of 199
   * - overflow left to detailed routing (``flow/route_check.tcl``,
       ``7c3db88``)
     - f5f's trial congestion report, and a report with an unknown comment
       line
     - "overflow 20887 above 100, for the placement to fix" and "unparsed
       line", each stopped; F3's report reads 32 at 30 gcell edges, as its
       router printed
   * - Liberty against flat timing (``scripts/compare_liberty.py``)
     - one hold arc of ``ks_valid`` altered (``tests/faults/liberty_arc.py``),
       an unknown line added, a port block removed
     - "off by -0.04046 (limit 0.00542)" for the altered arc; each of the
       three fails
   * - SDC, LEF, scan description and hold report (``make views-faults``)
     - an unmatched port, an exception without its reason, a ``source`` line
       and a dropped exception in the SDC; an obstruction in the keep-out, a
       pin on the wrong layer and a missing grid strap in the LEF; a lockup
       latch bypassed; delay cells on an SRAM read path and on the
       accumulator loop, and a 1% limit
     - each of the ten caught
   * - the same ten, with the LEF writer and its check taking the keep-out's
       routing extent from the die corner (``a23f213``)
     - the same broken copies, made from f8r's views (F8's routed layout at
       ``1b6771c``, the scripts at ``dbba258``)
     - each of the ten caught; the LEF check printed "Metal3 obstruction
       enters the keep-out", "pin bus_clk differs from the database" and
       "TopMetal1 metal of the block lies outside its obstructions and pins"
   * - the hold-buffer check's count of the ECO finishing round's cells
       (``scripts/check_hold_buffers.tcl``, which takes cells named
       ``arran_finish_hold_N`` as hold cells whatever their type), with an
       eleventh fault in ``make views-faults``
     - an sg13g2_buf_1 named ``arran_finish_hold_0`` planted before
       ``u_meas_store.history_captured[32]``'s D pin, on an SRAM read path,
       in a copy of release3's final database (``20d3016``'s flow, the
       scripts of the commit that adds the fault)
     - "hold cells on the SRAM read paths or the accumulator loop", the
       report naming ``arran_finish_hold_0``; the other ten caught too
       (05:31 to 05:42 on 2026-12-28, after release3)
   * - the mended variant's pin places (``flow/io_pins_held.tcl``, which
       places every port as the base's pin placement does and fails on a
       port that it leaves without a place)
     - the base's ``3_2_place_iop.tcl`` without its ``ks_chan[0]`` line, on a
       copy of the base's ``3_1_place_gp_skip_io.odb`` (``5c4d707``)
     - "io_pins_held: port ks_chan[0] has no place"; on the whole file it
       placed every port, and ``place_pins`` after it placed none, the pins
       as the base's file gives them (2026-12-31)
   * - the constraint check's reading of ``check_setup`` (``flow/timing_check.tcl``
       at ``c817f84``, which takes a listed unconstrained endpoint as timed
       only where ``find_timing_paths`` reaches it)
     - the patched ``func.sdc`` without ``core_rst_n``'s ``set_max_delay``, on
       the mended variant's placed database
     - "unconstrained endpoint u_core_reset.stage1$_DFF_P_/D" and "Timing setup
       is incomplete"; with the whole SDC it passed, naming the four reset
       synchronisers' first stages as bounded by a path delay (2026-12-31)
   * - the hand-off views' SDC check's reading of ``check_setup``
       (``scripts/write_sdc_check.tcl``, the same rule as the constraint
       check above), with a fault ``sdc_reset_bound_dropped`` in ``make
       views-faults``
     - run m2's written ``arran_ttr_func.sdc`` without ``core_rst_n``'s
       ``set_max_delay`` and its reason, read back on run m2's netlist
     - "check_setup reports an unconstrained endpoint
       u_core_reset.stage1$_DFF_P_/D" and exit 1; on the whole written SDC it
       passed, the four reset synchronisers' first stages bounded by a path
       delay. Before this rule the views check failed on run m2's own SDC,
       on those four endpoints (2026-12-31)
   * - the ECO finishing round's slew and capacitance checks
       (``flow/eco_checks.tcl``: the misses that the round edits, with
       capacitance within 1% of its limit counted, and the stage's check
       after routing, ``flow/eco_electrical.tcl``), as ``make
       check-eco-checks`` (``tests/eco_checks.tcl``, a CI step)
     - a test netlist with an sg13g2_dlygate4sd3_1 at 300.5 fF against its
       300 fF limit, one at 299.1 fF and a buffer at 103.1 fF
     - "capacitance over its limit at u_filter.code_reg[46]/X: 0.300501
       against 0.300000" and "1 pins over their slew or capacitance limits
       after the finishing round"; the margin took both delay cells; with the
       first at 293.1 fF the check passed. The same test with the listing
       read through ``report_check_types -violators`` stopped at "the timer's
       capacitance listing has no rows": that listing leaves out the pin at
       300.5 fF (2027-01-01)

On the unchanged P6 database the TopMetal2 check finds 124 shapes, none wider
than 5 um (the straps are 5.0 um wide at a 50 um pitch), so no pair falls
under the rule and it reports 0 misses.
