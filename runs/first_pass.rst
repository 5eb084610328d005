First full pass
===============

Run F1 took the three-lane RTL through synthesis, floorplan, placement, scan
stitching, the clock trees, global and detailed routing, fill and GDS in the
``base`` flow variant on 8 threads, and then ran ``signoff`` whole on the result
in both modes at the slow and fast corners. It is the first layout of the full
design, made so that every class of violation is known. Trials on the way are
recorded here too, since they decided the settings that F1 used.

RTL freeze
----------

The RTL was frozen for this pass at commit ``cbbf5ed``. No RTL file or
``design.json`` entry has changed since then, and F1 was built from it. From
here on an RTL change needs a reason from a report, a review or a failing test,
stated in its commit message.

.. list-table:: Frozen outline (``scripts/check_outline.tcl`` on the F1 database)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area
   * - die
     - 2,081.35
     - 1,610.27
     - 3.3515 mm\ :sup:`2`
   * - core, from (20.16, 22.68)
     - 2,040.96
     - 1,564.92
     - 3.1939 mm\ :sup:`2`, 1.304:1

The starting utilisation is 54.20%: 2,520,490 um\ :sup:`2` of synthesised cells
and macros, less 789,228 um\ :sup:`2` of synthesis buffers, over the whole core,
keep-out included. After the tree and its repairs the database held
1,659,935 um\ :sup:`2` of standard cells and 571,428 um\ :sup:`2` of macros,
69.86% of the core.

Scan ports and lockup latches
-----------------------------

Trial T1 had read -3.17 ns on paths from the scan ports and through the lockup
latches. The scan ports had been constrained against ``core_clk``, whose 7.27 ns
period cannot hold an 8 ns port budget. Every chain starts and ends among the
``bus_clk`` flops beside the scan pins, so the ports now count their budget from
the ``bus_clk`` tree. Paths through a lockup latch end on a scan input, which
``func`` mode never selects (``scan_en`` is held at 0), so they are false in
``func`` mode. With both, the clock-tree database of trial ctsA had no setup
miss after repair (worst +0.00 ns).

Shift-mode hold
---------------

On the T1 database the ``shift`` constraints read -0.11 ns of hold at
synchroniser first stages fed from another tree and -0.18 ns of removal at the
reset synchronisers, which the functional constraints do not check. The flow
now repairs them in a session of its own after the tree
(``flow/shift_hold.tcl``). On the T1 database 75 buffers took shift hold from
-0.18 to +0.05 ns. In F1 the same step found 129 endpoints, inserted 105 buffers
and ended at +0.03 ns.

Clock trees
-----------

The T1 trees spent 0.43 to 0.55 ns on the wire from each clock port to the
tree, driven by the port's weak driving cell. ``flow/cts.tcl`` now puts an
``sg13g2_buf_16`` at each clock port after the tree is built. In F1 that took
the mid-point latency of core_clk from 2.530 to 2.290 ns, smp_clk from 1.280
to 1.105 ns and sec_clk from 2.015 to 1.770 ns. bus_clk, whose pin lies beside
its flops, did not change. Two other repeater settings were tried on the P7
placement (trials ctsA and ctsB). Repeaters 200 um apart with 60 um clusters
gave a core mid-point 0.35 ns later than 400 um, so 400 um stays.

``scripts/check_clocks.tcl`` measured the F1 trees on the database after the
tree and the shift-mode hold step (placement parasitics, 5% late derate
included), over every flip-flop, latch and SRAM clock pin.

.. list-table:: F1 clock trees after the tree, latest arrival at each sink (ns)
   :header-rows: 1

   * - tree
     - sinks
     - slow corner
     - fast corner
   * - core_clk
     - 11,757 (6 SRAM)
     - 2.116 to 2.672 (skew 0.556)
     - 1.021 to 1.459 (0.439)
   * - bus_clk
     - 124
     - 2.739 to 3.011 (0.272)
     - 1.135 to 1.397 (0.262)
   * - smp_clk
     - 201 (1 SRAM)
     - 2.403 to 2.534 (0.131)
     - 1.067 to 1.238 (0.171)
   * - sec_clk
     - 732 (3 SRAM)
     - 2.080 to 2.832 (0.752)
     - 1.100 to 1.622 (0.522)
   * - all four in ``shift``
     - 12,814
     - 2.080 to 3.011 (0.932)
     - 1.021 to 1.622 (0.602)

core_clk now meets both limits at both corners. bus_clk misses the 2.7 ns
insertion limit, and its mid-point lies 0.481 ns after core_clk's at the slow
corner (0.026 ns at the fast corner). When ``flow/cts.tcl`` balanced the trees,
bus_clk read 2.07 to 2.53 ns. Its root buffers are inserted on one spot beside
the pin, where the register block leaves no free sites, and the legal places
that follow spread them along the rows, which adds wire between them. sec_clk
misses the skew limit inside its own tree: its sinks are the link under the
south edge and the keystream buffers' write ports beside KS0, KS1 and KS2, at
three corners of the die. Trial T2 took the F1 placement through the tree again after ``flow/cts.tcl``
learnt to measure each tree once its root buffers are legal and to trim them a
buffer at a time (commit ``3d3a5be``). bus_clk then read 2.350 to 2.598 ns at
the slow corner, 0.080 ns from core_clk's mid-point (0.140 ns at the fast
corner), and setup after repair met with hold at +0.06 ns. sec_clk was
unchanged (2.054 to 2.811 ns, skew 0.757 ns), so the skew across all four trees
in ``shift`` stays over the limit (0.757 ns slow, 0.645 ns fast). T2 has not
been routed. Its latest sec_clk sinks (2.80 ns) are the synchroniser that
brings ``core_rst_n`` into the link's domain (``u_core_reset_link``) and a lockup
latch beside it, placed at the north edge by the ``core_rst_n`` pin, about
1,400 um from the link under the south edge. The placer pulls that synchroniser
to the reset pin, and the tree has to reach it. Keeping it beside the link is
the next step for sec_clk.

The hold cells after the tree came to 1,287
``sg13g2_dlygate4sd3_1``, 1.27% of standard-cell area: 0.09% at domain
crossings, 0.43% at SRAM inputs, 0.60% on scan paths, 0.09% at ports and 0.05%
elsewhere.

Global route
------------

Trial T1 had overflowed by 5,946 with the router keeping 65% of Metal2 and 50%
of Metal3 in reserve. The placer still spreads cells against those figures
(``flow/fastroute.tcl``), but global route now keeps 20%, 10%, 5% and 5% on
Metal2 to Metal5 (``flow/grt_layers.tcl``). On the T1 database that routed in
2 min 48 s with no overflow (7.93 m of wire, Metal2 51% and Metal3 51% used,
Metal4 17%, Metal5 15%). Reserves of 30%, 20%, 10% and 10% still overflowed
after twelve rip-up passes, and that trial was stopped.

Slack on global-route parasitics was the next problem. On the T1 database the
worst paths read -5.39 ns (the history's write enable) and -3.57 ns (the
filter's sum register). Both ran through weak gates, an ``sg13g2_nor3_1`` and an
``sg13g2_inv_1``, driving 0.19 to 0.28 pF of wire across the filter, whose
registers spread over about 900 x 1,100 um. The first F1 global route read
-4.75 ns before repair (551 endpoints), the flow's repair stopped at -2.49 ns,
and its hold phase then ran for over 25 minutes on one scan input
(``dump_value[65]`` of lane 1, bank 2) at -0.235 ns without gaining, inserting
and removing buffers. That run was stopped by hand.

.. list-table:: Global route on the F1 tree database, slow corner only, before repair
   :header-rows: 1

   * - router option
     - route time
     - WNS (ns)
     - TNS (ns)
   * - none
     - 137 s
     - -6.65
     - -402.1
   * - ``-critical_nets_percentage 10``
     - 128 s
     - -6.65
     - -402.1
   * - ``-resistance_aware``
     - 259 s
     - -2.65
     - -109.0

Weighing layer resistance kept the long nets off the resistive lower layers.
The route stage now sets ``ENABLE_RESISTANCE_AWARE`` (``flow/route.mk``), and
repairs setup first and then hold with at most 300 moves (a replacement of the
flow's repair procedure in ``flow/grt_layers.tcl``). A first try that ran the
whole repair in the post-route hook stopped on ``EST-0104`` (inconsistent
parasitics state), since the flow's antenna step had already changed the
netlist by then.

.. list-table:: F1 global route, both corners
   :header-rows: 1

   * - step
     - figure
   * - route
     - 5 min 35 s, 7.89 m of wire, no overflow (Metal2 47.7%, Metal3 48.6%,
       Metal4 18.8%, Metal5 15.8% used)
   * - before repair
     - setup -2.646 ns, 149 endpoints
   * - setup repair
     - -0.030 ns, 2 endpoints, 90 cells resized and 38 buffers
   * - hold repair
     - 216 endpoints, 211 buffers, +0.060 ns
   * - after the last legal places and reroute
     - setup -0.06 ns (TNS -0.08 ns), hold -0.06 ns

The gate for detailed routing asks for setup after the tree with about 0.3 ns
in hand and no overflow. The tree's repair reached +0.08 ns, not +0.3 ns, and
global route had no overflow and -0.06 ns. F1 went on to detailed routing on
that margin, since its purpose was to find every class of violation, and the
shortfall is listed below.

Detailed routing, fill and GDS
------------------------------

The first detailed routing of F1 ran on 8 threads with the flow's limit of 64
passes. Its first pass took about 27 minutes and left 57,727 markers, nearly
all on Metal2:

.. code-block:: text

   Metal Spacing        0      0  10953      0    142      0    635      0    106
   Short                0    145  20030    147   5178      9   3059     65   3578
   [INFO DRT-0199]   Number of violations = 57727.

The second pass was on course for the same time, so the run could not have
finished with a whole sign-off run in the same working day. It was stopped,
and the route stage now stops after four passes (iterations 0 to 3) and leaves out the antenna
repair after routing (``flow/route.mk``), on 14 threads. Global route kept only
a 20% reserve on Metal2, which carries the cells' pins, and that is the
likely cause: the next pass needs a larger Metal2 reserve with the capacity
made up on Metal4, which global route used at 18.8%.

On 14 threads the four passes took 1 h 10 min and left 57,727, 31,751, 29,825
and finally 3,665 markers:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Metal Spacing      934      0     49    103      0      9
   Recheck              8      0      0      0      0      0
   Short             1501      1    485    369      1    205
   [INFO DRT-0199]   Number of violations = 3665.

The routed design has 6.19 m of signal wire (Metal2 1.66 m, Metal3 2.57 m,
Metal4 0.98 m, Metal5 0.98 m) and 727,871 vias. Filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap cells) followed, then the
flow's density fill, the final report with extracted parasitics, and the GDS
with the SRAM layouts merged.

Sign-off run
------------

``signoff run signoff/arran_ttr.toml -j 10`` ran whole on the F1 files
(``1_2_yosys.v``, ``6_final.odb``, ``6_final.gds``) with the configuration of
commit ``53d2e3a``. Where a check failed only because ``signoff/pending`` still
held a row from before routing, the table gives it as passed, and the row is
gone.

.. list-table:: Whole sign-off run on F1
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - result
     - the tool's own figures
   * - lock, design, bench, size, coverage, mutants
     - passed
     - bench 18 of 18 items; size 2 of 2; mutants 2 of 2 items
   * - structure, crossings, equiv, gatesim
     - passed
     - 18 listed latches, 4 constant outputs, 4 unread inputs; crossings with
       ``bus_clk`` and ``core_clk`` related; equivalence with ``scan_en`` and
       ``test_mode`` at 0
   * - placement, macros, grid, parasitics, corners, power, ir
     - passed
     - the RC rules are nominal only, so maximum and minimum RC are taken as
       1.12 and 0.88 times nominal
   * - sdc, exceptions
     - passed
     - 25 of 25 and 3 of 3 items
   * - slack
     - open
     - setup -3.9353 ns in ``func`` at the slow corner, ``u_clock_filter.dt[30]``
       to ``product_rate_5[10]``, 607 of 26,151 endpoints; hold -0.046 ns in
       ``func`` at the fast corner (22 endpoints); ``shift`` hold -0.258 ns
       slow, -0.189 ns typical and -0.171 ns fast, from ``scan_in[3]`` to a
       ``bus_clk`` flop's scan input; ``shift`` removal -0.005 ns at
       ``u_bus_reset``
   * - electrical
     - open
     - slow corner: 274 pins over the 2.507 ns slew limit (worst 5.068 ns),
       196 over 300 fF (worst 420.4 fF at ``u_core_regs.write_value[22]``),
       fanout 32 and 16 at two tree buffers; fast corner: five SRAM address
       pins over 0.38 ns
   * - clocks
     - open
     - clock slew 429 ps against 150 ps at the typical corner, at 30 of 12,804
       clock pins
   * - constrained
     - open
     - paths through lockup latches between trees have no bound, because the
       ``func`` constraints set them false rather than bounding them
   * - antenna
     - open
     - 147 nets over the ratio, worst 410.5 on Metal3 against 200
   * - ir
     - passed
     - worst drop 0.09% on VDD and on VSS at the workload's power
   * - routing
     - open
     - 1,157 shorts; rule markers led by 1,419 Metal2 shorts and 910 Metal2
       spacing, many against VDD where wires pass the grid beside the east
       macros (x near 1,250 um)
   * - lvs
     - open
     - 174 shorts between nets, one of them joining VDD and VSS; 10 of 11
       items passed, the SRAMs taken as the kit's black boxes
   * - drc, rtl, faults, goals, record
     - not finished
     - these were still running or waiting when this record was written, and
       the run was stopped with the working session. The DRC deck ran with
       the kit's extra rules, which took over 15 minutes a tile on this die.
       A separate ``--record`` run of size, placement, slack, power and routing
       was started for ``runs/signoff.csv``.

The setup miss is the clock filter's: its registers spread over about
900 x 1,100 um of the die's centre, and with the routing detours of a layout
that still has 3,665 router markers, long nets on weak drivers reach 5 ns of
slew. The worst ``shift`` hold misses run from a scan input to the first flop of
its chain. The shift-mode hold step after the tree had left every ``shift``
path at +0.03 ns or more on placement parasitics, and no later stage repairs
``shift`` hold.

What is open
------------

Each open item stands in ``signoff/pending`` with its figure.

* Setup in the clock filter: the filter's registers need a compact place near
  the history and holdover log, and its long control nets need buffering
  before routing.
* Routing: a larger reserve on Metal2 in global route, with the capacity made
  up on Metal4, so that detailed routing converges, and the antenna repair
  after it restored.
* Clock trees: the trimmed root buffers of trial T2 (bus_clk), the
  ``core_rst_n`` synchroniser of the link placed beside the link (sec_clk),
  and the clock slew at the typical corner.
* Constraints: bound the lockup-latch paths with ``set_max_delay
  -ignore_clock_latency`` and a false hold path instead of a false path.
* ``shift`` hold from the scan inputs, and the few ``func`` hold misses, after
  routing.
* The sign-off checks that did not finish in F1's whole run. Its DRC now
  leaves out the kit's extra rules, as the release does above 10,000 cells.
