Release 1.0
===========

Release 1.0 is the frozen layout of run 12 and its late kit ECO, run 21, at both levels, as built
by commit 6f7456a. Run 23 rebuilt both versions from a clean checkout of that commit with one
``make signoff SIGNOFF_RELEASE=--release`` and ran the whole sign-off of all four levels with the
release bars, every own check with its planted faults, the equivalence proofs, scan flushes, flat
timing and views. Every step passed. Its DEF files and netlists are identical to those of runs 12,
21 and 22, so the figures of those records hold for the release.

The release run (run 23)
------------------------

The checkout was a fresh clone of commit 6f7456a with a ``build/`` that was a link to an empty
folder. The command was::

    make signoff SIGNOFF_RELEASE=--release

It ended with exit status 0 after 229 minutes (3 h 49 min wall clock). The flow of both levels and
the ECO of both took a few minutes; the two lanes' runs then ran side by side (97 and 98 minutes),
and each top's run started once its lane's had passed, the two tops side by side (about 125
minutes each), followed by the own checks that read their reports. The last lines of
``make signoff``::

    signoff: 229 minutes
    signoff: lane: SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: top: SIGNOFF PASS top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: lane_eco: SIGNOFF PASS lane_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: top_eco: SIGNOFF PASS top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Whole sign-off with the release bars, lane
     - SIGNOFF PASS, 29 checks passed, ``record`` 17 of 17 figures within 2%
   * - Whole sign-off with the release bars, lane after the ECO
     - SIGNOFF PASS, 30 checks passed, ``record`` 17 of 17
   * - Whole sign-off with the release bars, top
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18, ``levels`` passed
   * - Whole sign-off with the release bars, top after the ECO
     - SIGNOFF PASS, 31 checks passed, ``record`` 18 of 18, ``levels`` passed
   * - DEF files and netlists of all four levels
     - identical to run 22's (and so to runs 12 and 21)
   * - Scan flush, reset check, flat timing, equivalence proofs and their planted fault, pin
       contact, both versions
     - PASS
   * - Derived kit check, ECO cell checks, change count, replacement test and their planted faults
     - PASS, every fault caught
   * - Own checks of both versions and their planted faults
     - PASS (utilization with the lane's listed miss)
   * - Hand-off views of both versions, their checks and planted faults
     - PASS

Figures of the four runs, each the same as in run 22 to the digits that the README gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
     - Wire length (um)
     - Mutants (all, control)
   * - lane
     - +1.050
     - +0.031
     - 7.29
     - 0.078%
     - 1,783,349
     - 86.7%, 95%
   * - lane after the ECO
     - +0.596
     - +0.031
     - 7.51
     - 0.083%
     - 1,783,647
     - 86.7%, 95%
   * - top
     - +1.464
     - +0.039
     - 35.29
     - 0.138%
     - 1,576,256
     - 100%, 90%
   * - top after the ECO
     - +1.307
     - +0.033
     - 36.39
     - 0.146%
     - 1,564,896
     - 100%, 90%

The ``lock`` check had nothing to compare in the clean checkout, since the locked limits are kept
outside the repository; that is why each level counts one check fewer than in run 22. ``signoff
lock`` on the same commit in the development tree, where the locked limits are present, ended
``LOCK PASS`` (0 of 2 locked files missing or changed).

The two tops' LVS ran at the same time. Each top's run held up to 25.7 GB, the machine's 48 GB of
memory were in use, and swap reached 6.2 GB (53.8 GB in all, sampled each minute); nothing was
stopped. The tops' DRC and LVS took their lanes as black boxes, each naming its lane's passed run,
and did not check the deck's density rules.

Release bars
------------

Run 23 ran every level with the release bars (table above), all four SIGNOFF PASS with nothing
open. Before it, ``signoff run --release`` had run at both lanes on the layouts of runs 12 and 21
in the development build, which are identical to those of runs 22 and 23: lane SIGNOFF PASS with
``record`` within 2% on all 17 figures, and the lane after the ECO SIGNOFF PASS with 31 checks.

The first release run (run 22)
------------------------------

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
LVS and pushed the machine into swap; both passed. ``make signoff`` has since started each top's
run only after its lane's run has passed, and runs the two tops side by side as in the second
attempt (``SIGNOFF_TOP_LOCK`` makes them take turns, for about two hours more). Run 23 ran that
order uninterrupted.

Open items
----------

The lane's utilization, 81.7% against 64%, stays in ``signoff/pending`` with its figure and the
three attempts that missed it. Sign-off does not measure it, so no sign-off verdict depends on it.
The other known limits are listed in the README.
