Lane count from the first synthesis
===================================

We synthesised the whole RTL flat for the slow corner at the core period at
three, four and five lanes (``scripts/lane_count.sh N``, commit ``146e7e6``,
Yosys with ``abc -D 7272``, macros as black boxes) and counted cells, flip-flops
and standard-cell area.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
     - cell area (um2)
   * - 3
     - 56,766
     - 12,302
     - 1,057,462
   * - 4
     - 67,404
     - 15,353
     - 1,292,299
   * - 5
     - 78,602
     - 18,404
     - 1,519,225

Each lane adds about 11,000 cells and 3,050 flip-flops: the lane itself (three
channels of NCOs, keystream words, accumulators, dump and latch registers), its
keystream buffer control, and its share of the register map and the filter's
walk multiplexers. Flip-flops are more than half of the area.

The requirements estimate about 31,000 placed cells. No lane count comes near
it, and three lanes comes nearest, so ``NUM_LANES`` is 3. The locked planned
size of 62,000 cells agrees with the three-lane count. With three lanes the
floorplan drops KS3 and lane 3, as the specification's floorplan section says,
and the outline is recomputed from the flow's own synthesis.

What was not done: no count was made with the flow's synthesis script at four
or five lanes, and placed counts (with scan flops, repair buffers and the clock
tree) are recorded in the placement run records.
