First placement
===============

Both levels were synthesized at full size from the first complete RTL and placed on the planned floorplan, with scan flip-flops swapped in after the floorplan and stitched by location after global placement.

Cell count and lane count
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
   * - lane (first synthesis)
     - 37,276 and 7 memories
     - 3,625
     - 495,655
   * - top, own logic (first synthesis)
     - 3,687
     - 1,833
     - 108,506

The lane came out 55% above the estimate of 24,000 cells. With four lanes the block holds about 153,000 synthesized cells, and three lanes would come nearest to the planned 112,000 (about 115,000). ``LANES`` stays at 4, because three lanes carry only three pixels of each beat, 324 Mpixel/s against the specification's 432 Mpixel/s. The size is recorded as an open item in the README.

Lane size and utilization
-------------------------

The lane was sized at the largest outline that the 7.0 mm2 die allows, 1276.8 x 1156.68 um. Its cells with scan flip-flops need 82.0% of the rows beside the memories. At 64% they would need a lane 1262.5 um tall, which does not fit under the die's height of 2,366 um with two lane rows and a channel. The utilization target is therefore missed and listed as open. Placement was legal at 82%, and the first route (see the next record) routed clean at this density.

Top floorplan
-------------

The top's own logic was placed only in the region at the north end of the east strip. The stream inputs then ran about 2.8 mm from the west edge without repeaters, and slews at the lanes' pins reached 8 ns. The next run fences the stream input register in the west strip beside its pins and gives the channels repeater rows.

The ring domain held 1,328 flip-flops in one chain against the limit of 1,000 (review case P-1). The ring domain now has two chains and the block a 27th scan port.

Not run at this stage: clock trees, routing, and sign-off beyond ``--early``, which passed at both levels.
