Lane utilization, floorplan attempt
===================================

Run 15 asks how much the largest lane that the 7.0 mm2 die allows brings toward the specification's 64%. It starts from the files of run 12 with two settings changed, ``lane_height_max`` from 1160.0 to 1164.3 um in the lane and ``east_strip`` from 350.0 to 350.2 um in the top, and runs both levels at full size through routing. It was not adopted.

What bounds the lane
--------------------

The die is 5:4, so 7.0 mm2 allows at most 2,958.04 x 2,366.43 um. Its width is the west strip, two lanes, the vertical channel and the east strip, which is the keep-out's 350 um. The west strip is 17.28 um, one scan flip-flop and the one-site halo to the lanes (see *Top closure*). The lane's width plus the vertical channel is 17 strap pitches, so that the top's TopMetal1 straps lie over those of both lane columns. With 1,276.8 um lanes and a 36.96 um channel, the die is 2,957.84 um wide, 0.2 um short of the limit, so the lanes cannot get wider without a new strap pitch and a narrower channel.

The vertical channel is not where the top's routing is tight. The global route of run 12 has 8 gcells over their capacity, by one track each, all in and just east of the west strip, and none in either channel. A narrower channel was not tried, because every 0.48 um taken from it gives each lane 0.24 um, 0.02% of its area, and the straps would need a pitch off the 0.01 um grid.

The height has more room. Each lane must be a whole number of row pairs (7.56 um), so that the top's rows continue the lanes' rows, and at 1,156.68 um the die keeps 52.9 um for the horizontal channel and the strips. The next pair, 1,164.24 um, fits a die of 2,366.43 um with a 37.8 um channel and no south strip, which needs the full 7.0 mm2 width. The east strip grows by 0.2 um to 350.2 um, so the keep-out is 350.2 x 350 um, and the die is 2,958.04 x 2,366.43 um (6,999,961 um2).

The macro halos are already at the kit's minimum. The halo keeps the cells' n-well 1.8 um from the memories' (NW.b1), and each cell's well reaches 0.24 um past its edge. At 1.44 um the deck found wells 0.8 to 1.5 um apart, and 2.4 um is the next site above the smallest clean value.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Lane outline (um)
     - 1,276.8 x 1,156.68
     - 1,276.8 x 1,164.24
   * - Lane core less macros and halos (um2)
     - 717,601
     - 727,253
   * - Lane standard cells (um2)
     - 586,111
     - 588,903
   * - Lane utilization
     - 81.7%
     - 81.0%
   * - Lane setup, hold at the flow's final timing (ns)
     - +0.806, +0.027
     - +0.905, +0.034
   * - Lane hold cells
     - 107
     - 178
   * - Die (mm2)
     - 6.999
     - 7.000
   * - Top hold cells
     - 122 (0.68%)
     - 844 (4.40%)
   * - Top rule check of the routed database
     - 0
     - 132 (Outside Die, TopMetal1)

The lane gains 0.7 points. With the south strip gone, the top's power grid draws TopMetal1 6 um beyond the die's south and north edges at every lane strap (132 faults), and the top's hold repair at the merge registers took 844 cells, over the 2% limit, as the tree let the lanes lead by more (see *Top closure*). Both would need work on the top's grid and clock for 0.7 points of lane utilization, so the floorplan of run 12 stays.

A lane at 64% with the cells of run 12 needs 915,800 um2 of core less macros and halos, 26% more than the largest lane of run 15 offers. The floorplan cannot close that gap.
