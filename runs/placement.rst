Placement runs
==============

Every run takes the RTL through synthesis (slang frontend, ``ABC_AREA``),
floorplan, macro placement, grid, scan replacement and global placement with
repair at the slow and fast corners, on 8 threads. The outline follows the
synthesised area at 54% starting utilisation and 1.3:1. Slack is read from
``3_detailed_place.rpt`` and from our own ``report_checks -format end`` over
the placed database with placement parasitics, slow corner, ``func`` mode.

P1 and P2: first placements
---------------------------

P1 placed the four-lane RTL before the lane count was fixed, and P2 the first
committed three-lane RTL. Both missed by about 1 ns on one path family:

.. code-block:: text

   Startpoint: u_core_regs.read_address[7]$_DFFE_PN0P_
   Endpoint: u_core_regs.read_data[13]$_DFFE_PN0P_
                                    -1.02   slack (VIOLATED)

The register read selected among every register of the map in one cycle
(about 300 words), and the address fanned out over the whole die. The read
path to the bus allows several cycles, so we held the global and channel words
for one cycle before the final select (``893c7ec``).

P3 and P4: read path split once
-------------------------------

Both ran ``893c7ec``, P3 in a side variant and P4 in the main one after flow
settings had changed in between, so their figures differ (-1.35 and -0.79 ns).
The worst endpoints moved to ``u_core_regs.channel_word_held``: the channel
word still selected nine channels by thirteen fields in one cycle, from an
address that had to reach registers spread over the die. We then selected each
channel's field next to that channel's registers, one cycle ahead of the
channel select (``4e16f9e``).

P5: lane word move
------------------

With the read path gone (no ``u_core_regs`` endpoint among the 154 that fail),
the lanes' code NCO limited:

.. code-block:: text

   Startpoint: u_rx_front.g_lane[2].u_lane.s2_channel[0]$_DFF_PN0_
   Endpoint: u_rx_front.g_lane[2].u_lane.g_channel[2].u_channel.current_word[16]$_DFFE_PN0P_
                                    -0.90   slack (VIOLATED)

.. list-table:: P5 failing endpoints by register
   :header-rows: 1

   * - register
     - endpoints
     - worst (ns)
   * - ``current_word``
     - 96
     - -0.90
   * - ``code_phase``
     - 39
     - about -0.8
   * - ``carrier_phase``
     - 9
     - -0.48
   * - ``tod_sec``, ``tod_ns``
     - 8
     - -0.04

Stage 2 of the lane selected the channel's upper phase bits, added them with
the carry from stage 1, and only then could the carry out move the next word
into the current one across 64 registers. Stage 1 now finds the upper half's
generate and propagate, so the word move waits for no adder, and the upper
phase bits are held from stage 1 rather than selected again (``cbbf5ed``).

P6: placed timing met
---------------------

On ``cbbf5ed`` no setup endpoint fails at placement:

.. code-block:: text

   detailed place report_worst_slack
   worst slack max 0.02
   detailedplace__timing__setup__tns 0
   detailedplace__design__instance__count__stdcell 82005

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - P2, one-cycle register read
     - -1.02
     - -17.08
     - 74
   * - P5, read path split, lane word move slow
     - -0.90
     - -63.92
     - 154
   * - P6, lane carry from stage 1
     - +0.015
     - 0.00
     - 0

``scripts/check_plan.tcl`` passes on the P6 database: outline 2,041.0 x
1,564.9 um (1.304:1), starting utilisation 54.20% (1,731,262 um2 of
synthesised cells and macros over the whole core), keep-out with its
placement and Metal1 to Metal5 routing blockages and no cell or supply metal
in it, 254 ports on their planned edges, and the six macros in their columns
and orientations. The floorplan hook's own print gives 54.52%, because it
counts the cells in the floorplan database, while the plan check counts the
synthesis report less ABC's buffers.

This meets the placement gate of -0.36 ns with 0.38 ns to spare, but it is
ideal-clock slack with placement parasitics. The plan expects setup to read
about 0.6 ns worse at global route, so the tree and its repair still have to
find margin before detailed routing may start. Hold before the tree reads
-0.61 ns and is not repaired at this stage.

Not checked in these runs: hold, the clock tree, routing and the ``shift``
mode. Scan flops were in (every flop replaced), clock gates were in, and the
SDC's uncertainty and 5% derates applied.

P7: Metal5 stripes over the cells
---------------------------------

``6ed6dc0`` draws the plan's Metal5 stripes over the standard cells (2 um at a
52.92 um pitch) in addition to those across the macros. On the same RTL and
outline as P6, the landing check's clean-clone run placed the design with

.. code-block:: text

   detailedplace__timing__setup__ws -0.140827
   detailedplace__timing__setup__tns -1.2944
   detailedplace__design__instance__count__stdcell 82097

which is still inside the -0.36 ns gate but 0.16 ns worse than P6. The stripes
take Metal5 tracks that the placement's wire estimate had used, and we have
not yet read which paths moved. The plan check and the TopMetal2 check pass on
it as on P6.
