The mends laid out from the RTL
===============================

This record follows "The reset and crossing ECO". The functional stage copied
the patched logic into the routed base layout, so it needed the base routed
first: from an empty build folder about 6.5 hours, before the stage, the repair
rounds, GDS and the sign-off run. From ``5c4d707`` the patched RTL is laid out
from synthesis instead, as the ``mended`` variant, with every stage of the base
flow and the base's settings:

- the RTL and constraints are the patched copy under ``build/eco/src``
  (``make eco-src``);
- the die and core are held at the base's (die 0 0 2,081.35 1,610.27 um, core
  20.16 22.68 2,061.12 1,587.60 um, read off the base's floorplan), in place of
  the utilisation and aspect ratio that gave them;
- every port takes its place from the base's pin placement
  (``3_2_place_iop.tcl``, which the base's place stage writes), through
  ``flow/io_pins_held.tcl``, and ``place_pins`` then places none;
- sign-off's ``[frozen]`` check compares the outline, pins, pin order and
  ports with the base's placed database.

``make eco-layout`` runs the base's placement, then every mended stage to GDS
with the repair rounds and the finishing round; ``make signoff`` adds the
whole sign-off run on ``signoff/arran_ttr_eco.toml`` and our own checks.

The raw resets' constraints
---------------------------

The first mended floorplan (``5c4d707``'s flow with the patch of ``cfa699c``)
stopped in the flow's constraint check: ``check_setup`` listed the D pins of
the four reset synchronisers' first stages as unconstrained endpoints, since
the patched synchroniser samples its raw reset as data and the ports have no
clock. The timer does time those paths: each reset keeps ``set_max_delay 7.0
-ignore_clock_latency`` from its port, and ``report_checks`` reads
``u_core_reset.stage1``'s D pin in the path delay group with 6.46 ns of slack
on the mended placement.

Clocking each reset as an input of its own domain (``5c4d707``'s patch) made
the endpoints constrained, but an early sign-off run on the mended placement
(``signoff run signoff/arran_ttr_eco.toml --early``) failed its sdc check:
the limits' ``*`` port entry asks at least 8 ns of outside delay of
``core_rst_n``, ``bus_rst_n`` and ``sec_rst_n``, which core_clk's 7.27 ns
cycle cannot hold. With the resets unclocked, as in the patch of ``cfa699c``,
the same early run on the same placement passed constrained (19 of 19), sdc
(25 of 25) and exceptions (3 of 3). From ``c817f84`` the patch keeps those
constraints, and ``flow/timing_check.tcl`` takes a listed endpoint as timed
where ``find_timing_paths`` reaches it (record "Flow and plan checks on bad
inputs" shows it failing without ``core_rst_n``'s bound).

Run m1
------

Run m1 is the first mended layout from an empty build folder: ``make grt
FLOW_VARIANT=mended`` then ``make route FLOW_VARIANT=mended``, after the base's
synthesis, floorplan and placement on 12 threads (``make place``), which wrote
the pin placement. Its clock tree first stopped on the link's core-reset
synchroniser, which the patched RTL no longer has; from ``6b38193`` the clock
tree moves it only where the netlist has one, and the run went on from the
placed database (clock tree and global route on 14 threads, detailed routing
on 15).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 1.6 and 1.9 min
     - 12,803 flip-flops; die and core as the base's; starting utilisation
       54.60% as the floorplan counts it (base 54.20%); the four reset
       synchronisers' first stages bounded by their path delay
   * - placement (12 threads)
     - 12 min
     - every port placed from the base's file, ``place_pins`` placed none;
       worst setup slack -0.03 ns, total -0.10 ns at the slow corner in
       ``func`` with ideal clocks; an early sign-off run on it passed
       constrained, sdc and exceptions
   * - clock tree (14 threads)
     - 8.2 min, then the shift hold round
     - trees balanced to core_clk's mid-point (2.820 ns at the slow corner):
       core_clk 2.360 to 3.280 ns (skew 0.920), bus_clk 2.610 to 2.940,
       smp_clk 2.650 to 3.000, sec_clk 2.540 to 3.010 ns, by the stage's own
       estimate; setup met and hold +0.06 ns after its repair, with 987 hold
       buffers, and 146 more in the shift round (F8: +0.30 ns setup, +0.06
       ns hold, 1,208 and 136 buffers)
   * - global route and its repair (14 threads)
     - 15.5 min
     - no overflow; worst setup slack -0.61 ns, total -2.89 ns (F8 -0.10 and
       -0.90), worst path ``u_core_regs.read_address[2]`` to
       ``field_word_held[108]``, the register block's read selection; hold
       -0.04 ns (``u_core_regs.field_word_held[20]`` to a channel byte
       register); its repair ended with 6 failing endpoints, the
       worst in that read selection
   * - detailed routing, fill (15 threads)
     - 47.4 min
     - markers 44,242, 18,546, 16,685, 1,043, 146 and 82 after passes 0 to
       5, then 2 for about twenty passes and 0 at the end (1,781 s);
       antenna repair for 63 violations and then 4, each followed by routing to 0 markers; no antenna
       violation left; 5,867 mm of wire, 717,423 vias (F8: 0 markers after
       pass 16 and two antenna rounds in 3 h 56 min on 14 threads)
   * - two repair rounds (``make eco``, 15 threads)
     - 36 min
     - first round: 299 setup and 260 hold endpoints repaired, 616 nets
       routed again to 0 markers; after the second round, on its own
       extraction: setup -0.278 ns, total -0.320 ns, hold -0.055 ns, 18 slew
       pins, 3 fanout pins and 3 capacitance pins over
   * - finishing round (15 threads), GDS
     - 16 and 6 min
     - 11 nets with a slew or capacitance miss edited, 97 hold endpoints
       given a delay cell; 0 markers after routing its 221 nets again
   * - whole sign-off run (m1s1, ``make signoff NUM_CORES=15
       SIGNOFF_ARGS=--record`` at ``ea3b0dd``), stopped
     - about 8 min of ``signoff``
     - lock, design, size, bench (18 of 18), placement, structure, antenna,
       crossings (8 of 8), equiv, grid, parasitics, corners, slack (42 of
       42, both modes at every corner), frozen (4 of 4: ports, pins, pin
       order and outline as the base's), macros, coverage, clocks, exceptions
       and constrained passed; electrical failed on 3 capacitance pins at
       the slow corner in both modes: ``place30082/X`` 330.2 fF, a register
       block byte register's Q 318.1 fF and a third, of 300 fF. The run was
       stopped there, before DRC, LVS, IR drop, gate-level simulation,
       mutants and the rest, to mend the three pins

The base's floorplan and placement were run again on ``c817f84``'s constraint
check (its inputs had changed) at the same 12 threads and wrote the same pin
placement file, byte for byte.

The three capacitance pins
--------------------------

All three stand at the history macro's west end, where the finishing round
does not split a net but moves the loads within half the farthest load's
distance to a buffer beside the driver. For ``place30082`` (an sg13g2_buf_1,
7 pins) it moved 2 near pins and the wire to the far ones still held the
driver at 330 fF; the two registers were treated the same way. From
``eco_finish.tcl`` of the commit after ``ea3b0dd`` a capacitance miss there
whose driver has a larger size of its own kind is sized up instead (a buffer
or inverter to size 8, whose limit is 2.4 pF; a register to the next size,
whose limit is twice the 0.3 pF of size 1), and only a driver with no larger
size keeps the near-load move.

Run m2
------

Run m2 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at ``97b4c99``
from an empty build folder on a new machine: the base's synthesis, floorplan
and placement, then every mended stage, the repair rounds, the finishing
round with the capacitance rule above, GDS, the whole sign-off run and our
own checks, all on 14 threads. Up to the end of detailed routing its figures
equal run m1's where both logs give them: placement -0.03 ns and -0.10 ns,
global route -0.61 ns and -2.89 ns with hold -0.04 ns and no overflow,
detailed routing's markers 44,242, 18,546, 16,685 and 1,043 after passes 0
to 3 and 0 at the end, antenna repair for 63 violations and then 4, none
left, and 717,423 vias.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - time
     - result
   * - base synthesis, floorplan, placement
     - 1.8, 2.5 and 15.4 min
     - the pin placement for the mended variant
   * - mended synthesis, floorplan, placement
     - 2.0, 2.5 and 14.0 min
     - worst setup slack -0.03 ns, total -0.10 ns, as m1
   * - clock tree, shift hold round
     - 11.9 min, then the shift round
     - as m1
   * - global route and its repair
     - 24.8 min
     - no overflow; -0.61 ns, total -2.89 ns, hold -0.04 ns, as m1
   * - detailed routing, antenna rounds
     - 98.1 min (the first detailed routing 60.4 min)
     - 0 markers, no antenna violation left
   * - two repair rounds and their extractions
     - 75 min
     - the same figures as m1: 299 setup and 260 hold endpoints in the
       first round (244 hold buffers), and after the second, on its own
       extraction, setup -0.278 ns, total -0.320 ns, hold -0.055 ns, 18
       slew pins, 3 fanout pins and 3 capacitance pins over
   * - finishing round, its extraction and reports
     - 18 min
     - the three capacitance misses sized up (``place30082`` sg13g2_buf_1 to
       sg13g2_buf_8; two sg13g2_sdfrbpq_1 registers to sg13g2_sdfrbpq_2),
       eight slew misses given a buffer beside the driver or sized up, 11
       of 11 edited; 97 of 101 hold endpoints under 0.03 ns given a delay
       cell, 4 left met at the west end; 229 nets routed again to 0 markers
       and no antenna violation; on its own extraction setup +0.058 ns,
       hold +0.012 ns, no slew or capacitance pin over, 3 fanout pins over
   * - final report, GDS
     - 13 min
     - GDS written at 20:09, 4 h 44 min after the run started

The layout picture of run m2 is ``runs/arran_ttr_mended_routed.png``
(``scripts/picture.tcl`` on its final database).

Our own checks on run m2
------------------------

The commands of ``scripts/signoff.sh`` after ``signoff``, run on m2's final
database beside its sign-off run:

- targets: the clock trees miss at the slow corner as in release 1.4
  (``clock_targets``): core_clk 2.236 to 3.287 ns (skew 1.052 ns), bus_clk
  2.925 to 3.012 ns, sec_clk 2.377 to 2.635 ns (skew 0.257 ns), smp_clk
  2.602 to 2.684 ns, and 1.052 ns across the four trees in shift; every
  tree meets at the fast corner (core_clk 1.006 to 1.431 ns, skew 0.425 ns);
  hold buffers and delay cells 1.42% of the standard-cell area (1,479 cells:
  crossings 0.19%, macro pins 0.54%, scan hops 0.52%, ports 0.06%, other
  0.11%); outline 2,041.0 x 1,564.9 um at 1.304:1;
- TopMetal2 spacing: 124 shapes, 0 misses;
- plan: failed. Six units miss the 95% band target as listed
  (``plan_bands``: lane 0 50.8%, lane 1 60.0%, lane 2 41.0%, filter 69.5%,
  register block 22.0%, front 32.2%, each above its floor), and the link
  has 60.7% of its cell area in its band, under its floor of 60.8% (its F6
  share less 5 points), with 173 cells outside: a miss that is not listed;
- resets: passed (each raw reset reaches only its own synchroniser's first
  stage);
- scan shift: passed, 8 chains of 1,600 to 1,601 flops, 12,803 scan flops,
  18 lockup latches, every bit exact;
- four-state: passed, no control output unknown after reset on the RTL and
  the final netlist;
- views: the first run failed at the func SDC's check, whose reading of
  ``check_setup`` took the four reset synchronisers' first stages, bounded
  only by their ports' ``set_max_delay``, as unconstrained. From ``66e7868``
  it reads them as the flow's constraint check does (record "Flow and plan
  checks on bad inputs"). The second run (``make views`` at ``66e7868``)
  passed the GDS, netlist, scan, SDC, SPEF, LEF and hold-buffer views and
  their checks, and failed the Liberty views' comparison with flat timing:
  180 of 10,812 figures off by more than 1% or 5 ps, every one a setup or
  hold check at an ``s_axi_araddr`` input against bus_clk, in all six views
  (largest -0.0289 ns at ``s_axi_araddr[9]``'s hold, func slow). Its cause
  has not been looked into.

The sign-off run of run m2
--------------------------

``signoff run signoff/arran_ttr_eco.toml -j 8 --record`` on m2's layout, from
``scripts/signoff.sh`` (about 46 minutes), ended ``SIGNOFF FAIL arran_ttr_eco (not
signed off): 29 passed; failed: electrical, faults; not applicable: rebuilt,
levels, record``:

- passed: lock, design, bench (18 of 18), size, structure, placement,
  antenna, crossings (8 of 8), equiv, grid, macros, coverage, parasitics,
  slack (42 of 42), corners, frozen (4 of 4), constrained, clocks,
  exceptions, sdc, power, routing, gatesim (24 of 24), ir, mutants, lvs
  (11 of 11), drc (3 of 3), rtl and goals (4 of 4);
- electrical failed on one pin, ``hold33302/X`` at 300.1 fF of 300 at the
  slow corner in both modes (below);
- faults stopped on ``raw_reset_on_clear``, whose planting script looked for
  ``u_reg_axi.awready_held``, a name that the patched RTL's synthesis does
  not give: the register takes the name of the port it drives,
  ``u_reg_axi.s_axi_awready``. With that name (the commit after
  ``66e7868``), ``signoff run --only faults`` on m2's build passed 4 of 4, and
  ``scripts/check_resets.tcl`` on the planted copy reported "core_rst_n
  reaches u_reg_axi.s_axi_awready$_DFF_PN0_/RESET_B";
- its figures, which ``--record`` wrote to ``runs/signoff.csv`` under
  ``arran_ttr_eco``: setup slack +0.058 ns, hold slack +0.012 ns, 111.78 mW,
  5,879 mm of wire, 78,416 timed endpoints, 3.0 busy core cycles per sample
  and 234.7 ns of steering latency in the bench.

``scripts/signoff.sh`` was stopped after the sign-off run, since its own
checks had been run beside it, as listed above.

The capacitance pin of run m2
-----------------------------

``hold33302`` is an sg13g2_dlygate4sd3_1 that the first repair round's hold
repair put on the filter register ``u_clock_filter.extrapolated_code[46]``'s
output, beside the register in the east column (1,625.8 um, 635.0 um). It
drives one load, the inverter ``_179424_`` 215 um north of it. Its net's
extracted capacitance is the same after the second repair round and after
the finishing round (265.57 and 265.52 fF in the flow's extraction, before
the slow corner's factor); times the factor of 1.12, with the inverter's
2.70 fF of pin capacitance, that is 300.09 fF, as sign-off reads (300.1 fF
against the sg13g2_dlygate4sd3_1 output's 300 fF). The cell has no larger
size in the kit.

The finishing round took its misses from ``report_check_types -max_slew
-max_capacitance -violators``, and with this flow's timer that listing leaves
out a pin less than about a femtofarad over its limit: on a test netlist it
leaves out an sg13g2_dlygate4sd3_1 at 300.5 fF of 300, which the listing
without ``-violators`` marks VIOLATED (``tests/eco_checks.tcl``). From
``4c7c823`` the finishing round reads the listing sorted by slack instead
(``flow/eco_checks.tcl``), counts a driver within 1% of its capacitance limit
as a miss, splits a single-load net such as this one with a buffer halfway to
its load (or, at the history macro's west end, puts a buffer beside the
driver), and its stage fails when the listing on its extraction after routing
finds a pin over its slew or capacitance limit in either mode
(``flow/eco_electrical.tcl``).

Run m3
------

Run m3 is the finishing round of ``4c7c823`` on the same layout: the base's
synthesis, floorplan and placement, then every mended stage and the repair
rounds from an empty build folder on 14 threads (``make eco-src``, ``make
place`` and ``make eco FLOW_VARIANT=mended``, 06:58 to 10:35), then ``make
signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at ``f21cfaa``, which took the
repair rounds' result as it stood. Every stage up to the repair rounds gave
run m2's figures: after the second round, on its own extraction, setup
-0.278 ns, total -0.320 ns, hold -0.055 ns, 18 slew pins, 3 fanout pins and
3 capacitance pins over in the ``-violators`` report.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - time
     - result
   * - base synthesis, floorplan, placement
     - 06:58 to 07:20
     - the pin placement for the mended variant
   * - mended synthesis to detailed routing
     - 07:20 to 09:33
     - as m2
   * - two repair rounds and their extractions
     - 09:33 to 10:35
     - as m2
   * - finishing round, its extraction, reports and electrical checks
     - 10:52 to 11:38
     - 13 misses in the timer's full listing, 13 edited: the listing
       found ``hold33302/X`` at 300.2 fF against 300 fF, which the
       ``-violators`` report had not listed, and a register's Q pin at 299.4
       fF, within the 1% margin. ``hold33302``'s net, at the history
       macro's west end, took an sg13g2_buf_8 beside the delay cell
       (``arran_finish_drive_1234447``); ``place30082`` and m2's two
       registers sized up as in m2, and the register at 299.4 fF
       (``carrier_rate[169]``'s) from sg13g2_sdfrbpq_1 to
       sg13g2_sdfrbpq_2; eight slew misses given a
       buffer beside the driver or sized up. 97 of 101 hold endpoints under 0.03 ns
       given a delay cell, 4 left met at the west end; 237 nets routed
       again (markers 1,227, 185, 160, 23, 22, 22 and 0), one antenna
       violation repaired (39 markers, then 0); on its own extraction
       setup +0.051 ns, hold +0.013 ns, and the electrical checks found no
       pin over its slew or capacitance limit in func or in shift
   * - final report, GDS
     - 11:38 to 11:46
     - GDS 4 h 48 min after the run started, 14 threads throughout

The layout picture of run m3 is ``runs/arran_ttr_mended_routed.png``
(``scripts/picture.tcl`` on its final database).

Its sign-off run (``signoff run signoff/arran_ttr_eco.toml -j 8 --record``
from ``scripts/signoff.sh``, 11:47 to 12:31) ended ``SIGNOFF PASS arran_ttr_eco: 31 passed; not applicable: rebuilt, levels, record``.
Electrical passed 19 of 19; slack 42 of 42, DRC 3 of 3, LVS 11 of 11,
gate-level simulation 24 of 24, the bench 18 of 18, crossings 8 of 8,
frozen 4 of 4, faults 4 of 4, mutants, IR and power passed with the rest: setup slack +0.051 ns, hold slack +0.013 ns, 111.78 mW, 5,880 mm of wire. ``--record``
wrote its figures to ``runs/signoff.csv`` under ``arran_ttr_eco``.

Our own checks on m3's final database, run beside its sign-off run with the
commands of ``scripts/signoff.sh``, gave run m2's results: targets fail only
on the listed clock targets (core_clk 3.287 ns and skew 1.052 ns, bus_clk
3.012 ns at the slow corner, 1.052 ns across the trees in shift; every tree
met at the fast corner); hold buffers and delay cells 1.42%; outline
2,041.0 x 1,564.9 um at 1.304:1; TopMetal2 0 misses; resets, scan shift (8
chains of 1,600 to 1,601 flops, 12,803 scan flops, 18 lockup latches) and
four-state passed; plan failed on the link unit's band floor (60.7% against
60.8%, 173 cells outside), beside the six listed band misses; views failed
on the Liberty views' comparison with flat timing alone (180 of 10,812
figures, all at ``s_axi_araddr`` inputs against bus_clk, largest -0.0289 ns
at ``s_axi_araddr[9]``'s hold, func slow), the other views passing their
checks.

The link unit's band
--------------------

The plan check holds each unit to its share of its band in run F6 less 5
points; the link's floor is 60.8%. On runs m2 and m3 the link had 60.7%, with
173 cells outside its band (the band runs from x 400.2 to 1,020.5 um and from
y 22.7 to 122.7 um, and the check allows 20 um round it). Read on m3's placed
database against the base's placement of release 1.4's RTL (65.9%, 151 cells
outside), the cells outside differ in the counted-word synchroniser that the
patch adds to the link (``u_rx_front.u_link.u_counted_sync``, eight
flip-flops of 63.5 um2, 4.2 points of the link's 11,979 um2) and the gates
around it: placement left it 490 to 520 um north of the band, beside the
core-clock dropped-word synchroniser that feeds it. Nothing pulls a
synchroniser's first stage toward its own unit: its input comes from another
clock's logic, and the flow moves its second stage beside it after global
placement, so timing-driven placement leaves it near its source.

From ``538da56`` the flow's check after global placement
(``flow/global_place_check.tcl``) first moves each first stage of a
synchroniser into the link's clock (sec_clk) whose source, whose source's
other loads and whose second stage's loads are all the link's cells to the
nearest place in the link's band, then its second stage beside it. On the
mended netlist these are the counted-word synchroniser's four first stages
and the sec_clk reset synchroniser's (``u_sec_reset``); on the base's netlist
the link's core-reset synchroniser's (``u_core_reset_link``). The wire that this lengthens is the
crossing's, which the constraints bound at 7 ns.

Trial m4a moved every first stage of the link's synchronisers instead (21 of
them): the link then had 82.1% at placement, but the core-clock status
synchroniser's path to the front's dropped-word count read -0.68 ns after
placement and a channel enable's path into lane 2 -0.39 ns (m3's placement:
-0.03 ns), since the first of these synchronisers serves the front and the
second's source also feeds lane 2. It was stopped in the clock tree stage,
and the rule was narrowed to synchronisers that are the link's on both
sides. With it, run m4's placement gives the link 66.1% of its cell area in
its band, and worst setup slack -0.02 ns after placement.

The Liberty views at the address inputs
---------------------------------------

On m3's final database the nets of ``s_axi_araddr[8]``, ``[9]`` and ``[11]``
run from their pins on the north edge to input buffers about 170 um south of
them, and carry 99 to 151 fF (the views' pin capacitance; 146 fF of it wire
at ``s_axi_araddr[9]``), where the other address inputs carry 47 to 68 fF.
With the SDC's driving cell on a pin, the timer puts the whole net's delay in
the driving cell's arc: at ``input1505/A`` the arrival is the pin's and the
slew 0.538 ns (0.535 ns at the pin). The views were written with the driving
cell taken off and the pin held at that slew, as the flat report gives it;
from such a pin the timer gave the same net 21.6 ps of wire delay and a slew
of 0.576 ns at the buffer, which then took 8 ps longer: 30 ps from the pin
against the flat report's figure. On the shorter nets the same difference
stayed within the comparison's limits. The corners were already written in
sessions of their own, one corner loaded each.

From ``b1639f6`` each data input keeps its driving cell in the view session
as in the flat report (the clock ports lose theirs in both, since
``write_timing_model`` counts it into every arc). Since ``write_timing_model``
sets the ports' loads aside, and without its load the driving cell's delay at
``s_axi_araddr[9]`` fell from 0.390 to 0.35 ns, the view session reads the
parasitics with each data input's load added to its pin's node, in a copy of
that corner's SPEF. The driving cell's arc delay at each pin, from the flat
report's pass without derates, is then taken out of each setup and hold check
of the view, since a view's arcs start at the pin. Written again this way
from m3's final database, the six views compare with flat timing in all
10,812 figures (``scripts/compare_liberty.py``); the largest difference left
is -5.4 ps at output ``s_axi_rdata[29]``, under its limit, and no input check
differs by more than its limit. The comparison's limits and the pins it
compares are unchanged.

Run m4
------

Run m4 is ``make place FLOW_VARIANT=mended NUM_CORES=14`` and ``make eco
FLOW_VARIANT=mended NUM_CORES=14`` with the flow of ``538da56``, to be
followed by ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``: the patched
RTL placed again with the counted-word synchroniser in the link's band, from
the mended
variant's synthesis and floorplan of run m3 (unchanged inputs) and the base's
pin placement (the base's placement, run again on 4 threads beside it for
the changed rule, wrote the same pin file; the base's plan check then reads
the link at 67.1% and ``make early`` passes).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - time
     - result
   * - placement
     - 13:50 to 14:06
     - the counted-word synchroniser's four first stages and the sec_clk
       reset synchroniser's moved into the link's band (5 of 5); the link has
       66.1% of its cell area in its band (163 cells outside); worst setup slack -0.02 ns, total -0.03 ns after
       placement (m3 -0.03 and -0.10), the worst from the epoch strobe to
       lane 2
   * - clock tree and the shift hold round
     - 14:06 to 14:20
     - setup met and hold +0.06 ns after its repair, with 978 hold
       buffers, and 116 more in the shift round (m1: 987 and 146)
   * - global route and its repair
     - 14:20 to 14:43
     - no overflow; worst setup slack -0.69 ns, total -7.01 ns (m1 -0.61
       and -2.89), hold -0.02 ns; the worst path runs from the core-clock
       dropped-word count (``u_rx_front.u_dropped_sync.count[1]``) to
       ``ks_dropped[27]`` through an sg13g2_xnor2_1 driving 0.13 pF at a
       1.71 ns slew (m1's worst path there was the register block's read
       selection)
   * - detailed routing, fill
     - 14:43 to 18:17
     - markers 44,505 after pass 0 and 0 after pass 8 (52.6 min); antenna
       repair for 66 violations, then routing from 2,434 markers to 47 after
       pass 5, which stood through pass 6; passes 4 to 6 took 8 to 12 minutes
       each at about one thread's work (Metal5 shorts and a spacing fault of
       the lane dump bus ``dump[...]`` at the history macro's north edge,
       near x 1,275 to 1,301 um and y 775 um); one marker from pass 7 to
       pass 24 but for three at passes 21 and 22 (in the reports of passes
       10 and 15 a Metal5 short at the macro's north-west corner, x 1,285
       um, y 764 um, between two nets that cross the macro: ``net21170``, a
       buffered fanout net, and the output of delay cell ``hold33115``), at
       about 3.5 minutes a pass; 0
       after pass 25; a second antenna repair for 3 violations, then 0
       markers after pass 5 and no antenna violation; 5,878 mm of wire,
       715,511 vias
   * - two repair rounds (``make eco``)
     - from 18:18, stopped
     - on its extraction before repair the routed layout reads setup
       -0.696 ns, total -5.290 ns, hold -0.060 ns (m3: -0.749, -6.228 and
       -0.084 ns); the first round routed 595 nets again to 0 markers by
       18:55; the rounds were under way when the session ended, and
       the run was stopped there, before the finishing round, GDS and
       sign-off

Run m4 has therefore not been signed off, and no own-check figure of its
final layout exists. The next run of ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` takes it on from its routed database, the last stage
saved.
