The lanes' west edges in the merged GDS
=======================================

Run 27 fills the site between the top's west strip and each lane's west edge, adds a check of the
kit's rules across every lane edge of the merged GDS, and signs both versions off again at every
level with one ``make signoff`` from an empty build folder.

What was wrong
--------------

The top of commit d937b6a broke the kit's rule pSD.b (p-select space or notch, 0.31 um) along the
west edges of both west lanes, and its whole sign-off (run 26) had passed. The west strip's rows
stop one site (0.48 um) short of the lanes, and that site was left bare. The kit's cells draw
p-select 0.07 um past their edges, and some further: sg13g2_buf_2 0.16 um, sg13g2_buf_8 0.24 um,
sg13g2_ebufn_2 and sg13g2_slgcp_1 0.30 um. Across the bare site the top's last fill cell and a lane
edge cell such as sg13g2_buf_8 stood 0.17 to 0.25 um apart in p-select. The top's settings had
assumed 0.07 um on both sides, which leaves 0.34 um.

Sign-off's DRC of the top did not see it. Once a lane's own whole run has passed, the top's DRC
and LVS take that lane as a black box and hold the top's shapes against the lane's metal only
("black boxes, not checked inside"). Rules between the top's cells and the lane's cells (select,
wells, diffusion) are then checked nowhere in sign-off. The lane's own run checks only the lane.
This stays open in ``signoff/pending`` as a 'tool:' row (``lane_edges``), and the check below stands
in for it.

The fill
--------

After routing, the route stage gives each of the 612 halo sites beside the two west lanes a row of
its own, a soft placement blockage and a locked ``sg13g2_fill_1`` (``fill_block_edges`` in the
flow's setup). The fill cell abuts the strip's row and the lane's row as the kit's cells are drawn
to abut, so p-select, n-wells and the Metal1 rails join as within any row. The rails of the strip
now meet the lanes' rails, which the lane's abstract gives as supply pins at its edges. Nothing is
placed or routed after the fill, the ECO's filler removal leaves locked cells alone, and the cell
check takes the blocked halo rows out of the placeable rows, so the top's utilization is unchanged.

The check across the lane edges
-------------------------------

``scripts/check_lane_edges.py`` cuts a band of 6 um either side of each edge of each lane (16
bands) out of the merged GDS of the top, runs the kit's main deck (``ihp-sg13g2.drc``) and its
extra rules (``sg13g2_maximal.drc``) on each band in a process of its own, and fails on any marker
whose box lies 2 um or more inside its band. Markers within 2 um of a band's cut are dropped, since
the cut breaks shapes there. ``make lane-edges`` and ``make lane-edges-eco`` run it on both tops,
and ``make lane-edges-fault`` takes the 612 edge fill cells out of a copy of the top and runs it on
the south-west lane's west band, where it must report pSD.b. All three run in ``make signoff`` and
in CI.

.. list-table::
   :header-rows: 1

   * - Layout
     - Bands
     - Result
   * - Top of commit d937b6a, built again from that commit
     - 16
     - FAIL, pSD.b at 64 places (118 markers, the extra rules report most places twice): 19 along the
       south-west lane's west edge and 45 along the north-west lane's, among them (16.995, 367.760),
       (16.995, 1887.320) and (17.085, 1764.160); no other rule. 32 deck runs in 1,268 s on 3 cores
   * - Top of run 27 (commit 7ea3d58), ``make lane-edges`` in ``make signoff``
     - 16
     - PASS, 21,365 markers, all within 2 um of a band's cut; 32 deck runs in 1,012 s on 4 cores
   * - Top after the ECO, run 27, ``make lane-edges-eco``
     - 16
     - PASS, 21,860 markers, all within 2 um of a band's cut; 32 deck runs in 1,096 s on 4 cores
   * - Top of run 27 without the edge fill, ``make lane-edges-fault``
     - 1 (south-west lane, west)
     - FAIL, 38 markers, all pSD.b; no other rule. The check of commit 7ea3d58 counted markers
   * - The same in CI on commit bcd9cfd, whose top GDS is byte for byte that of run 27
     - 1 (south-west lane, west)
     - FAIL, pSD.b at 19 places, among them (16.995, 367.760); no other rule. 2 deck runs in 384 s on
       14 cores. The top itself passed there: 21,365 markers, all within 2 um of a band's cut, 32
       deck runs in 476 s on 14 cores

The top's DEF of commit 7ea3d58 differs from that of d937b6a only by the 612 halo rows, their soft
blockages and the 612 fill cells, and its netlist only by the fill cells, so the top's placement,
routing and timing are those of run 26. The lane's GDS is byte for byte the same.

Sign-off of run 27
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_ECO_RECORD=--record`` from an empty build folder at
commit 7ea3d58 took 283 minutes. Each level's last line, and the DRC and LVS lines of the tops
(build folder shortened to ``build/``):

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS top_eco: 31 passed; not applicable: rebuilt, faults, record

   top:
   PASS  lvs          10 of 10 items passed, 7344 s
           note: black boxes, not checked inside: lut_lane (passed in build/signoff/lane.full/report.json)
   PASS  drc          3 of 3 items passed, 7853 s
           note: black boxes, not checked inside: lut_lane (passed in build/signoff/lane.full/report.json)
           note: density was not checked

Every figure that the runs recorded equals that of runs 25 and 26: setup +1.050, +0.596, +1.974 and
+1.839 ns and hold +0.031, +0.031, +0.030 and +0.032 ns for lane, lane after the ECO, top and top
after the ECO; static IR drop 0.078%, 0.083%, 0.161% and 0.171%; power 7.29, 7.51, 35.26 and
36.35 mW. The own checks gave the same hold cells (107, 125, 71 and 83), utilization (81.7% of the
lane, open; 63.4% and 63.7% of the tops' placeable rows) and flat timing (setup +0.633 and
+0.476 ns, hold +0.009 and +0.030 ns between registers of the top and the top after the ECO) as
run 26. The black-box note is why the lane-edge check above stands beside the tops' DRC.

