Top closure: scan order, the lanes' west edges and the top's utilization
=========================================================================

Runs 10 to 12 and 14 rebuild both levels from the RTL with three changes to the flow and one to the ring node, which drops a burst that runs through the end of its reset (see *Lukmanier-LUT interface*, section Control ring). Run 12 is the layout that the repository builds. Figures are from the flow's own timing and checks, and for run 12 also from sign-off, whose whole run passed at both levels.

Scan order
----------

The tree clocks the port registers apart from the other flip-flops: the input registers 0.3 ns (lane) and 0.6 ns (top) early, and the output registers 0.4 ns (lane) and 0.15 ns (top) late. A scan hop from an early flip-flop to a later one then needs hold padding, which took 22 buffers on one hop in run 7. The stitch ordered each chain by location alone. The floorplan check now walks every chain and counts the hops that run from an earlier to a later clock edge. On the layouts of runs 6 and 9 it fails::

    check: FAIL chain scan_in[2]: 16 hops against the order late normal early, first config_data\[15\]$_DFF_P_ to u_config.u_shadow...
    check: FAIL chain scan_in[26]: 50 hops against the order late normal early, first u_node.in_data\[1\]$_DFF_PP0_ to u_fifo.g_entry\[11\].value\[24\]$_DFF_P_

In all, 38 hops in four lane chains and 58 in two top chains. The stitch now keeps each chain in its stripe and location order, but puts the flip-flops clocked late first and those clocked early last. Run 10 and later pass the check on every chain (``late normal early``, 34 late and 66 early flip-flops in the lane, 156 and 238 in the top). The planted fault of ``make own-checks-faults`` reverses the expected order and must fail the check.

The lanes' west edges
---------------------

Run 9's router left 13 faults between cells and abstracts uncounted (DRT-9916), and its rule check of the routed database listed 24 Metal1 spacing faults, all between the top's supply rails at x = 17.28 um and the lanes' drawn Metal1 0.13 to 0.155 um inside their west edges::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_lane1
        bbox = (17.2800, 237.9200) - (17.4100, 238.3600) on Layer Metal1

The west strip's rows ran up to the lanes. They now stop one site (0.48 um) short of the lanes' edges, which is over the kit's Metal1 spacing of 0.18 um to anything the lane may draw at its edge, a change inside the lane included. At one site the cells' n-wells still meet, since each reaches 0.24 um beyond its cell, and the p-select layers stay 0.34 um apart against their rule of 0.31 um. The strip's rows are then 16.8 um long, which holds sg13g2_sdfrbpq_1 but not the 17.28 um of sg13g2_sdfrbpq_2, so that cell is barred at the top. Repair had upsized 44 flip-flops to it in run 9. Run 10 first stopped in detailed placement on 13 such flip-flops. From run 11 on, the router counts no fault of any kind and its rule check of the routed top lists 0 violations.

Utilization of the top
----------------------

Run 9 reported 44.1% of the rows, with the east region sized for 64% of the east cells alone and the channel's 78,000 um2 of rows holding 8,500 um2 of repeaters. The top's utilization is now the routed standard-cell area (fill excluded) over its placeable area, that is, every row that takes cells: the east region, the west strip and the channel's rows. The floorplan sizes the east region so that the whole comes to 64% with the growth of the repair allowance, and the cell check holds the result between 62% and 66%.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel rows
     - Repair allowance
     - clk_pix latency at the tree (ns)
     - Hold cells
     - Routed cells (um2)
     - Placeable (um2)
     - Utilization
   * - 9
     - all 8, 78,100 um2
     - 0.35 (east cells only)
     - 1.40 to 3.95
     - 129
     - 165,776
     - 375,755
     - 44.1%
   * - 10
     - 2 open, 6 under a placement blockage
     - 0.23
     - 7.09 to 9.94
     - 2,303
     - 197,193
     - 259,750
     - 75.9%
   * - 11
     - 2, and 8 at the junction and the west strip
     - 0.23
     - 2.57 to 4.77
     - 72
     - 171,519
     - 259,750
     - 66.0%
   * - 12
     - as run 11
     - 0.27
     - 2.32 to 4.63
     - 122
     - 167,300
     - 268,742
     - 62.3%
   * - 14
     - as run 11
     - 0.25
     - 1.70 to 4.64
     - 1,348
     - 181,357
     - 264,888
     - 68.5%

In run 10 the channel kept its rows, whose rails join the straps of the west strip, the channel and the east strip, but six of its eight rows lay under a placement blockage. The clock tree builder took its trunk east along the channel's two open rows and padded every branch with chains of buffers, up to 81 levels, so that clk_pix reached the top's registers 7.1 to 9.9 ns after its port. Hold repair then took 2,303 cells (11.5% of the area). A trial with four rows open under the same blockage reached 1.8 to 4.4 ns. From run 11 on, the channel has rows only in its two middle rows, and in all eight within the west strip and at the junction of the channels, and no blockage. The tree is then as in run 9.

The routed area grew by 24% to 34% over the scan-flop area at the floorplan (135,129 um2), most of it in hold repair at the merge registers, which take the lanes' outputs. That repair follows how far the tree lets the lanes' clock pins lead the top's registers: 1.79 to 1.81 ns in run 11, 1.82 to 1.92 ns in run 12 and 2.08 to 2.20 ns in run 14, where it took 1,348 hold cells. The repository keeps the allowance of run 12 (0.27), which routes at 62.3% with 122 hold cells (0.68% of the area), within the 62% to 66% that the check allows but near its lower end. A change that moves the lanes' lead can move the hold cells again. No step of the flow holds that lead to a target, which stays open.

Run 12 against run 9
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - Lane: setup, hold at the flow's final timing (ns)
     - +0.865, +0.028 (run 6)
     - +0.806, +0.027
   * - Lane: hold cells
     - 159
     - 107
   * - Lane: utilization
     - 81.6%
     - 81.7%
   * - Top: setup, hold at the flow's final timing (ns)
     - +2.160, +0.004
     - +1.392, +0.017
   * - Top: hold cells
     - 129 (0.80%)
     - 122 (0.68%)
   * - Top: utilization of its placeable area
     - 44.1% of its rows
     - 62.3%
   * - Top: router faults uncounted, rule check of the routed top
     - 13, 24 Metal1 spacing
     - 0, 0
   * - Lane: sign-off setup, hold (ns)
     - +1.046, +0.028 (run 6)
     - +1.050, +0.031
   * - Top: sign-off setup, hold (ns)
     - +2.219, +0.016
     - +1.464, +0.039
   * - Flat timing of the top with its lanes: setup, hold (ns)
     - +0.865, +0.030
     - +0.806, +0.032
   * - Connected lane pins reached by the top's metal
     - 471 of 471
     - 471 of 471
   * - Scan hops against the clock order
     - 38 (lane), 58 (top)
     - 0, 0

The top's worst setup path is now the enable of the stream split's clock gate for lane 2, at +1.39 ns. The scan flush, the four-state reset check and the pin contact check pass on run 12, and the equivalence proof shows both routed netlists equal to the RTL.

Whole sign-off and what was not checked
---------------------------------------

The whole sign-off of run 12 passed at both levels: lane 29 checks (setup +1.050 ns, hold +0.031 ns, IR drop 0.08%, 7.29 mW), top 30 checks (setup +1.464 ns, hold +0.039 ns, IR drop 0.14%, 35.3 mW), DRC with the lanes as black boxes and without the deck's density rules. A clean checkout rebuilt both levels with DEF files identical to run 12. The clock-tree slew report shows 550 ps at the input of the clk_ring root buffer at the slow corner (306 ps in run 9), where the wire from the west clock port reaches the tree. The SDCs set no limit on clock-path slew, so this is reported only.

Sign-off read on run 12::

    figures: ... cell_area_um2=5.8611e+05 wire_length_um=1.7833e+06 power_mw=7.2869 period_ns=9.259 setup_slack_ns=1.0496 hold_slack_ns=0.030534 ...
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 6599 s
            note: black boxes, not checked inside: lut_lane (passed in .../signoff/lane.full/report.json)
            note: density was not checked
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
