Run F5: the banded floorplan's global route
============================================

This record follows "Run F4: bands sized from the units, and the clock tree".
F4's own global route (trial f4g) still had overflow when it was stopped, so
the banded floorplan's routability was read first, on placed databases, before
any new run went on to the tree and routing.

The trial global route
----------------------

Each placement below was judged by one global route on its placed database
(``3_place.odb``), with the route stage's reserves (35/20/5/5% on Metal2 to
Metal5), 15 extra passes and no repair. The clocks and ``scan_en`` are still
unbuffered at that point, so the figures are higher than the route stage's,
but they compare placements with each other. Run F3's unbanded placement,
whose own route stage overflowed at 32 places, gives the scale:

.. list-table:: Trial global route on each placed database
   :header-rows: 1
   :widths: 10 44 14 14 18

   * - placement
     - what changed
     - overflow
     - wire (m)
     - placed WNS (ns)
   * - F3
     - unbanded, timing-driven (for scale)
     - 0
     - 7.13
     - -0.39
   * - F4
     - bands from the units' area; registers over the holdover log
     - 69,869
     - 13.37
     - -7.84
   * - f5a
     - F4, and the read multiplexer split by source
     - 30,509
     - 11.86
     - -9.48
   * - f5c
     - f5a, and the register block in a strip of the middle column
     - 22,119
     - 11.13
     - -8.13
   * - f5d
     - f5c, and bands cut round the macros; lane 0 out of the pocket under KS0
     - 20,754
     - 11.06
     - -7.10
   * - f5e
     - f5d, and the strip at three quarters of the density
     - 13,739
     - 11.30
     - -7.18
   * - f5f
     - f5e, and every cell moved into its band before the bands are released
     - 20,887
     - 11.84
     - -9.09

Findings
--------

* **The register block's band.** F4 put the register block in a band over
  the holdover log. The host's read multiplexer lies in the fan-in cone of the
  read data register, so by cones alone it all went there, and every readable
  bit of the lanes and the filter crossed the macro row on a wire of its own:
  3,345 nets crossed the holdover log's row in F4's placement, through the
  210 um gap beside the macro. ``flow/units.tcl`` now gives a gate of the
  register block whose registers come, apart from the read address, from one
  other unit alone to that unit (2,319 gates), which halved the overflow
  (f5a). The multiplexer's OR trees still mix the units, so 1,749 nets still
  crossed. The plan puts the register block under the north edge between the
  two macro columns, and from f5c it takes a strip of the middle column over
  the whole height, beside every unit that it reads and writes.
* **Cells over the macros.** A band that covered a macro let global placement
  put cells over it, and legalisation then moved them off its far edge. In
  f5c 1,653 of the filter's cells sat in the rows under the history macro,
  with their nets across it, and the rows under the holdover log were crowded:
  after the tree's repair, legalisation moved cells there by up to 255 um
  (average 5.0 um, where F3 had 0.2 um) and took the worst setup path from
  -1.19 to -5.59 ns. From f5d the bands are cut round the macros.
* **The pocket under KS0.** Lane 0's cells in the pocket east of the keep-out
  reached the lane above KS0 only round the macro (2,648 overflow over KS0 in
  f5c). From f5d lane 0 takes the pocket only east of KS0; the rest of the
  pocket is in no band. Given to the link's band instead, the link's 451 cells
  spread so thin that global placement diverged (GPL-0307).
* **Routability in the bands.** Global placement's routability pass inflates
  the cells of congested bands and gives up for every band when one band's
  target passes 0.99. In f5c and f5d that was the strip (1.10 and 1.16), whose
  cells also carry every route between the halves. With the strip at three
  quarters of the density (f5e, 136 um wide) the pass ran a round more and
  gave up on the filter instead, and the overflow in the filter's band fell
  from 9,598 to 2,688.
* **Cells outside their band.** Global placement stops at 10% overflow, and a
  region does not hold every cell of its group: in f5e 2,313 of the filter's
  cells still lay over the history macro after global placement, and 1,310
  of them ended in the rows under it. Counted by distance on f5e's globally
  placed database, 2,108 of the filter's cells and 2,210 of lane 0's lay more
  than 60 um outside their bands. The plan check counts a cell within 20 um of
  its band as in it, and it failed f5e on lane 0 (86.3%, its cells in the
  pocket under KS0) and on the packer and reader (94.7%). From f5f each cell
  outside its band moves to the nearest place inside it before the bands are
  released (12,969 cells). Every unit then passes the plan check (lowest
  lane 0, 97.9%), but the moved cells crowd the bands' edges, and the trial
  route's overflow rose from 13,739 to 20,887: over the history macro's row
  8,780, in the filter's band 6,486, over the ring 2,022.
* **An empty region keeps no cell out.** The keep-out has been an empty
  region during global placement since F4. Trial f5h added an empty region
  over each macro, and global placement moved exactly the same 12,969 cells
  into their bands as in f5f, so the placer ignores a region with no cells;
  it was stopped there. The keep-out holds because legalisation runs after
  its blockage is back, and the comment in ``flow/place_bands.tcl`` now says
  so.
* **A tighter stop for global placement (trial f5g).** With ``-overflow
  0.05`` global placement diverged (GPL-0305). Not taken.
* **More room for the placer (trial f5i).** The bands hold their cells at
  0.572 of their room, and global placement's target density is 0.60, so a
  band looked nearly full to the placer. With a target of 0.70, 13,269 cells
  still had to be moved into their bands (f5f: 12,969), and the routability
  pass gave up on the strip at 1.34. It was stopped before its global route
  and not taken.
* **Timing-driven placement with the bands (trial f5b).** With every net
  between units and every port buffer left untouched during global placement,
  the virtual repair still stopped on ``[CRITICAL RSZ-2008] buffering pin
  _222609_/Y: wire step options empty``, on a net inside a band. The banded
  placement stays without the timing-driven passes.

After the tree
--------------

F4 and three of F5's placements went through the tree stage (slow corner, flow's
estimates with the corner factors):

.. list-table:: Tree stage on F5's placements
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - placement
     - core_clk latency, skew (ns)
     - setup after the repair (ns)
     - setup after legalisation (ns)
     - legalisation after the repair
   * - F4
     - 2.26 to 2.97, 0.71
     - -1.51
     - -3.30
     - average 3.4 um, at most 260 um
   * - f5c
     - 2.00 to 3.13, 1.13
     - -1.19
     - -5.59
     - average 5.0 um, at most 255 um
   * - f5e
     - 1.96 to 2.94, 0.98
     - -2.05
     - -3.93
     - average 3.3 um, at most 191 um
   * - f5f
     - 1.90 to 2.64, 0.74
     - -1.96
     - -4.83
     - average 4.8 um, at most 214 um

Hold met after the tree in all four (+0.06 ns; f5f 982 hold buffers, and 94
more in the shift-mode step). F3, unbanded, moved its cells by 0.2 um on
average at the same step.

In f5f, 7,905 cells moved by over 40 um between placement and the end of the
tree stage, most of them from the rows along the macros' pin edges: over KS1
and the history macro, over KS0, under KS2 and under the holdover log. The
cells that connect to a macro's pins pack against its pin edge, which is also
a band's edge, and the tree's buffers, the repair's buffers and the hold
buffers at the macro pins (982 delay cells) are then legalised into rows that
are already full. The worst path after legalisation (f5c, in the filter's
multiplier under the holdover log) had cells moved by up to 155 um.

Where this leaves the floorplan
-------------------------------

* The present flow (f5f) holds every unit in its band and passes the plan
  check, and its clean-clone CI rehearsal passed. Its trial global route
  still overflows (20,887), and no F5 placement has been routed.
* What is left, from the trial routes' congestion maps and the tree stage:
  the filter's and lane 1's nets across the history macro's row, cells
  crowded at the bands' edges, and the rows along the macros' pin edges.
* Trial f5j kept three rows (11.3 um) along each macro's pin edge out of the
  bands. Every unit still passed the plan check (lowest lane 0, 97.8%), and
  placement read -7.95 ns (f5f -9.09), but after the tree's repair
  (-2.23 ns) legalisation still moved cells by 4.5 um on average and up to
  226 um, and setup fell to -5.26 ns; core_clk read 1.90 to 2.72 ns (skew
  0.82 ns). Its trial global route stopped in the ninth extra pass on
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (52, 134) usage=65535 limit=3400``, at the ring's pin edge (gcells of 7.2 um: x 374 um,
  y 965 um), the same with one thread. The pin-edge rows are therefore not the
  cause of the moves, and f5j was not taken.
* Trial f5k repeated f5f's tree stage with the database saved between the
  repair and its legalisation. Before legalisation only 12 cells (hold
  buffers at KS1's pins) overlapped a macro and none a blockage, so the
  repair places its cells inside the core. Legalisation then moved 3,153
  cells by over 40 um (4.8 um on average), 2,619 of them cells that were
  there before the repair (nand2, inverters, nor2, buffers): the repair's
  1,918 upsized cells, 1,139 buffers and 982 hold buffers landed where the
  rows were already full, and legalisation pushed the neighbours out. The
  repair repeated f5f's exactly (-1.961 ns, the same counts). The moves start mostly
  at the filter band's east end, x 1,950 to 2,061 um and y 800 to 1,000 um,
  beside the time scale's pins on the east edge, and under the holdover log
  at the same edge; then under KS2 and over KS0.
* The next step is that corner: the filter's cells pack against the core's
  east edge towards the ``ts_*`` pins, where its band ends. Spreading those
  pins along the edge or capping the density there comes before another
  change to the bands.

