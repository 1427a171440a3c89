Lane views, port diodes and the top's hold
==========================================

This record covers run 5: both levels rebuilt with lane timing views that carry the lane's own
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
worst edge in either tree is 0.32 ns.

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

Run 5 at sign-off
-----------------

Sign-off's slack, electrical, antenna and clock checks pass at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner
     - +1.295 ns
     - +2.120 ns
   * - Hold, fast corner
     - +0.023 ns
     - +0.022 ns
   * - Hold, slow corner
     - +0.203 ns
     - +0.222 ns
   * - Register clock edges, typical
     - 60 ps
     - 60 ps

The flat timing of the top with the lanes' routed netlists and parasitics gives setup +0.938 ns
and hold +0.032 ns between registers, and both routed netlists are proved equal to the RTL.

Not checked
-----------

The hold margin of the top stays close to sign-off's figure (+0.022 ns), since the router's
extraction reads the fast corner about 0.01 ns better than sign-off's. The order of the changes
above decided which figures were seen, and a step's figure can move by some tens of hold cells
when an earlier stage changes.
