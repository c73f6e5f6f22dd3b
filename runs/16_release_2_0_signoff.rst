..
   ==============================================================
   16_release_2_0_signoff.rst  make signoff of releases 1.0, 1.1 and 2.0
   ==============================================================

=========================================================================
Run 16: make signoff of releases 1.0, 1.1 and 2.0 from a clean checkout
=========================================================================

1 What was run
==============

A fresh clone of commit 1109df0 ran ``make signoff`` without ``--record``
(04:13 to 06:25 UTC), which gave this last line:

.. code-block:: text

   make signoff: releases 1.0, 1.1 and 2.0 in 132 minutes, exit status 1

It built and signed off release 1.0, then the ECO of release 1.1 on its
routed database, then release 2.0 from synthesis with release 1.0's
floorplan as its reference, each with its whole sign-off, own checks and
hand-off trial, and for release 2.0 the abstract comparison. The final
DEFs of releases 1.0 and 1.1 are byte for byte run 13's (MD5
c5f29d63b0c4438532b82c768e9ede48 and 3bab3f36b3fd412b9c86f02277f5a8e5);
that of release 2.0 is byte for byte the layout of run 15 (MD5
d44558d5f901b72993fb420de944109c).

2 Verdicts
==========

The log gives these lines for the three levels.

.. code-block:: text

   SIGNOFF PASS sundew_omb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

   SIGNOFF PASS sundew_omb_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

   SIGNOFF OPEN sundew_omb_1200 (not signed off): 23 passed; open: bench,
   coverage, mutants, gatesim, power, ir, goals; not applicable: antenna,
   rebuilt, levels, faults
   own check ir-maps: FAILED
   own checks: 8 passed, 1 failed
   hand-off trial: FAILED (no IR maps to put in the hand-off folder)
   abstract comparison: 7 passed, 0 failed

The record check passed for all three levels (17, 17 and 14 items against
``runs/signoff.csv``). The grade's figures equal run 15's: setup +37.5 ps
(``mesh_bready`` into ``u_response``), hold +13.4 ps at FF in both modes,
clk_core port skew 15.6 ps at SS against 41.65 ps. The exit status of 1 is
the grade's ``ir-maps`` own check and hand-off trial.

3 Release 2.0 after run 16
==========================

Commit 1109df0 does not yet run the stand-in power of the grade, so in
this run the grade's ``ir-maps`` own check and its hand-off trial, which
both need an instance power table, failed for want of one, as sign-off
measures no power at 833 ps. Commit 29786d6 adds ``make
grade-power-standin`` to ``make grade-signoff``. On the layout of run 15,
byte for byte this run's, and with this run's sign-off report copied into
the working build, it gave:

.. code-block:: text

   make grade-power-standin      33.173 mW with the register files;
                                 IR at 1.25 x: VDD 1.37%, VSS 1.86%
   make grade-signoff-scripts    own checks: 9 passed, 0 failed
   make grade-handoff-check      hand-off trial: passed
   make grade-abstract-check     7 passed, 0 failed

4 Open
======

Release 2.0's sign-off is open, not passed, for the bench-bound checks of
``signoff/pending``; its power and IR are the stand-in's. The open items
of releases 1.0 and 1.1 are those of run 13.
