Run F4: bands sized from the units, and the clock tree
========================================================

This record follows "Sign-off run on F2, and the ECO stage". Run F2's worst
setup path ran round the holdover log, because the clock filter had spread
over three east bands, and run F3's global route overflowed at the macros'
inner ends. Run F4 derives each band from the synthesised area of the units
that it holds and holds the units to their bands in global placement
(specification, section Bands). Its variants F4a to F4d were judged at
placement and after the tree.

Bands in global placement
-------------------------

``flow/units.tcl`` finds the units from their registers' RTL paths and their
fan-in cones, ``flow/macro_place.tcl`` derives the split of the middle column
(x = 952.3 and 1,052.6 um, 0.580 of each band's free room in cells) and the
macro rows, and ``flow/place_bands.tcl`` gives global placement one region per
band. Three of the placer's behaviours had to be worked round, each seen in
the logs of the first tries:

* It counts every placement blockage against every region, so the key-fuse
  keep-out (114,960 um2) left the link's 44,992 um2 band with a utilisation
  of -16.6% and the solver diverged (GPL-0305). The keep-out is an empty
  region during global placement, and the blockage is put back after it.
* Cells that belong to no region share what is left, a 100 um strip: 2,000
  shared gates there diverged again. Every remaining cell now joins the unit
  of most of its neighbours.
* Timing-driven placement rebuffers as it goes, and with regions in place it
  stopped on ``[CRITICAL RSZ-2008] buffering pin _189380_/Y: wire step
  options empty``, in kept and in virtual repair alike. The banded placement
  is therefore not timing-driven.

The routing blockage of the keep-out now reaches the die edges, since F2 had
26 of the block's nets in the margin strips round it, and the sample pins stay
north of it.

Placement and tree
------------------

.. list-table:: F4 variants, slow corner, func mode
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - run
     - change
     - placed WNS (ns)
     - after the tree's repair (ns)
     - units in their bands
   * - F3
     - no bands, timing-driven placement (for comparison)
     - -0.39
     - met with 0.3 ns asked, 2 endpoints short
     - not measured
   * - F4a
     - bands; the host's channel registers in the register band
     - -8.53
     - not run
     - lanes 83 to 84% (fail)
   * - F4
     - channel registers and the reader's lane stages with their lanes
     - -7.84 (TNS -3,942)
     - -1.51 by the repair's own count, -3.30 in the stage's report
     - every unit, filter lowest at 95.7%
   * - F4b
     - F4, then a timing-driven pass from the banded places
     - -0.05 (TNS -0.09)
     - +0.11 with 0.3 ns asked, 3 endpoints short; hold +0.06 ns with
       1,200 hold buffers
     - lost: packer and reader 5%, registers 31%, filter 61%
   * - F4c
     - F4b's pass started at the density penalty that the banded pass
       ended with
     - -1.65 (TNS -2.81)
     - not run
     - lanes 90 to 93%, filter 85%, packer and reader 45% (fail)
   * - F4d
     - the same pass at ten times that penalty
     - -2.35 (TNS -149.5)
     - not run
     - lanes 86 to 92%, filter 83%, packer and reader 19% (fail)

The flow keeps F4's settings: the banded placement without a timing-driven
pass, since every pass tried after it (F4b to F4d) moved the units out of
their bands, and a higher starting penalty moved them no less. F4's placed
figure is before any timing repair, since the banded placement
runs without its timing-driven passes; F3's and F4b's include the repairs
that those passes keep. The worst paths of F4 were the reader's channel
select into lane 0 (-8.53 ns in F4a, where those registers sat in another
band) and then the epoch strobe into the filter's epoch counter (-7.84 ns),
both through chains of ``sg13g2_buf_1`` fanout buffers. After the tree's
repair F4's worst path was inside lane 0 (``s4_select[1]`` to a bank total,
-3.30 ns), a path that F3's timing-driven placement had met. F4b's pass from
the default density penalty drew the cells together in its first 90
iterations (overflow 0.34 to 0.83) before spreading them again, which undid
the bands.

Clock tree
----------

The tree builder treats each clock gate as a sink whose insertion is that of
its subtree, and delays the ungated registers to match: F4's placement showed
ten ``sg13g2_buf_16`` delay buffers (1.0 ns) before the register tree of
core_clk. Trials of the tree alone on F4's placement, at the slow corner and
before the flow's port buffer:

.. list-table:: core_clk tree trials on F4's placement
   :header-rows: 1
   :widths: 40 20 20 20

   * - trial
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - the flow's settings
     - 2.46
     - 3.26
     - 0.80
   * - ``-balance_levels``
     - 2.46
     - 3.26
     - 0.80
   * - ``-no_insertion_delay``
     - 1.65
     - 3.12
     - 1.47
   * - clock gates at the centre of their registers
     - 2.38
     - 3.16
     - 0.78

Balancing by levels changed nothing, and without the insertion figures the
gated subtrees alone spread 1.47 ns, so the builder's balancing stays. Moving
each clock gate to the centre of its registers took 0.1 ns off both ends and
is now in ``flow/pre_cts.tcl``. The latest sinks are behind three clock gates
in series (configuration, channel commit and byte gates of the host's
registers), and the earliest behind one. In F4's tree stage, with the port
buffer and the root trim, core_clk read 2.26 to 2.97 ns (skew 0.71 ns, F3
0.86 ns) and sec_clk 2.33 to 2.98 ns (skew 0.65 ns) at the slow corner, and
core_clk 1.04 to 1.45 ns at the fast corner, by the flow's estimates without
sign-off's capacitance factor. After the tree 75 clock pins that hung on
branch nets more than 80 um from their driver were moved (37 to a leaf buffer
with room, 38 given their own), which aims at F2's typical-corner clock slew
miss.

``runs/arran_ttr_f4_placed.png`` (``scripts/picture.tcl`` on F4's placed
database) shows the banded placement: the west and east halves, the empty
middle strip, and the dense rows along the macros' pin edges.

Global route of F4b
-------------------

F4b, whose timing-driven pass had undone the bands, was taken on to global
routing as a trial of the new macro rows with a placement like F3's. It ended
on ``[ERROR GRT-0116] Global routing finished with congestion`` after 30 extra
iterations (31 min on 6 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          379306        211505           55.76%             0 /  2 / 26
   Metal3          653135        370600           56.74%             2 /  1 / 33
   Metal4          589304        157842           26.78%             1 /  2 / 55
   Metal5          731185        195559           26.75%             2 /  1 / 39
   Total          2352930        935506           39.76%             5 /  6 / 153
   [INFO GRT-0018] Total wirelength: 8811280 um

Of the 146 congested cells in its report, 46 have no capacity at all (over
the macros' last microns, as in F3), and nearly all lie in one corridor,
x 650 to 1,300 um and y 650 to 850 um, between the ring's inner end and the
history's. The nets there include the host's channel registers of lane 0 and
their byte clocks, which F4b had drawn out of lane 0's band into the middle,
and the filter's nets. F3 overflowed at 32 cells, F2 at none. This is the
traffic that the bands are meant to keep apart, so it does not judge the
banded placement, which has not been routed.

What failed or was not run
--------------------------

The banded placement's timing is the open item: F4 lost 1.5 to 3.3 ns of
setup after the tree against F3 and F4b, which kept the repairs of the
timing-driven passes, and three ways of adding such a pass to the bands
failed to hold the units in them. The next step is to get those repairs
without the placer's passes, or to find what makes its rebuffering stop on
the regions. F4's own tree database was taken on to global routing
as trial f4g, with the route stage's settings. It found overflow after its
main passes and was in its extra iterations to remove it (the 15th of 30,
after 45 minutes, at about 3 minutes each) when this record was written, and
it ends with the session, so the banded placement's routability is not yet
known. The overflow at the macros' inner ends (F3) is therefore not yet judged
on banded placement. Hold after F4's tree was
+0.060 ns with 882 hold buffers, by the estimates. Nothing of F4 has been
routed or signed off.
