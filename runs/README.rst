Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner with 5% OCV and the specification's uncertainty, from the flow's own timing at placement and from sign-off's timing once routed. Hold is the worst hold slack over the slow and fast corners. Area is the placed or routed standard-cell area. A run that decided something has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Std-cell area (um2)
     - Record
   * - 1
     - lane
     - placement
     - +0.548
     - 0
     - -0.535 (no tree)
     - not run
     - not run
     - 573,000 (82.0% of rows)
     - `First placement <first_placement.rst>`_
   * - 1
     - top
     - placement
     - -0.020
     - -0.081
     - +0.196 (no tree)
     - not run
     - not run
     - 163,200
     - `First placement <first_placement.rst>`_
   * - 2
     - lane
     - routed, GDS
     - +1.156
     - 0
     - +0.079
     - 0
     - 0
     - 596,161
     - `First route <first_route.rst>`_
   * - 2
     - top
     - routed, GDS
     - +2.342
     - 0
     - -0.090 (8 ends)
     - 0
     - 0
     - 169,779
     - `First route <first_route.rst>`_
   * - 3
     - top
     - routed, GDS
     - +1.81 (flow)
     - 0
     - 0.000 (flow)
     - 0
     - 0
     - 180,800
     - `First route <first_route.rst>`_
   * - 4
     - lane
     - routed, GDS
     - +1.173
     - 0
     - +0.078
     - 0
     - 0
     - 596,508
     - `Top hold and whole sign-off <top_hold.rst>`_
   * - 4
     - top
     - routed, GDS
     - +2.519
     - 0
     - -0.017 (5 ends)
     - 0
     - 0
     - 168,812
     - `Top hold and whole sign-off <top_hold.rst>`_
   * - 5
     - lane
     - routed, GDS
     - +1.295
     - 0
     - +0.023
     - 1 gcell edge over the reduced capacity by one track
     - 0
     - 591,378
     - `Lane views, port diodes and the top's hold <views_and_hold.rst>`_
   * - 5
     - top
     - routed, GDS
     - +2.120
     - 0
     - +0.022
     - 8 gcell edges over the reduced capacity by one track
     - 0
     - 167,930
     - `Lane views, port diodes and the top's hold <views_and_hold.rst>`_
   * - 6
     - lane
     - routed, GDS
     - +1.046
     - 0
     - +0.028
     - 1 gcell edge over the reduced capacity by one track
     - 0
     - 585,921
     - `Lane views, port diodes and the top's hold <views_and_hold.rst>`_
   * - 6
     - top
     - routed, GDS
     - +2.419
     - 0
     - +0.022
     - 8 gcell edges over the reduced capacity by one track
     - 0
     - 167,255
     - `Lane views, port diodes and the top's hold <views_and_hold.rst>`_
   * - 7
     - top
     - routed, GDS
     - +1.664
     - 0
     - +0.030
     - 25 gcell edges over the reduced capacity by one track
     - 0
     - 170,989
     - `Top DRC at the lanes' edges and the lanes' pins <top_drc.rst>`_
   * - 8
     - top
     - routed, GDS (reverted)
     - +2.413
     - 0
     - +0.035
     - 5 gcell edges over the reduced capacity by one track at most
     - 0
     - 168,730
     - `Top DRC at the lanes' edges and the lanes' pins <top_drc.rst>`_
   * - 9
     - top
     - routed, GDS, whole sign-off passed
     - +2.219
     - 0
     - +0.016
     - 27 gcell edges over the reduced capacity by one track
     - 0
     - 165,776
     - `Top DRC at the lanes' edges and the lanes' pins <top_drc.rst>`_
   * - 10
     - lane
     - routed, GDS
     - +0.806
     - 0
     - +0.027
     - 1 gcell edge over by one track
     - 0
     - 586,111
     - `Top closure <top_closure.rst>`_
   * - 10
     - top
     - routed, GDS
     - not measured
     - not read
     - 2,303 hold cells
     - not read
     - 0
     - 197,193
     - `Top closure <top_closure.rst>`_
   * - 11
     - top
     - routed, GDS
     - +2.321
     - 0
     - +0.025
     - not read
     - 0
     - 171,519
     - `Top closure <top_closure.rst>`_
   * - 12
     - top
     - routed, GDS, whole sign-off passed
     - +1.464
     - 0
     - +0.039
     - 8 gcells over by one track
     - 0
     - 167,300
     - `Top closure <top_closure.rst>`_
   * - 13
     - lane
     - routed, views (RTL attempt, not adopted)
     - +1.155
     - 0
     - +0.048
     - 5 gcell edges over the adjusted capacity, by 6 tracks in all
     - 0
     - 560,354 (78.1%)
     - `RTL attempt at the lane's utilization <lane_rtl_area.rst>`_
   * - 14
     - top
     - routed, GDS
     - +2.111
     - 0
     - +0.002 (1,348 hold cells)
     - not read
     - 0
     - 181,357
     - `Top closure <top_closure.rst>`_
   * - 15
     - lane
     - routed, GDS (floorplan attempt)
     - +0.905
     - 0
     - +0.034
     - not read
     - 0
     - 588,903
     - `Lane utilization, floorplan attempt <lane_floorplan.rst>`_
   * - 15
     - top
     - routed, GDS (floorplan attempt)
     - +2.123
     - 0
     - +0.013 (844 hold cells)
     - not read
     - 132 outside the die
     - 176,222
     - `Lane utilization, floorplan attempt <lane_floorplan.rst>`_
   * - 16
     - lane
     - routed, GDS (implementation attempt, not adopted)
     - +0.631
     - 0
     - +0.042
     - 6 gcell edges over the reduced capacity, by 7 tracks in all
     - 0
     - 578,380 (80.6%)
     - `Lane area and the implementation attempt <lane_area.rst>`_
   * - 17
     - lane
     - ECO of run 6 on the derived kit
     - +0.722
     - 0
     - +0.017
     - none reported by the incremental route
     - 0
     - 585,970
     - `Late kit ECO <eco.rst>`_
   * - 17
     - top
     - ECO of run 9 on the derived kit
     - +2.043
     - 0
     - +0.002
     - none reported by the incremental route
     - 0
     - 165,800
     - `Late kit ECO <eco.rst>`_
   * - 18
     - lane
     - ECO of run 6, hold margin 0.06 ns
     - +0.722
     - 0
     - +0.022
     - none reported by the incremental route
     - 0
     - 586,151
     - `Late kit ECO <eco.rst>`_
   * - 18
     - top
     - ECO of run 9, hold margin 0.06 ns
     - +2.043
     - 0
     - +0.039
     - none reported by the incremental route
     - 0
     - 166,009
     - `Late kit ECO <eco.rst>`_
   * - 19
     - lane
     - ECO of run 6, cuts as sign-off extracts them
     - +0.722
     - 0
     - +0.027
     - none reported by the incremental route
     - 0
     - 586,008
     - `Late kit ECO <eco.rst>`_
   * - 19
     - top
     - ECO of run 9, cuts as sign-off extracts them
     - +2.048
     - 0
     - +0.036
     - none reported by the incremental route
     - 0 (router), 178 (sign-off, on the lane's new abstract)
     - 165,929
     - `Late kit ECO <eco.rst>`_
   * - 20
     - top
     - ECO of run 9, the lane's new abstract held
     - +2.038
     - 0
     - +0.036
     - none reported by the incremental route
     - 0
     - 165,940
     - `Late kit ECO <eco.rst>`_
   * - 21
     - lane
     - ECO of run 12 on the derived kit
     - +0.596
     - 0
     - +0.031
     - none reported by the incremental route
     - 0
     - 586,332
     - `Late kit ECO <eco.rst>`_
   * - 21
     - top
     - ECO of run 12 on the derived kit
     - +1.307
     - 0
     - +0.033
     - none reported by the incremental route
     - 0
     - 167,783
     - `Late kit ECO <eco.rst>`_
   * - 22
     - lane
     - clean rebuild of run 12, whole sign-off
     - +1.050
     - 0
     - +0.031
     - none
     - 0
     - 586,111
     - `Release 1.0 <release.rst>`_
   * - 22
     - top
     - clean rebuild of run 12, whole sign-off
     - +1.464
     - 0
     - +0.039
     - none
     - 0
     - 167,300
     - `Release 1.0 <release.rst>`_
   * - 22
     - lane
     - clean rebuild of the ECO of run 21, whole sign-off
     - +0.596
     - 0
     - +0.031
     - none reported by the incremental route
     - 0
     - 586,332
     - `Release 1.0 <release.rst>`_
   * - 22
     - top
     - clean rebuild of the ECO of run 21, whole sign-off
     - +1.307
     - 0
     - +0.033
     - none reported by the incremental route
     - 0
     - 167,783
     - `Release 1.0 <release.rst>`_
   * - 23
     - lane
     - clean rebuild of run 12, whole sign-off with the release bars
     - +1.050
     - 0
     - +0.031
     - none
     - 0
     - 586,111
     - `Release 1.0 <release.rst>`_
   * - 23
     - top
     - clean rebuild of run 12, whole sign-off with the release bars
     - +1.464
     - 0
     - +0.039
     - none
     - 0
     - 167,300
     - `Release 1.0 <release.rst>`_
   * - 23
     - lane
     - clean rebuild of the ECO of run 21, whole sign-off with the release bars
     - +0.596
     - 0
     - +0.031
     - none reported by the incremental route
     - 0
     - 586,332
     - `Release 1.0 <release.rst>`_
   * - 23
     - top
     - clean rebuild of the ECO of run 21, whole sign-off with the release bars
     - +1.307
     - 0
     - +0.033
     - none reported by the incremental route
     - 0
     - 167,783
     - `Release 1.0 <release.rst>`_
   * - 24
     - top
     - routed, GDS, output registers on their clear pins (not adopted)
     - +2.350 (flow)
     - 0
     - +0.036 (flow), 478 hold cells
     - 0
     - not run
     - 172,881
     - `Resets at the ports <resets.rst>`_
   * - 25
     - lane
     - layout of run 12, final stage and views with sign-off's extraction, whole sign-off
     - +1.050
     - 0
     - +0.031
     - none
     - 0
     - 586,111
     - `Resets at the ports <resets.rst>`_
   * - 25
     - lane
     - ECO of the layout of run 12, whole sign-off
     - +0.596
     - 0
     - +0.031
     - none reported by the incremental route
     - 0
     - 586,332
     - `Resets at the ports <resets.rst>`_
   * - 25
     - top
     - routed, GDS, whole sign-off stopped after clock slew failed (169 ps)
     - passed, not kept
     - 0
     - passed, not kept
     - 0
     - 0
     - 169,220
     - `Resets at the ports <resets.rst>`_
   * - 25
     - top
     - ECO, whole sign-off stopped after clock slew (210 ps) and port skew failed
     - passed, not kept
     - 0
     - passed, not kept
     - none reported by the incremental route
     - 0
     - 169,850
     - `Resets at the ports <resets.rst>`_
   * - 26
     - top
     - leaf clusters bounded to 150 um, routed, GDS, whole sign-off
     - +1.974
     - 0
     - +0.030
     - 0
     - 0
     - 172,141
     - `Resets at the ports <resets.rst>`_
   * - 26
     - top
     - ECO of run 26, whole sign-off
     - +1.839
     - 0
     - +0.032
     - none reported by the incremental route
     - 0
     - 172,783
     - `Resets at the ports <resets.rst>`_
   * - 27
     - lane
     - layout of run 12, whole sign-off
     - +1.050
     - 0
     - +0.031
     - none
     - 0
     - 586,111
     - `The lanes' west edges in the merged GDS <lane_edges.rst>`_
   * - 27
     - lane
     - ECO of the layout of run 12, whole sign-off
     - +0.596
     - 0
     - +0.031
     - none reported by the incremental route
     - 0
     - 586,332
     - `The lanes' west edges in the merged GDS <lane_edges.rst>`_
   * - 27
     - top
     - layout of run 26 with a fill cell in the halo site at each west lane, GDS, whole sign-off
     - +1.974
     - 0
     - +0.030
     - 0
     - 0
     - 172,141
     - `The lanes' west edges in the merged GDS <lane_edges.rst>`_
   * - 27
     - top
     - ECO of run 27, whole sign-off
     - +1.839
     - 0
     - +0.032
     - none reported by the incremental route
     - 0
     - 172,783
     - `The lanes' west edges in the merged GDS <lane_edges.rst>`_
Run 3 is the top with the stream split's sideband registers taken raw. Its 1,398 hold cells (8.2% of the standard-cell area) fail the 2% limit. In run 4 the flow reads the SDC again after each wire estimate, and the top ends with 166 hold cells (0.92%). Run 8 was reverted because sign-off's routing check times out on its abstract. Run 9 keeps the lane's drawn shapes only near its pins and merged shapes elsewhere. Runs 10 to 14 change the scan order, the top's rows at the lanes' edges and in the channel, and the size of its region; the repository builds run 12, whose slack figures for the lane are from the flow and for the top from sign-off. Both levels of run 12 pass their whole sign-off (the lane's setup and hold there are +1.050 and +0.031 ns). Runs 13, 15 and 16 are the RTL, floorplan and implementation attempts at the lane's utilization; none was adopted. The hand-off views of the frozen layouts and of a development run of the ECO are recorded in `Hand-off views <handoff_views.rst>`_.

Runs 17 to 20 are the late kit ECO of the lane of run 6 and the top of run 9, on the derived kit, and run 21 the same ECO of run 12. Their slack comes from sign-off's timing checks alone, and the area counts the standard cells without fill. On the layouts that the repository builds, the ECO gives run 21.

Run 22 is the release run. It rebuilt both versions from a clean checkout with ``make signoff``, gave DEF files and netlists identical to runs 12 and 21, and ran the whole sign-off of all four levels. The tops' sign-offs passed in a second attempt in the same checkout, after the first ran out of memory beside the lanes' (see `Release 1.0 <release.rst>`_).

Run 23 is the release of 1.0. One uninterrupted ``make signoff SIGNOFF_RELEASE=--release`` from a clean checkout of commit 6f7456a rebuilt both versions with DEF files and netlists identical to runs 12, 21 and 22, ran the whole sign-off of all four levels with the release bars (each SIGNOFF PASS, each level's figures within 2% of the record), every own check with its planted faults, the proofs, flushes, flat timing and views, in 229 minutes (see `Release 1.0 <release.rst>`_).

Runs 24 to 26 lay the top out again for the reset changes of review cases R4-1 and R4-2, with the final stage, the lanes' views and flat timing on sign-off's extraction (R4-3). Run 24 kept the output registers on their clear pins and needed 478 hold cells. Run 25 is one ``make signoff`` at commit 30ec5e4: the lanes passed, and the tops failed the clock slew at the stream's input registers. Run 26 bounds the top's leaf clock clusters, and both tops passed (see `Resets at the ports <resets.rst>`_).

Run 27 is one uninterrupted ``make signoff SIGNOFF_RECORD=--record SIGNOFF_ECO_RECORD=--record`` from an empty build folder at commit 7ea3d58, in 283 minutes. The top of run 26 broke the kit's p-select spacing across the one-site gap between its west strip and the west lanes, which its sign-off does not check; run 27 fills that site and runs the kit's main deck and extra rules across every lane edge of the merged GDS (``make lane-edges``). All four levels say SIGNOFF PASS with the figures of runs 25 and 26, and every own check, planted fault, proof, flush and view passed (see `The lanes' west edges in the merged GDS <lane_edges.rst>`_).
