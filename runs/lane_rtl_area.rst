RTL attempt at the lane's utilization
=====================================

Run 13 is the lane built from the RTL of *Area reduction of the lane*, through routing and views, at full size on the frozen outline. It was built beside the repository's RTL and not adopted. It makes every candidate of that proposal but C1b: the points registered in bank order with reflected fractions in place of corner steering (C1a), a write queue of six 43-bit entries (C2 with R3-1 and R3-4), the cell index by reciprocal (C3), gains and coefficients stored reduced (C4), the slope selected at L8 (C5), limited exponent sums and the 25-bit high curve product (C6), clock gates shared by the three channels (C7) and a full fraction as a select (C8). The latency stays at 23 cycles, and the run of the whole flow took under four minutes.

Result
------

The lane routes at 78.1% against 81.6% for run 6, with better setup and hold slack and no router violations. It is still 101,100 um2 of standard cells above the specification's 64%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 6
     - Run 13
     - Change
   * - Synthesized standard-cell area (um2)
     - 490,536
     - 458,831
     - -31,705 (-6.5%)
   * - Routed standard-cell area (um2)
     - 585,921
     - 560,354
     - -25,567 (-4.4%)
   * - Utilization of the core less macros and halos (717,601 um2)
     - 81.6%
     - 78.1%
     - -3.5 points
   * - Standard cells
     - 41,110
     - 38,370
     - -2,740
   * - Flip-flops
     - 3,626
     - 3,459
     - -167
   * - Clock tree buffers
     - 719 (12,857 um2)
     - 862 (19,225 um2)
     - +6,368 um2
   * - Hold cells
     - 159 (1,464 um2, 0.25%)
     - 171 (1,562 um2, 0.28%)
     - +12
   * - Setup slack, sign-off (ns)
     - +1.046
     - +1.155
     -
   * - Hold slack, sign-off (ns)
     - +0.028
     - +0.048
     -
   * - Router DRC violations
     - 0
     - 0
     -
   * - Wire length (um)
     - 1,766,347
     - 1,594,939
     - -9.7%

Run 6's figures come from its routed lane and sign-off record, measured again with the same cell check. Run 13's come from ``make lane-views``, the cell check of ``scripts/check_cells.tcl`` on ``build/lane``, sign-off's slack and electrical checks (both passed, 36 and 19 items) and the router's logs::

    cells: 38370 standard cells, 560354 um2
    cells: ok   hold cells 171, 1562 um2, 0.28% of standard-cell area (limit 2%)
    cells: open utilization 78.1% of 717601 um2 (limit 64%), listed in signoff/pending as lane_utilization
    figures: period_ns=9.259 setup_slack_ns=1.1547 hold_slack_ns=0.047791
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1594939 um.

Global routing ended with 5 gcell edges over the adjusted capacity by 6 tracks in all, each with free tracks, against 2 edges by 2 tracks in run 6. The routed netlist is proved equal to the RTL by the equivalence tool (``make equivalence-lane``, 9 minutes).

Where the saving went
---------------------

Outside the clock tree the routed cells shrank by 31,935 um2, about as much as the synthesis, while the proposal had counted on 40,670 um2 with the growth of run 6. *Area reduction of the lane*, section What was made, compares each change with its estimate. The clock tree grew by 6,368 um2: 143 more buffers, most of them in the levels above the leaf buffers (294 against 135). The tree is not stable between close netlists, so two trials were routed beside run 13:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Routed area (um2)
     - Clock tree (um2)
     - Setup slack, flow (ns)
   * - Run 13
     - 560,354
     - 19,225
     - +0.958
   * - Run 13 without C5
     - 556,968
     - 14,301
     - +0.958
   * - Run 13 with one gate per channel in place of C7
     - 554,403
     - 14,985
     - +0.585

The trial without C5 had +1.103 ns of setup and +0.019 ns of hold slack at sign-off. C5 saves 2,249 um2 in synthesis and C7 removes 30 gates, so the RTL keeps both. The trials' netlists were not kept.

C1b was not tried. In run 13 the slack into the points register (L14) is 7.112 ns and out of it 0.984 ns, which puts the merged path at about +0.04 ns, well below the margin of 1.0 ns.

Function checks
---------------

The model's self-test passes 33 checks. The lane testbench's four runs pass with the queue at six entries. Sign-off's function checks of both levels (``--out build/signoff/lane.function`` and ``top.function``) pass lock, design and 14 of 15 bench runs, and fail ``reset_ring`` (below). Sign-off requires every run to pass before it measures coverage or draws mutants, so both checks stopped with an error and the committed configuration gives no figures for them.

To get the figures, both levels were run once more with ``reset_ring`` taken out of the design files' runs for that run alone. The edit was undone and is not committed (``build/signoff/top.function_no_reset_ring``, and for the lane ``lane.function_no_reset_ring2`` before the bench change below and ``lane.function_no_reset_ring3`` after it). These figures therefore lack whatever only ``reset_ring`` reaches:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top
     - Lane
   * - Lines covered
     - 100% (467 of 467)
     - 100% (266 of 266)
   * - Branches covered
     - 97.2% (211 of 217)
     - 100% (136 of 136)
   * - Mutants caught, all
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%), one more proved equivalent
   * - Mutants caught, control
     - 17 of 20 (85%)
     - 20 of 20 (100%)

In the lane, survivors 0 (entry 5 of the queue loading at the wrong time) and 108 (a write pushed in the cycle that the head leaves with one write behind it lost) in the first lane run were answered with two new parts of the lane bench's ``queue`` run. Both mutants fail it on a hand-mutated copy, and the second lane run caught both. Survivor 28 takes the limited exponent sum of -1 as -2, and survivor 19 a commit hold of 22 cycles. Neither can change an output, and *Top-level testbench*, section Not checked, lists both.

At the top, survivor 22 inverts one of the low eight bits of the code added in the reciprocal product of ``lut_index``. It cannot change the index, which the model's self-test now shows for every code, and *Top-level testbench*, section Not checked, lists it. Survivors 94 and 106 are the lane receiver mutants that only the lane bench reaches, as before. Survivor 90 inverts the ring node's previous valid, which decides when words are taken after a reset. It was not analysed further.

What failed or was not checked
------------------------------

- The top-level testbench's ``reset_ring`` run failed with four errors in the attempt's build, on its RTL and on the commit before it alike. That build held the ring node's gap rule after a reset but not the testbench's runs written for it, whose ``reset_ring`` sends the gap. With the repository's RTL and testbench, ``reset_ring`` passes (the whole sign-off of lane run 12 passed its 15 bench runs).
- The reflection proof over all fractions at once decided the blue step only, and the green step and the red step's split form got no answer within 30 minutes each, so that proof failed. A second proof then showed both of them one fraction at a time, for all 257 fractions. The red step's expressions in the proof repeat those of ``lut_interpolate``, and the whole interpolator with steering is not proved against the new one.
- Run 13 was not taken through the whole sign-off (DRC, LVS, antenna, power, IR drop), and the top was not rebuilt with its views.

Decision
--------

Run 13 was not adopted. It takes the lane from 81.6% to 78.1%, the best of the three attempts, and still leaves 64% out of reach. Taking it needs the interface change of a six-entry queue, coverage and mutant figures on the testbench that holds the ring node's runs, and the whole sign-off of both levels again. Its RTL is not in the repository.
