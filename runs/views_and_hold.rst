Lane views, port diodes and the top's hold
==========================================

This record covers runs 5 and 6: both levels rebuilt with lane timing views that carry the lane's own
wire delays, and the changes that the new views called for at the top. Each step was judged on
the router's own figures at global route and after the repair on extracted wires, and the last
layout with sign-off's slack, electrical, antenna and clock checks.

Views without the lane's wires
------------------------------

The router hands an extraction to its timer only through a SPEF file. The final reports and the
lane's Liberty views had been written without it, so the top was built against lanes with no
internal wire delay, and flat timing found hold at -0.062 ns into lane 0 that the top's own run
did not see. Every extraction in the flow now writes a SPEF file and reads it back. With true
views the top's setup slack fell from +2.52 ns to +1.32 ns at sign-off, and flat timing passes.

Antenna at the lanes' inputs
----------------------------

Sign-off's antenna check failed on a top net into ``g_lane2.u_lane2/px_in_data[45]`` (ratio 228.6
against 200 on Metal3), after run 4's failure on ``scan_in[4]`` of lane 3. The lane's abstract
carries no antenna areas, so the router at the top cannot see the gates behind a lane pin. Each
data input of the lane now gets a diode beside its pin (79 diodes). Diodes on the top's own
inputs too were tried and dropped: they are not needed for the top's check and were the only
change in a run whose hold cells rose to 780.

Hold repair that pads met ends
------------------------------

At the top, the router's hold repair found 4 ends below a margin of -0.001 ns and still inserted
512 buffers, because it also pads ends that meet the margin narrowly. The tool layer now asks it
to pad only the ends that miss, and the margin became +0.03 ns at both levels. The lane went from
885 to 157 hold cells on this change alone.

The top's clock detour
----------------------

The next top run needed 1,293 hold cells (8.4% of its area), nearly all on ``m_axis_tdata`` and the
split registers. The cause was the tree's wiring. The lanes block Metal2 to Metal5, and the top's
clocks were held to those layers, so on global routes the trunks detoured through the channels.
The mean clock arrival that the port budgets count from moved from 1.354 ns at placement to
1.750 ns on global routes, and the tree had been balanced on the first figure. With the clocks
allowed up to TopMetal1, the same placement read 1.390 ns on global routes and every end met hold.

Output hold against the lanes' outputs
--------------------------------------

The block's outputs have a minimum delay of 0, so the output merge registers must lag the mean
clock arrival by the derates' spread over about 2 ns of top latency. The same registers capture the
lanes' outputs, which need them early. With the lanes' outputs lagging 0.2 ns inside the lane,
hold repair spent 381 buffers on ``m_axis_tdata`` when the merge lagged 0.23 ns, and 390 buffers
on ``u_merge.pixels`` when it lagged 0.5 ns. The lane's output registers now lag 0.4 ns. That costs
the lane about 200 hold buffers (0.3% of its area) and leaves the top with 113.

Limits at the slow corner
-------------------------

The interrupted whole sign-off of the lane failed electrical on one net: ``rebuffer2112/Y`` with
311.5 fF against 300 fF at the slow corner. Sign-off takes the extracted capacitance 1.12 times over
there, and the flow had repaired to the limit itself. Repair now keeps 15% of each slew and
capacitance limit in hand. One top run then failed sign-off's port buffer item on
``s_axis_tlast`` and ``s_axis_tuser``, whose buffers setup repair had removed. The port buffers
are now kept through every repair.

The top's clock ports drove long wires unbuffered, with edges of 0.44 ns (``clk_pix``) and
0.89 ns (``clk_ring``) at the slow corner. The flow now buffers long clock wires at the top, and the
worst edge in either tree is 0.25 ns on run 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane hold cells
     - Top hold cells
     - Top setup (flow)
   * - Run 4
     - 885 (1.36%)
     - 166 (0.92%)
     - +2.56 ns
   * - Views with wires
     - 885
     - 210
     - +0.88 ns
   * - Diodes at the lane's inputs
     - 509
     - 588 (3.06%)
     - +0.62 ns
   * - Pad only missed ends, margin +0.03 ns
     - 157
     - 1,293 (8.36%)
     - +1.97 ns
   * - Clocks up to TopMetal1
     - 157
     - 518 (2.84%)
     - +2.01 ns
   * - Top's outputs asked to lag 0.25 ns
     - 157
     - 302 (1.66%)
     - +1.66 ns
   * - Clock wires buffered, outputs asked 0.15 ns
     - 157
     - 349 (1.88%)
     - +2.08 ns
   * - 15% margins on slew and capacitance
     - 73
     - 594 (3.17%)
     - +2.25 ns
   * - Lane's outputs lag 0.4 ns
     - 279
     - 280 (1.56%)
     - +1.89 ns
   * - Port buffers kept (run 5)
     - 249 (0.39%)
     - 113 (0.61%)
     - +2.20 ns
   * - Macro halos of 2.4 um (run 6)
     - 159 (0.25%)
     - 85 (0.46%)
     - +2.24 ns

Supply short in the lane's abstract
-----------------------------------

A CI run of the flow on this layout failed sign-off's routing check at the top, and the first
whole run of the top failed LVS, both on one fault:

.. code-block:: text

   fail shorts: 1 shorts: VDD to VSS on Metal1 at 17.435 808.920 um
   fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (215.76, 1169.91)] with VSS [ANTENNA_1/VSS (215.76, 1169.91)]

The lane's abstract ended a VSS rail at 17.28 to 17.435 um in the top, and right beside it held a
VDD shape of 0.155 to 0.8 um by 4.2 um. That shape was a cell's Metal1 at the lane's west edge,
which the abstract lists as an obstruction. The flow joins an obstruction that touches a pin to
that pin, so that the top keeps its spacing to the lane's wires, and this one touched the ends of
a VDD and a VSS rail at once. The port diodes put cells at the very edge of the lane for the
first time. Supply pins now take no obstruction, and no VDD shape of the abstract touches a VSS
shape (two did before).

N-well spacing at the memories (run 6)
--------------------------------------

The whole sign-off of the run-5 lane passed every check but DRC:

.. code-block:: text

   fail rule/NW.b1: 108 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
     at (638.40, 964.70) in lut_lane, (1031.48, 578.34) in lut_lane, (638.40, 191.98) in lut_lane and 105 more

The markers lie along the row under the north memories (cell n-well at 964.29 um, the memories'
at 965.115 um), along the row over the south memories, and beside the pair macro at every other
row (1.2 and 1.52 um). The halos of 1.44 um were too narrow for the wells. Halos of 2.4 um cut the
row next to each memory row and keep at least 2.16 um beside the pair macro. The lane lost 6,800
um2 of its core to the wider halos, and its utilization stays 81.6%.

Congestion
----------

With 0.3 of Metal2 and Metal3 and 0.15 of the layers above held back, the top's global route ended
238 gcell edges over the reduced capacity, where the west strip meets the horizontal channel. The
input registers sit in the 17 um strip beside their pins, and the wires to the east lanes leave it
there. With 0.1 on Metal2 and Metal3 and nothing held back above, 8 edges stay over by one track
each, all on tracks that are free, and the detailed router leaves no violation. The lane's global
route has one edge over by one track.

``scripts/report_channels.tcl`` counts the nets that cross each side of the channel junction on
the routed top (DR-10):

.. code-block:: text

   channels: junction 1294.08 to 1331.04 um across, 1164.24 to 1201.20 um up
   channels: west cut, 106 nets (Metal3 51 of 88 tracks, Metal4 2 of 77 tracks, Metal5 55 of 88 tracks)
   channels: east cut, 78 nets (Metal2 1 of 77 tracks, Metal3 37 of 88 tracks, Metal4 2 of 77 tracks, Metal5 41 of 88 tracks)
   channels: south cut, 47 nets (Metal2 2 of 77 tracks, Metal4 44 of 77 tracks, TopMetal1 1 of 16 tracks)
   channels: north cut, 48 nets (Metal2 3 of 77 tracks, Metal4 43 of 77 tracks, TopMetal1 2 of 16 tracks)

Run 6 at sign-off
-----------------

Sign-off's slack, electrical, routing, grid and macro checks pass at both levels in the CI run of
the flow on run 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner
     - +1.046 ns
     - +2.419 ns
   * - Hold, worst corner
     - +0.028 ns
     - +0.022 ns

The flat timing of the top with the lanes' routed netlists and parasitics (``make flat-timing`` on
run 6) gives setup +0.865 ns and hold +0.031 ns between registers, and both routed netlists are
proved equal to the RTL (``make equivalence`` in the same CI run).

Whole sign-off of run 6
-----------------------

The lane's whole run passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5771 s
   PASS  lvs          11 of 11 items passed, 4800 s
   PASS  ir           2 of 2 items passed, 4610 s
   PASS  mutants      2 of 2 items passed, 5217 s
   figures: ... power_mw=7.1546 period_ns=9.259 setup_slack_ns=1.0456 hold_slack_ns=0.028063 ...
   SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's whole run went beside the lane's and ended with 25 checks passed:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 4539 s
           error drop/VSS: power.sources: ['TopMetal1', 445.1, 203.7] lies on no wire of VSS
   ERROR lvs          10 of 11 items passed, 4606 s
           error inside/lut_lane: nothing shows that this macro is clean: ...
   ERROR drc          2 of 3 items passed, 8142 s
           error run: klayout exited with -9: no output; see build/signoff/top.full/drc/extra4.log
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL top (not signed off): 25 passed; failed: ir, drc, lvs, levels, record

The feed points in the configuration came from an earlier grid and were printed again. LVS and the
levels check need the lane's own run to have passed first. Run again after the lane's run on the
same layout, the three pass:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2682 s
   PASS  lvs          10 of 10 items passed, 2720 s
           note: black boxes, not checked inside: lut_lane (passed in build/signoff/lane.full/report.json)
   PASS  levels       1 of 1 items passed, 0 s

The top's IR drop is 0.30% on VDD and 0.19% on VSS against 1.0%, and the electromigration check
passes on both levels' currents. The top's DRC was killed for lack of memory while two extra decks
ran side by side (one held 41 GB of 48 GB), so it has no result yet. It must run with nothing else
on the machine. The top has no row in ``runs/signoff.csv`` yet.

Not checked
-----------

The hold margin of the top stays close to sign-off's figure (+0.022 ns), since the router's
extraction reads the fast corner about 0.01 ns better than sign-off's. The order of the changes
above decided which figures were seen, and a step's figure can move by some tens of hold cells
when an earlier stage changes.
