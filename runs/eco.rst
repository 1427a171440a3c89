Late kit ECO
============

This record covers runs 17 to 20, the ECO that takes the foundry's late kit update into the
signed-off layouts that were present then: the lane of run 6 and the top of run 9. The update bans
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_1``,
and it raises the wire capacitance of every routing layer by 10%. Neither frozen layout holds a
banned cell, so the ECO mostly repairs what the raised capacitance does, and the top is repaired on
the ECO lane's views. The repository builds the lane of run 19 and the top of run 20.

You run the whole ECO with ``make eco``. It derives the kit, checks it, runs the lane's ECO and its
views, then the top's ECO, and counts banned cells and changes at both levels. ``make eco-ci``
adds the planted faults, the replacement test and the timing of the frozen layouts on both kits,
and CI runs it. The make rules are in ``flow/eco.mk``. They start from ``build/lane/final.odb`` and
``build/top/final.odb`` and rebuild them first if the frozen flow is out of date. To run the ECO on
the layouts in ``build/`` as they are, clear ``ECO_LANE_FROZEN`` and ``ECO_TOP_FROZEN`` on the
command line. So run from nothing into folders of their own, ``make eco`` took 2 minutes 38 seconds
on four threads and wrote the same DEF files as run 19 (before the change of run 20).

Derived kit
-----------

``flow/derive_kit.py`` writes the updated kit to ``build/kit_eco/`` from the installed files each
time the build runs. Nothing of the kit is in the repository. The ECO stage, the lane's views and
both ECO sign-off configurations read the derived files, so the flow and sign-off read the same
ones.

.. list-table::
   :header-rows: 1

   * - Derived file
     - Derived from
     - Read by
     - Change
   * - ``sg13g2_tech.lef``
     - the platform's technology LEF
     - the ECO stage, sign-off (``[platform]``)
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal1 to TopMetal2 times 1.10
   * - ``setRC.tcl``
     - the platform's layer RC script
     - the ECO stage's estimates
     - ``-capacitance`` of ``set_layer_rc`` (Metal1 to Metal5) and of both ``set_wire_rc`` lines
       times 1.10, resistance unchanged
   * - ``IHP_rcx_patterns.rules``
     - the platform's extraction rules, which equal the kit's
     - the ECO stage, the lane's views, sign-off (``rcx`` of each ``[[corner]]``)
     - coupling and fringe columns of every ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVER n UNDER m``
       table of metals 1 to 7 times 1.10; distances, resistance and the ``RESOVER`` tables unchanged
   * - ``sg13g2_stdcell.lef``
     - the platform's cell LEF
     - the ECO stage, sign-off (``[platform]``)
     - the four banned macros removed
   * - ``sg13g2_stdcell_*.lib`` (slow, typical, fast)
     - the kit's Liberty, which the flow reads
     - the ECO stage, the lane's views, sign-off (``lib`` of each ``[[corner]]``)
     - the four banned cells removed

The rules keep their file name, because sign-off scales rules of that name by 1.12 at the slow
corner and 0.88 at the fast one. The ECO's own timing applies the same spread. The layer RC script
gives only Metal1 to Metal5, so the ECO also writes the derived LEF's capacitance into the
database's layers, where the estimates find TopMetal1 and TopMetal2. Every stage of the frozen flow
and the ECO already bars the banned cells by ``set_dont_use``.

``make eco-kit-check`` compares the derived kit with the installed one line by line. It fails
unless each capacitance entry of a routing layer is scaled by exactly 1.10, all 14 LEF entries and
all seven metals of the rules are among them, nothing else differs, and the cell LEF and each
Liberty file lack exactly the four banned cells with every other cell unchanged.
``make eco-kit-faults`` derives two faulty kits and fails unless the check fails on each::

  kit check: FAIL technology LEF: capacitance scaled by 1.1, but line 94 (Metal1 CAPACITANCE): 3.49E-05 became 3.6645e-05 and 13 more
  kit check: FAIL cell LEF: removed sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1, where the ban is sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

The first is a factor of 1.05, the second leaves ``sg13g2_buf_1`` in.

ECO stage
---------

``flow/eco.tcl`` runs once for each level, with the level's own settings and
``flow/eco_settings.tcl``. It reads the frozen database and times it with the derived extraction
at the slow and fast corners. It then replaces each banned cell by ``sg13g2_buf_2`` (all four have
pins A and X), removes the fill, and repairs slew and capacitance, setup, and hold, on the extracted
wires with the banned cells barred. Unchanged cells are locked while the legalizer places the new
and resized ones, and a frozen cell that repair pushed aside goes back to its place first. The wires
of every net whose pins or cells changed are torn up, and global and detailed routing run
incrementally. At the top, the lane held in the database first takes the shapes of the ECO
lane's abstract, and the top nets that run into them are torn up as well (run 20 below). Antenna
repair, fill and the supply connections follow. The stage fails if the router leaves a violation,
if the router's checker finds a marker on a signal net, if a net is unrouted, or if a macro, lane,
pin or the outline has moved.
It writes ``final.odb``, ``final.def``, ``final.v``, ``final_slow.spef``, ``final_typ.spef``,
``final_fast.spef`` and the GDS, and for the lane its LEF and Liberty views, one corner a session.

The margins are 5% for slew and capacitance, since the spread is timed directly, and 0.05 ns and
0.03 ns for setup and hold, as in the frozen flow.

Results
-------

The frozen figures come from the whole sign-off of runs 6 and 9. The ECO's timing figures come
from ``signoff run signoff/lane_eco.toml --only timing`` on run 19 and the same for the top on run
20 (``build/signoff/lane_eco.try`` and ``top_eco.try``), in which all eight timing checks passed at
both levels. Cell counts and hold cells come from ``make eco-checks``, wire length from the
router's report in each ECO log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 6
     - Lane, run 19
     - Top, run 9
     - Top, run 20
   * - Setup slack, slow corner (sign-off)
     - +1.046 ns
     - +0.722 ns
     - +2.219 ns
     - +2.038 ns
   * - Hold slack, fast corner (sign-off)
     - +0.028 ns
     - +0.027 ns
     - +0.016 ns
     - +0.036 ns
   * - Standard cells, fill and decap left out
     - 41,110
     - 41,118
     - 6,377
     - 6,392
   * - Cells changed (added, removed, resized)
     -
     - 17 (8, 0, 9), 0.041%
     -
     - 19 (15, 0, 4), 0.298%
   * - Hold cells, share of standard-cell area
     - 159, 0.25%
     - 163, 0.26%
     - 129, 0.80%
     - 141, 0.87%
   * - Banned cells
     - 0
     - 0
     - 0
     - 0
   * - Wire length
     - 1,766,347 um
     - 1,766,050 um
     - 1,544,406 um
     - 1,536,538 um
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Worst capacitance against its limit, slow corner (sign-off)
     -
     - 58.2 of 64 fF, a memory's data output
     -
     - 222.2 of 300 fF, a repair buffer
   * - Power (sign-off)
     - 7.15 mW
     - not run
     - 34.4 mW
     - not run

The change count (``scripts/count_eco_changes.py``) lists each database in a session of its own
(``scripts/list_cells.tcl``) and compares the instances by name. A cell is added or removed when
its name is in one listing only, and resized when its master differs. Fill and decap cells (LEF
class ``CORE SPACER``) are left out of both sides, since every route places its fill afresh; the
kit's rows need no well taps, and a tap class would be left out too. Antenna diodes count like any
other cell. Blocks are left out, and the ECO stage fails if one moves. The limit is 4% of the frozen
level's count. No unchanged cell moved at either level. Resized cells may move, and sign-off's
frozen check, run once with placement kept, failed on four resized cells in the lane and one at the
top that no longer fit their places (``rebuffer2127``, an ``sg13g2_inv_4`` made ``_8``, moved by
3.9 um). Both configurations therefore keep logic, pins, pin order and outline, and
``signoff run ... --only frozen`` passed on both (``build/signoff/lane_eco.frozen`` and
``top_eco.frozen``). Its own counts agree with the change count's: 8 cells added and 9 resized in the
lane with 84 nets rerouted, 13 added and 4 resized at the top with 335 nets rerouted. It leaves the
top's two new antenna diodes out, which the change count includes.

What the raised capacitance did
-------------------------------

``make eco-kit-timing`` times each frozen layout the ECO's way, once on the installed kit and once
on the derived one. The Liberty is the kit's in both, so only the wires differ. At the top both use
the frozen lane's views.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst end
     - Installed kit
     - Derived kit
   * - lane
     - setup, ``u_lookup.u_interpolate.red_product[67]`` from ``fraction_r_green[3]``
     - +0.721 ns
     - +0.581 ns
   * - lane
     - hold, scan input of ``u_front_end.g_matrix[2].u_row.partial_sum[37]``
     - +0.016 ns
     - +0.018 ns
   * - top
     - setup, ``u_split.g_lane[3].pixel[34]`` from ``s_axis_tdata[178]``
     - +2.084 ns
     - +1.946 ns
   * - top
     - hold, scan input of ``u_fifo.g_entry[11].value[24]`` from ``u_node.in_data[1]``
     - -0.003 ns
     - -0.002 ns

The 10% costs each level's worst setup path 0.14 ns. The lane's is the interpolation product, a
register-to-register path of mostly cell delay, and the top's is the input of the stream split,
whose wire runs from the west edge. Hold moves by 0.002 ns at most, because the clock wires slow
down with the data wires. In run 19 the slew and capacitance repair found 1 slew and 3 capacitance
misses in the lane, which 9 resized cells and 4 buffers cleared. At the top it resized 5 cells and
buffered one net ahead of set and reset pins.

The top's worst hold end reads -0.003 ns on the installed kit too. Run 9's sign-off read it
positive (+0.016 ns) because sign-off's default Liberty is the platform's copy of the cells
(revision 0.1.3), while the flow reads the kit's own (0.1.4). At the ECO levels both read the
derived Liberty, which comes from the kit's. The ECO's hold repair padded this end with 11 others
at the top (12 hold buffers) and 4 ends in the lane.

Runs 17 and 18
--------------

Run 17 extracted with the cut resistance that the database held, 2 ohms a cut from the layer RC
script, as the frozen flow does. Its own timing read hold +0.033 ns (lane) and +0.030 ns (top),
but sign-off read +0.017 ns and +0.002 ns. On the lane's worst sign-off end, the scan input of
``config_start`` from ``config_data[14]`` in run 18, the capture clock arrived 0.945 ns after the
edge at sign-off and 0.809 ns in the stage, with the same wire capacitance. Sign-off extracts with the
technology LEF's 20 ohms a cut, and the clock branches have many cuts. Run 18 raised the hold margin
to 0.06 ns instead. Run 19 extracts with the LEF's cut resistance (22 ohms for Cont, 20 for Via1 to
Via4, 4.0 and 2.2 for the top vias) and keeps the margin of 0.03 ns. Its own worst hold was
+0.029 ns (lane) and +0.032 ns (top), against +0.027 ns and +0.036 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Cuts in extraction
     - Hold margin
     - Lane: changed, sign-off hold
     - Top: changed, sign-off hold
     - Hold cells (lane, top)
   * - 10
     - 2 ohms
     - 0.03 ns
     - 12, +0.017 ns
     - 3, +0.002 ns
     - 159, 130
   * - 11
     - 2 ohms
     - 0.06 ns
     - 32, +0.022 ns
     - 26, +0.039 ns
     - 179, 153
   * - 12
     - the LEF's
     - 0.03 ns
     - 17, +0.027 ns
     - 17, +0.036 ns
     - 163, 141

Sign-off's setup slack is 0.14 ns better than the stage's own at the lane (0.722 against 0.579 ns)
and 0.10 ns better at the top. That gap was not traced. It makes the stage's setup repair
conservative.

Run 20: the lane's new abstract at the top
------------------------------------------

The lane's ECO reroutes 84 nets inside the lane, and its abstract (written the frozen flow's way)
gained 3,408 obstruction rectangles on its metals. The top's database keeps the abstract that the
frozen top read, so run 19's top was repaired and routed against the old one, and its router found
nothing. Sign-off's routing check, which reads the ECO lane's abstract, found 181 markers at its
first tile size and 178 at its second. Of the 168 markers of the second size that name a lane, 144 (105
shorts and 39 spacing) lie on shapes that only the new abstract has. The check was stopped before its third tile
size.

From run 20 the top's ECO adds the new abstract's obstructions to the lane held in its database
(the old ones cannot be removed, so the lane then blocks both), runs the router's checker, and tears
up the 39 top nets that it finds against them (86 markers) with the nets that the repair touched.
The stage now fails unless its last check finds no marker on a signal net, and no more markers on
supply wires than the frozen layout had. The frozen top has 24, where the rails meet the west edge
of the south-west lane, and sign-off's routing check leaves supply wires out. Run 20 ended with 0
and 24. The lane's ECO and its views are unchanged from run 19.

Own checks and planted faults
-----------------------------

``make eco-checks`` runs the cell check on both ECO databases, which now fails on any banned cell
at a level on the derived kit, and the change count. ``make eco-faults`` fails unless the cell check
fails on an ECO lane with one ``sg13g2_buf_2`` turned into ``sg13g2_dlygate4sd3_1``, and unless the
change count fails on an ECO listing with one change more than 4% allows::

  cells: FAIL late kit's banned cells 1 on the derived kit (limit 0)
  changes: lane: FAIL 1645 changed, 4.001% of the frozen standard cells (limit 4%)

``make eco-replacement`` plants six delay cells (on hold buffers) and six ``sg13g2_buf_1`` in a
routed copy of the frozen lane, runs the lane's ECO on it, and fails unless all twelve are replaced
and the cell check passes. It passed.

The flow's setup now names the kit's files once, so that a variant can swap them. Both levels
were rebuilt from synthesis with the new setup into folders of their own (the top on the frozen
lane's views), and their ``final.def`` and ``final.v`` are identical to those of runs 6 and 9.

Not run or not checked
----------------------

- Of sign-off, only the timing group, ``frozen`` and ``routing`` ran on the ECO levels. Both
  routing checks passed (6 of 6 items, ``build/signoff/lane_eco.routing`` and
  ``top_eco.routing``). The top's took 52 minutes, and the 16 markers of its first tile size, each
  on a single net, were gone at the second. Antenna, power, IR drop, DRC, LVS, the equivalence and
  RTL proofs, gate simulation and the check of the lane's own run at the top were not run, nor were
  the project's equivalence proof, scan flush and flat timing on the ECO netlists.
- The replacement test puts ``sg13g2_buf_2`` back where it was, so it shows that every banned cell
  is replaced, but not a hold repair after a delay cell that held real hold margin.
- The ECO lane's views are written the frozen flow's way, with 2 ohms a cut, so the top's timing
  of the lanes leaves out the cut resistance that the ECO's own timing now uses.
- The stage's setup is 0.10 to 0.14 ns more pessimistic than sign-off's, for a reason not found.
- The top's database holds the lane's old and new abstract shapes together, so the top is routed
  against more metal than the ECO lane has. Sign-off checks it against the new abstract alone.
- ``make eco-ci`` passed as one command on run 19's lane and run 20's top with the frozen layouts
  taken as they were in ``build/``. CI itself has not run it.

Run 21: the ECO of run 12
-------------------------

The closure rebuilt both frozen levels as run 12, so the ECO ran again on those layouts with the
same scripts (``make eco`` with ``ECO_LANE_FROZEN`` and ``ECO_TOP_FROZEN`` cleared, since run 12 was
already in ``build/``). Timing and the frozen check come from ``signoff run --only timing,frozen`` on
each ECO level with the derived kit, cell figures from ``make eco-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 12
     - Lane, run 21
     - Top, run 12
     - Top, run 21
   * - Setup slack, slow corner (sign-off)
     - +1.050 ns
     - +0.596 ns
     - +1.464 ns
     - +1.307 ns
   * - Hold slack, fast corner (sign-off)
     - +0.031 ns
     - +0.031 ns
     - +0.039 ns
     - +0.033 ns
   * - Standard cells
     - 41,087
     - 41,108
     - 6,439
     - 6,515
   * - Cells changed (added, removed, resized)
     -
     - 32 (21, 0, 11), 0.078%
     -
     - 77 (76, 0, 1), 1.196%
   * - Hold cells, share of standard-cell area
     - 107, 0.17%
     - 125, 0.20%
     - 122, 0.68%
     - 129, 0.71%
   * - Banned cells
     - 0
     - 0
     - 0
     - 0
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The frozen check passed at both levels: logic, pins, pin order and outline are kept, no macro or
lane moved, and unchanged cells stayed where they were. Most of the top's added cells are antenna
diodes beside the nets that run into the ECO lane's new shapes, which the stage tears up and routes
again. The lane's setup slack fell by 0.45 ns, against 0.32 ns on the lane of run 6, and the worst
path was not traced further.

The flat timing of the ECO top with its ECO lanes (``make flat-timing-eco``, with the ECO levels'
netlists and their SPEF from the derived kit's extraction, and the installed cell Liberty, whose
cells the ECO levels use unchanged) passed in both modes: setup +0.670 ns at the slow corner and
hold +0.018 ns at the fast corner, between registers and with the ports.

Whole sign-off of run 21
------------------------

The release run (run 22 in the table, see `Release 1.0 <release.rst>`_) rebuilt both versions from a
clean checkout and wrote the same DEF files and netlists as runs 12 and 21. Its whole sign-off of
each ECO level, on the derived kit, gave the figures below. The frozen figures are from the whole
sign-off of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, frozen
     - Lane, ECO
     - Top, frozen
     - Top, ECO
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, slow corner
     - +1.050 ns
     - +0.596 ns
     - +1.464 ns
     - +1.307 ns
   * - Hold slack, fast corner
     - +0.031 ns
     - +0.031 ns
     - +0.039 ns
     - +0.033 ns
   * - Cells changed by the ECO
     -
     - 32, 0.078%
     -
     - 77, 1.196%
   * - Hold cells, share of standard-cell area
     - 107, 0.17%
     - 125, 0.20%
     - 122, 0.68%
     - 129, 0.71%
   * - Wire length
     - 1,783,349 um
     - 1,783,647 um
     - 1,576,256 um
     - 1,564,896 um
   * - Wire capacitance, slow corner
     - 320.4 pF
     - 352.7 pF
     - 254.9 pF
     - 280.3 pF
   * - Power, typical corner (switching)
     - 7.29 mW (2.18 mW)
     - 7.51 mW (2.41 mW)
     - 35.29 mW (1.94 mW)
     - 36.39 mW (2.13 mW)
   * - Static IR drop
     - 0.078%
     - 0.083%
     - 0.138%
     - 0.146%

The lane's wire capacitance rose by 10.1% and its switching power by 10.3%, while its wire length
stayed within 300 um. The ECO's reroute of 84 nets explains the small change in length. The top's
own wire capacitance rose by 10.0% and its power by 1.10 mW, of which 0.91 mW is its four ECO
lanes. Its wire length fell by 11,360 um (0.7%). Only the nets that the ECO tore up and routed again
can account for it, but which of them got shorter was not traced. The top's power includes its
lanes. Sign-off's
equivalence check of the ECO lane compares 12,134 points and settles 578 of them, in the
interpolation's products, by 20,000 random cycles only. The project's own proof of the ECO netlists
(``make equivalence-eco``) is complete at both levels.

What the raised capacitance did to the worst paths of run 12
------------------------------------------------------------

The lane's worst setup path is the same in both versions, from
``u_front_end.g_balance[0].u_balance.out_mantissa[3]`` to
``u_front_end.g_matrix[2].u_row.g_term[0].product_l3[11]``, a chain of 40 cells through the
colour matrix's multiplier. Its slack fell from +1.109 to +0.596 ns. Every stage is slower by 4 to
10%, because each drives mostly wire (the launching register's load grew from 42.4 to 46.5 fF).
Of the 0.51 ns, 0.48 ns is the data path itself, and the launching clock arrives 0.10 ns later
while the capturing clock gains back 0.06 ns. In the frozen
lane a reset recovery path (from ``rst_pix_n``, +1.050 ns) was worst, with the multiplier 0.06 ns
behind. The ECO repaired nothing on this path, since it still meets timing.

At the top the worst setup end is the enable of the clock gate of lane 2 in the stream split,
from ``s_axis_tvalid``. It fell from +1.464 to +1.307 ns, a 0.16 ns loss on a wire that crosses the
west strip. Hold moved by 0.006 ns at most at either level, since the clock wires slow down with the
data wires. The worst hold end of the lane is a port register (``px_out_data``) at +0.031 ns in
both versions, and at the top a FIFO entry fed from the ring node (+0.039 and +0.034 ns).
