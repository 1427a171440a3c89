Release 1.0
===========

The candidate for release 1.0 is the frozen layout of run 12 and its late kit ECO, run 21, at both
levels. It is not released yet, since the tops' runs with the release bars are still to run. Run 22
rebuilt both versions from a clean checkout of commit ce4cd26 with ``make signoff`` and ran the
whole sign-off of all four levels. Its DEF files and netlists are identical to those of runs 12
and 21, so the figures of both records hold for the release.

The release run
---------------

The checkout had an empty ``HOME`` and a ``build/`` that was a link to an empty folder. The command
was::

    make signoff SIGNOFF_ECO_RECORD=--record

The ECO levels' figures were written to ``runs/signoff.csv`` by that run, and the frozen levels'
figures were compared with the ones that run 12 recorded. The flow of both levels and the ECO of
both took 7 minutes, and the steps then ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Whole sign-off, lane
     - SIGNOFF PASS, 30 checks passed
   * - Whole sign-off, lane after the ECO
     - SIGNOFF PASS, 30 checks passed
   * - Whole sign-off, top
     - SIGNOFF PASS, 31 checks passed, in the second attempt
   * - Whole sign-off, top after the ECO
     - SIGNOFF PASS, 31 checks passed, in the second attempt
   * - Scan flush, both versions
     - PASS, 6 lane chains and 27 top chains each
   * - Reset check in four states
     - PASS
   * - Flat timing, frozen and ECO
     - PASS, setup +0.806 and +0.670 ns, hold +0.032 and +0.018 ns
   * - Equivalence of the routed netlists with the RTL, both versions, and its planted fault
     - proved at both levels of both versions, the fault caught
   * - Pin contact of the lanes, both versions
     - PASS, 471 of 471 connected pins
   * - Derived kit check and its planted faults
     - PASS, both faults caught
   * - ECO cell checks, change count, replacement test and their planted faults
     - PASS, both faults caught, 12 planted banned cells replaced
   * - Hand-off views of both versions, their checks and planted faults
     - PASS
   * - Own checks of the frozen levels and their planted faults
     - PASS (cells, utilization with the lane's listed miss, clock, clock slew, TopMetal2,
       electromigration), every planted fault caught
   * - Own checks of the ECO levels
     - PASS (clock, clock slew, TopMetal2, electromigration)

Both tops' runs failed in the first attempt, because ``make signoff`` started them as soon as
their layouts were built, while the lanes' runs were still going. A top's DRC takes a lane as a
black box only once a whole run of that lane has passed. Without one, both tops' DRC read the
lanes' shapes as well (a checked GDS of 92 MB in place of 62 MB), and their decks grew to 15 to
23 GB each. With both tops' decks side by side the machine's 48 GB and most of its swap were used
up, and the kernel stopped one of the frozen top's decks::

    Out of memory: Killed process 12373 (klayout.bin) total-vm:41766600kB, anon-rss:13200220kB

Both top runs were stopped, and the ECO top's had also reported that nothing showed its lanes
clean. ``make signoff`` ended after 108 minutes with both lanes' runs passed and every other step
passed except the two tops' runs and the own checks that read their reports. Once both lanes had
passed, ``make signoff-top`` and ``make signoff-top-eco`` ran again in the same checkout, side by
side and with nothing rebuilt (117 and 116 minutes), followed by ``make own-checks
own-checks-faults eco-own-checks`` (3 minutes). From the start of ``make signoff`` to the last own
check took 4 hours 6 minutes. The last lines of the four runs::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS top_eco: 31 passed; not applicable: rebuilt, faults, record

Even with the lanes as black boxes, the two tops' runs side by side held up to 25 GB each during
LVS and pushed the machine into swap; both passed. ``make signoff`` now starts each top's run
only after its lane's run has passed, and runs the two tops side by side as in the second attempt
(``SIGNOFF_TOP_LOCK`` makes them take turns, for about two hours more).

Release bars
------------

``signoff run --release`` runs every check with the release bars, in which nothing may stay open.
It ran on the layouts of runs 12 and 21 in the development build, which are identical to those of
run 22.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - lane
     - SIGNOFF PASS, 30 checks passed, ``record`` within 2% on all 17 figures
   * - lane after the ECO
     - SIGNOFF PASS, 31 checks passed, ``record`` within 2% of the figures that run 22 recorded
   * - top
     - not run
   * - top after the ECO
     - not run

The tops' release runs were not run. Each takes about two hours, and they cannot run side by side
with each other, so they did not fit beside the release run. ``make signoff
SIGNOFF_RELEASE=--release`` runs every level with the release bars.

Open items
----------

The lane's utilization, 81.7% against 64%, stays in ``signoff/pending`` with its figure and the
three attempts that missed it. Sign-off does not measure it, so no sign-off verdict depends on it.
The other known limits are listed in the README.
