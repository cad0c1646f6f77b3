.. ==========================================================================
.. release_4.0_rounds.rst: run release_4.0_rounds, make signoff with three ECO rounds and the new checks
.. ==========================================================================

===============================
Run release_4.0_rounds
===============================

What was run
============

``make signoff`` on a clean clone of commit a3e5736, with build/ a link to
an empty cache folder and an empty home, 8 threads: synthesis, the three
levels to their base and hold ECO'd blocks under the restored round count
(``ECO_ROUNDS = 3``), sign-off of the six configurations at the release
bars, and on each block handed over the settings check, the count of its
final netlist by flavour, the scan shift, four-state reset, floorplan, RC
correlation, hand-off views, power figures, clock report faults and
records. It took 12,227 s. For its first 40 minutes the machine also ran
the planted-fault trials below and a CI run at two jobs of two threads, so
the time is not comparable with run release_4.0_feed (6,260 s alone).

Commit a3e5736 changed no RTL, constraint or layout setting against run
release_4.0_feed. It restored three ECO rounds, made the ECO stop before
its first round on a round count that is not a whole number of at least 1,
gave every variable that a recipe reads an assignment (the round count,
the synthesis call's third argument, ``LANES``, ``RC_FIT``,
``PICTURE_RUN``), and added ``make check-settings`` and ``make
cell-count-final`` to ``make signoff``.

Sign-off
========

.. table:: Verdicts

   ==========================  ===============  =====================================
   Configuration               Verdict          Items
   ==========================  ===============  =====================================
   piautos_cce                 SIGNOFF PASS     30 passed
   piautos_cce_eco             SIGNOFF PASS     30 passed, DEF sha256 1d0381ddab0e
   piautos_cce_1250            SIGNOFF PASS     30 passed
   piautos_cce_1250_eco        SIGNOFF PASS     30 passed, DEF sha256 d0b3d9705599
   piautos_cce_compact         SIGNOFF PASS     30 passed
   piautos_cce_compact_eco     SIGNOFF PASS     30 passed, DEF sha256 533e121883a3
   ==========================  ===============  =====================================

Each hold ECO closed in one round (6, 1 and 7 cells), and the three DEFs
handed over are those of runs revb_feed and release_4.0_feed, byte for
byte. The base DEFs hash to 949e0bd20b52, 2bae8c6e905b and a04486275929.
The generated correlation records (rcx/correlation*.rst) came out equal to
the committed ones, and the power figures equal run revb_feed's (tile
window 33.744, 42.450 and 33.675 mW; idle 2.746, 3.302 and 2.725 mW).

Project checks
==============

.. table:: Cells of the final netlist of each block handed over (make cell-count-final)

   ==========================  ==============  ======  ======  =====  ==========
   Block                       Standard cells  LVT     RVT     SLVT   SLVT share
   ==========================  ==============  ======  ======  =====  ==========
   piautos_cce_eco             35,978          2,634   32,959  385    1.07%
   piautos_cce_1250_eco        37,709          7,719   26,594  3,396  9.01%
   piautos_cce_compact_eco     35,526          3,168   31,592  766    2.16%
   ==========================  ==============  ======  ======  =====  ==========

All three are within the 32% cap, and the settings check passed on every
level (100, 100 and 101 targets of the Makefile, and the layout flow in
its base and ECO variants). The scan shift, four-state reset, floorplan
and hand-off view checks passed their 354 items, as in run
release_4.0_feed, the RC correlation passed on the 1.0 GHz grade's and the
derivative's base and hold ECO'd blocks, and the clock report's planted
faults were caught on every level. The only failure, listed in
signoff/pending, was the 1.25 GHz grade's RC correlation of its base and
hold ECO'd blocks (``correlate: FAIL``, M7 capacitance 5.5% above the fit,
limit 5%), so ``make signoff`` exited with status 2.

Planted faults
==============

Run on the main working copy's build, whose three levels had been built
again from synthesis to the same ECO'd DEFs with the files of commit
7a2dce7, and on a scratch copy of it with its own build folder (tests/faults/README.rst
gives the commands).

.. table:: Planted faults of the changed checks

   ==========================================  ==================================================
   Bad input                                   Result
   ==========================================  ==================================================
   ``make eco ECO_ROUNDS=``                    Stopped before round 1: ``eco: ECO_ROUNDS is '',
                                               not a whole number of at least 1; no round run``;
                                               ``0`` and ``two`` stopped the same way
   eco_unmeetable_hold.py, ``ECO_ROUNDS=1``    Round 1 took HB4xp67 at the planted pin (-245.3 ps
                                               estimated); stopped with ``1 endpoints left under
                                               the margin after 1 rounds``, no ECO'd block
   eco_unmeetable_hold.py, default rounds      Rounds 2 and 3 took one HB4xp67 each (-203.7 and
                                               -165.0 ps); stopped after 3 rounds, no ECO'd block
   ``ECO_ROUNDS`` line removed, flow/eco.mk    check-settings failed: ``ECO_ROUNDS`` read at the
                                               ECO recipe (two places), assigned nowhere
   ``$(TECH_FILLS)`` in flow/config.mk         check-settings failed: ``TECH_FILLS`` read in 15
                                               places of the layout flow's makefile
   slvt_over_cap.py on the 1.0 GHz ECO'd       cell-count-final failed: 12,233 of 35,978 cells
   netlist                                     SLVT, 34.0%, over the cap
   ==========================================  ==================================================

Before the mend, the round count was assigned nowhere: the ECO recipe's
loop ran ``1 end``, one round, and stopped at the end with the count
missing from its message. The revision B layouts close in one round, so
the release runs passed; a base layout that needs a second round, as in
runs eco_hold, grade_freeze and release 2.0, would have stopped at the ECO.
The SLVT cap was counted only on synthesized netlists, which at 1.25 GHz
hold no SLVT, while that grade's final netlist holds 9.01%, all from
repair after synthesis.

Continuous integration
======================

Run ci_rounds: ``.ci/run`` on a clean clone of commit f3355ca, which holds
the settings check in the CI steps of all three levels, with an empty home
and an empty environment but for ``PATH``, at the default four jobs of
four threads, with no other run on the machine. It passed in 689 s,
package installation included (run ci_time, on commit a1e5c93: 434 s).
The time of each step was not logged, so the difference is not broken
down.
