Top DRC at the lanes' edges and the lanes' pins
===============================================

Runs 7 to 9 change only the top's floorplan and the lane's abstract. The lane's layout is unchanged, and its GDS is the same file as in run 6.

First complete DRC of the top
-----------------------------

In the whole run of run 6 the kit's deck had been killed for lack of memory. Run again at ``-j 6``, with the lane's whole run at ``-j 4`` and a CI run beside it and 40 GB of swap added to the machine, the machine used at most 38 GB of its 48 GB and no swap at one-minute samples, and the top's DRC ended 94 minutes into the run. Every other check passed. The deck found 4,146 markers outside the lanes' own layout in nine rules::

   FAIL  drc          3 of 12 items passed, 5631 s
           fail rule/M1.b: 1602 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (17.21, 1681.20) ...
           fail rule/M1.c1: 12 of 'Min. Metal1 endcap enclosure of Cont ...' at (1103.76, 1164.24) ...
           fail rule/M1.e: 780 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um ...' at (2278.34, 1163.99) ...
           fail rule/M3.b: 2 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (17.96, 598.76), (17.93, 1766.78)
           fail rule/M5.e: 2 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 um ...' at (306.55, 1651.45), (1581.43, 1787.05)
           fail rule/NW.b1: 791 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1633.84, 1165.12) ...
           fail rule/NW.d: 135 of 'Min. NWell space to external N+Activ not inside ThickGateOx = 0.31' at (16.88, 1997.03) ...
           fail rule/pSD.c: 792 of 'Min. pSD enclosure of P+Activ in NWell = 0.18' at (2592.01, 1164.07) ...
           fail rule/pSD.g: 30 of 'Min. N+Activ or P+Activ area (um2) when forming abutted tie ...' at (17.08, 1770.01) ...

The markers fall into three groups.

- South lanes' north edge (y = 1164.24 um), 3,947 markers. The lanes' 512x32 macros lie against the lanes' north and south edges. The top's first channel row started exactly at the south lanes' edge, so its Metal1 rail reached 0.22 um into the lane and stood 0.065 um from a macro's Metal1, and its n-well came within 1.8 um of the macro's.
- West edge of the north-west lane (x = 17.28 um), 195 markers. The north lanes stood at y = 1201.2 um, which is 0.78 of a row off the top's row grid, so the west strip's cells met the lane's edge cells with their rails and wells out of line. The south lanes, whose corners lie on the grid, showed no such marker.
- Four markers inside the lanes' outline where the top's wires meet the lane's. Two (M5.e) are the top's Metal5 wires 0.225 um from the end of a lane's 2 um Metal5 strap, where the rule asks 0.24 um over a run of 1.02 um. Two (M3.b) are notches of 0.13 um between the top's via on a lane input pin and the lane's own wire beside that pin.

The router had counted none of this. Its log reported 152 spacing faults between the top's rails and the lanes' abstracts as not counted, and the abstracts carry no well or diffusion layers.

Run 7: the lanes on the top's rows
----------------------------------

- Every lane corner lies on an even row of the top. The north lanes moved up to y = 1202.04 um, the horizontal channel widened from 36.96 to 37.8 um, and the die is unchanged (6.999 mm2).
- The channel's rows keep the lanes' macro halo of 2.4 um from the lanes' edges, which leaves eight rows in the horizontal channel instead of ten.
- The lane's abstract grows each obstruction of Metal2 to Metal5 that is 0.39 um or wider by 0.03 um, the difference between the wide-metal and the minimum spacing.

The whole sign-off of run 7 (``signoff run signoff/top.toml --record``) failed only its DRC, on one marker::

   FAIL  drc          3 of 4 items passed, 6471 s
           fail rule/M3.d: 1 of 'Min. Metal3 area (um2) = 0.144' at (17.76, 447.72) in lut_top
   SIGNOFF FAIL top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The marker is the Metal3 pad (0.29 x 0.2 um) of a via that the top dropped from Metal2 onto input ``px_in_data[35]`` of ``u_lane1``, 0.22 um above the pin's metal. Nothing of the lane's lies under the pad, so the input was open. The abstract had been written with a bloat factor of 1, which merged the pin's wire, a gap of 0.64 um and the via of another net into one obstruction, and the abstract's own step then joined that obstruction to the pin. A probe of the merged GDS found eleven connected lane pins that the top's metal did not reach: ``px_in_data[35]`` and ``px_in_eol`` of every lane, ``px_in_data[15]`` of ``u_lane3``, and ``px_out_data[7]`` and ``px_out_data[22]`` of ``u_lane2``. Sign-off's LVS and routing checks passed the same layout. Earlier layouts used the same abstract step and were not probed.

Run 8: an exact abstract
------------------------

The abstract is written from the lane's drawn shapes (bloat factor 0), and a shape joins a pin only if it touches the pin's shapes, directly or through other joined shapes, within 10 um of the pin. 200 shapes were joined to pins. The same probe on run 8's GDS finds every connected lane pin reached by the top's Metal3. The pins that it lists are the nine outputs that the top leaves open by design (``px_out_valid``, ``px_out_sof`` and ``px_out_eol`` of ``u_lane1`` to ``u_lane3``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
     - Run 8
     - Run 9
   * - Top DRC markers (sign-off)
     - 4,146
     - 1 (M3.d)
     - not run to the end
     - 0
   * - Connected lane pins without the top's metal (probe)
     - not probed
     - 11
     - 0
     - 0 (``make pin-contact``)
   * - Router's uncounted faults between cells and abstracts
     - 152
     - 41
     - 8
     - 13
   * - Setup slack (ns)
     - +2.419 (sign-off)
     - +1.664 (sign-off)
     - +2.413 (sign-off)
     - +2.219 (sign-off)
   * - Hold slack (ns)
     - +0.022 (sign-off)
     - +0.030 (sign-off)
     - +0.035 (sign-off)
     - +0.016 (sign-off)
   * - Hold cells
     - 85 (0.46%)
     - 234 (1.44%)
     - 101 (0.55%)
     - 129 (0.80%)
   * - Global-route edges over the reduced capacity
     - 8, by one track
     - 25, by one track
     - 5, by one track at most
     - 27, by one track
   * - Top standard-cell area (um2)
     - 167,255
     - 170,989
     - 168,730
     - 165,776

In run 7, 218 of the 234 hold cells were inserted after the tree on 48 endpoints. The worst was a scan hop from the early-clocked input register ``u_split.user[0]`` to the west column's copy ``u_broadcast.cfg_start[0]``, which took a chain of 22 buffers for a hold miss of 0.96 ns. The stitch orders the chains by location, and run 7's rows put these two flip-flops next to each other. Run 8 places them apart again, and run 9 has 129 hold cells (0.80%).

Run 8's sign-off
----------------

A run of the layout and timing checks on run 8 (``--only timing,routing,antenna,lvs,placement,macros,grid,equiv``) passed 14 checks, with setup +2.413 ns and hold +0.035 ns, but the routing check erred::

   ERROR routing      5 of 6 items passed, 3459 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out); see build/signoff/top.part/routing/tile37.log

The abstract of drawn shapes lists every shape of the lane, 460,000 rectangles before and many more after, and the rule check of a tile over the lanes reads them all. The CI run of the same commit failed on that time-out in its routing check too, so run 8 was reverted and the repository builds run 7 again. Run 8's DRC was started and stopped unfinished.

The open pins of run 7 stayed open until run 9.

Run 9: drawn shapes near the pins, merged shapes elsewhere
-----------------------------------------------------------

The lane's views stage writes both abstracts, and ``flow/abstract_lef.py`` combines them. Within 10 um of each of the lane's 120 signal pins, on Metal1 to Metal5, the merged obstructions are cut away and the drawn shapes, cut to the same windows, take their place; drawn shapes that touch a pin on its layer, one after another inside the windows, join the pin. TopMetal1 copies of the supply straps are dropped and wide obstructions grown by 0.03 um as before. The abstract holds 478,731 rectangles (run 7: 460,456; run 8: 1,675,126): 5,848 merged obstructions were cut, 23,390 drawn shapes lie in the windows and 464 joined the pins.

- ``make pin-contact`` on run 9: 480 lane pins checked, 0 connected pins without the top's metal, and the nine unloaded outputs open in the netlist. The check now reads only the shapes near each pin (3 s, against 18 minutes), takes the top's metal off one connected pin and fails unless it then finds that pin open, and runs in CI. On an earlier top layout built with the merged abstract it fails with 14 open pins.
- Sign-off's routing check of the tile over the lanes (tile 37) took 23 minutes, against 21 in run 7 and more than 30 in run 8. The top's configuration sets ``patience = 2``, which doubles every tool's time-out, since 23 of 30 minutes leaves little room on a busier machine.
- The router counts no violation and leaves 13 faults between cells and abstracts uncounted (DRT-9916). A rule check of the routed database lists 24 Metal1 spacing faults, all on the west edge of ``u_lane0`` and ``u_lane1`` (x = 17.28 to 17.43 um) between the top's supply and the lanes' drawn Metal1 near their pins, which carry no net in the abstract. The kit's deck, which reads the lanes' real layout, finds none of them.
- The kit's antenna deck, made stricter so that a diode counts only on its own net and a driver reached only through a higher metal does not count as a diode, was run once outside the flow on run 9's GDS (50 minutes): 0 markers in every rule. It is not part of the flow or CI.

The whole sign-off of run 9 (``signoff run signoff/top.toml --record``, started before ``patience`` was set) passed every check::

   PASS  lvs          10 of 10 items passed, 5753 s
   PASS  drc          3 of 3 items passed, 6301 s
           note: black boxes, not checked inside: lut_lane (passed in build/signoff/lane.full/report.json)
           note: density was not checked
   PASS  ir           2 of 2 items passed, 6311 s
   PASS  routing      6 of 6 items passed, 6722 s
   PASS  mutants      2 of 2 items passed, 6919 s
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack +2.219 ns (slow corner), hold slack +0.016 ns (fast corner, shift and func), IR drop 0.07% on VDD and 0.10% on VSS, 0 DRC markers, 0 opens and 0 shorts, 34.4 mW. ``runs/signoff.csv`` holds these figures. The lanes are black boxes to the top's DRC; the lane's own whole run passed its DRC.
