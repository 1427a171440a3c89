Hand-off views
==============

This record covers the first build of the hand-off views of both versions, frozen and ECO, at both
levels, with ``make views FLOW_THREADS=2 VIEWS_CPUS=6-7``. The frozen views were made from the
frozen layouts in ``build/lane`` and ``build/top``. The ECO views were made from a development
run of the ECO in ``build/lane_eco`` and ``build/top_eco``, with its derived kit in
``build/kit_eco``. The whole target took 5 min 50 s on two cores.

The lane's LEF and Liberty are taken as its views stage wrote them. The top's LEF and Liberty in
``build/top`` were older than its routed database, and the ECO's top had none, so the views target
writes both tops' views afresh, with the views stage's steps on the nominal extraction and, for the
ECO, the derived kit and the ECO's lane views.

SDCs without the helper
-----------------------

The flow's SDCs place every port budget against the register nearest the mean clock arrival, which
a helper of the sign-off environment picks while the SDC is read. An integrator has neither the
helper nor the routed database, so the views target reads the flow's SDC on each routed layout and
corner, takes the register that the helper picked from the constraints as the router holds them,
and writes the delays out as numbers from the clock at the port.

A first version turned each budget into the budget plus or minus the clock arrival at that register.
Inputs then matched the flow's SDC exactly, but every output of the lane lost 46.3 ps of setup and
hold slack at the slow corner on the nominal extraction::

   cfg_busy         flow SDC 1.586026 / 1.215784   hand-off 1.539747 / 1.169439

The timer removes clock pessimism between the reference register and the launching register of an
output path (``check_crpr`` of the path end gives 46.3 ps here), which a delay from the clock port
cannot receive. The output delays now subtract that credit too, taken from each port's worst path.
At the top the credit differs between ports (for example 20 ps between two groups of scan outputs),
so a line whose ports differ is split into one line for each value.

Corners
-------

The clock latency at the reference register differs by up to 2.8 ns between the slow and the fast
corner at the top, so one number cannot hold at every corner. The mode files take ``-max`` from the
slow corner and ``-min`` from the fast one, and each corner also gets a file of its own. Read at the
other corners, the mode files are off by the latency difference:

.. list-table::
   :header-rows: 1

   * - SDC, layout
     - Corner
     - Check
     - Flow SDC (ns)
     - Hand-off (ns)
   * - ``lut_top_func.sdc``, frozen
     - slow
     - hold
     - +0.1673
     - -1.9638
   * - ``lut_top_func.sdc``, frozen
     - fast
     - setup
     - +3.4781
     - +0.7058
   * - ``lut_lane_func.sdc``, frozen
     - slow
     - hold
     - +0.1606
     - -0.8760

Read-back
---------

Each hand-off SDC was read into the router with its routed database and that corner's SPEF, and its
worst setup and hold slack and the worst slack at each port were compared with the flow's SDC on
the same session set-up. Every judged comparison (64, over the mode files and the corner files of
both versions and levels) agreed within 0.1 ps, against a bound of 5 ps. Some rows of
``build/views/slack.txt``:

.. list-table::
   :header-rows: 1

   * - SDC, layout
     - Corner
     - Setup, flow / hand-off (ns)
     - Hold, flow / hand-off (ns)
   * - ``lut_lane_func.sdc``, frozen
     - slow / fast
     - +0.6609 / +0.6609
     - +0.0339 / +0.0339
   * - ``lut_top_func.sdc``, frozen
     - slow / fast
     - +1.2570 / +1.2570
     - +0.0354 / +0.0354
   * - ``lut_top_shift.sdc``, frozen
     - slow / fast
     - +6.5514 / +6.5514
     - +0.0354 / +0.0354
   * - ``lut_lane_func.sdc``, ECO
     - slow / fast
     - +0.5785 / +0.5785
     - +0.0294 / +0.0294
   * - ``lut_top_func.sdc``, ECO
     - slow / fast
     - +1.9506 / +1.9506
     - +0.0319 / +0.0319
   * - ``lut_top_func_typ.sdc``, ECO
     - typ
     - +2.7067 / +2.7067
     - +0.0927 / +0.0927

These are the views target's own sessions, one corner and mode each, with the SPEF scaled for the
corner. They are not sign-off's figures.

The view check found all 36 files of each version present, every SDC free of ``source`` and of
the helper's calls, and every port delay given as a number. It failed, as it must, on each of five
planted faults: a ``source`` line in the lane's functional SDC, a helper call in the top's shift SDC,
a port delay given by a variable in a lane SDC, an empty typical Liberty view of the top, and a
missing lane netlist.

Frozen against ECO
------------------

The pin files of the two versions agree at the lane. At the top, edges, layers and order agree, but
all 123 ``m_axis_*`` pins of the ECO sit 20.6 to 138.2 um further south on the east edge. The ECO's
log says it kept the pins and the outline of the layout it started from, and its listing of that
layout differs from ``build/top`` in about 2,300 of the top's 6,400 cells (by name and master) and
from ``build/lane`` in about 1,200 of the lane's 41,100. The development ECO was therefore started
from another build of the frozen design, and its figures do not describe an ECO of these frozen
views.

Not run or open
---------------

- The ECO's GDS and lane views in its development folders are older than its last database. The
  GDS holds the same numbers of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_16``,
  ``sg13g2_inv_8`` and ``sg13g2_nor3_*`` cells as the ECO's database, which was all that was
  compared. The lane's LEF and Liberty of the ECO were taken as found and not compared with it.
- The fast SPEF's factor of 0.88 follows the ECO's corner files. Sign-off's own factor for the fast
  corner was not read.
- The frozen views' nominal extraction differs from the flow's ``final.spef`` in the last digits of
  some coupling capacitances.
- The hand-off SDCs were not read by synthesis, nor run through sign-off's SDC check.

Views of run 12 and its ECO
---------------------------

``make views`` was run again once the closure had rebuilt both levels as run 12 and the ECO had
run on them (run 21). Every view of both versions was written and passed the view check, which
failed on each of its planted faults. All 64 judged read-back comparisons agree with the flow's SDC
within 0.1 ps. The pin files of the frozen and the ECO version are now identical at both levels,
so the difference at the top's east edge noted above came only from the development ECO's other
frozen build.

.. list-table::
   :header-rows: 1

   * - Views
     - Worst setup at slow, flow SDC / hand-off (ns)
     - Worst hold at fast, flow SDC / hand-off (ns)
   * - Frozen lane
     - 0.6609 / 0.6609
     - 0.0339 / 0.0339
   * - Frozen top
     - 1.2570 / 1.2570
     - 0.0354 / 0.0354
   * - ECO lane
     - 0.4759 / 0.4759
     - 0.0296 / 0.0296
   * - ECO top
     - 1.2015 / 1.2015
     - 0.0311 / 0.0311

These are the views target's own timing sessions with the flow's extraction, not sign-off's figures.
