..
   ==============================================================
   18_release_2_0_1_signoff.rst  make signoff with the grade's bench repaired
   ==============================================================

=========================================================================
Run 18: make signoff of releases 1.0, 1.1 and 2.0.1 from a clean checkout
=========================================================================

1 What was run
==============

A fresh clone of commit 84fbba4 ran ``make signoff`` without ``--record``
(13:47 to 16:23 UTC), which gave this last line:

.. code-block:: text

   make signoff: releases 1.0, 1.1 and 2.0 in 157 minutes, exit status 0

It built and signed off release 1.0, then the ECO of release 1.1 on its
routed database, then release 2.0 from synthesis with release 1.0's
floorplan as its reference, each with its whole sign-off, own checks and
hand-off trial, and for the grade the abstract comparison. The grade's
sources are release 1.1's with the two patches of ``grade/``, the repaired
bench of run 17. The final DEFs are byte for byte those of run 16: MD5
c5f29d63b0c4438532b82c768e9ede48 (release 1.0),
3bab3f36b3fd412b9c86f02277f5a8e5 (release 1.1) and
d44558d5f901b72993fb420de944109c (release 2.0).

2 Verdicts
==========

The log gives these lines for the three levels.

.. code-block:: text

   SIGNOFF PASS sundew_omb: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

   SIGNOFF PASS sundew_omb_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

   SIGNOFF PASS sundew_omb_1200: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed
   abstract comparison: 7 passed, 0 failed

The record check passed for all three levels (17 items each against
``runs/signoff.csv``), with the grade's throughput and power rows among
them. Release 1.0's lock check was not applicable in this run: the clone
had no copy of the locked limits beside it when release 1.0's sign-off
started, so sign-off reported that it had nothing to compare. The copy
was put in place before release 1.1's
sign-off, whose lock check and the grade's passed (3 of 3 items each).
Release 1.0's lock check was then run alone on the same clone, ``signoff
run signoff/sundew_omb.toml --only lock`` with its own output folder: PASS,
3 of 3 items. The figures of releases 1.0 and 1.1 equal run 16's: setup
+34.6 and +28.7 ps, hold +5.9 and +12.0 ps at FF, power 29.58 and 29.86 mW,
throughput 35.2 GB/s in and out.

Sign-off's bench check built the grade's repaired bench in about 3.5
minutes (verilation 17 s, then 3.1 minutes of C++ compilation at -O1, by
the times of its files) and ran the twelve entries at 833 ps, all BENCH
PASS; its coverage, mutants, gate runs and power took the same bench.

3 Release 2.0.1 beside run 16
=============================

The table gives the grade's figures of run 16, with the locked bench, and
of this run, with the repaired bench, on the same layout. Run 16's power
and IR were the stand-in's (make grade-power-standin, removed since).

.. code-block:: text

   item                              run 16 (locked bench)           run 18 (repaired bench)
   verdict                           SIGNOFF OPEN, 23 passed,        SIGNOFF PASS, 30 passed
                                     7 open
   bench, 12 entries at 833 ps       3 pass, 9 fail                  12 pass (16 of 16 items)
   throughput in and out             not measured                    38.42 and 38.42 GB/s (limit 38.0)
   coverage, lines and branches      not run                         100% (723 of 723), 100% (235 of 235)
   mutants, all and control          not run                         28 of 30, 20 of 20
   gate runs                         not run                         24 of 24 items
   workload power at SS              not measured (stand-in          32.97 mW: cells 15.10 (clock 3.85,
                                     33.17 mW)                       leakage 0.67), register files 17.87
   sign-off IR at the power          not judged                      VDD 1.14%, VSS 1.50% (limit 2.4%)
   own IR maps at 1.25 x             VDD 1.37%, VSS 1.86%            VDD 1.37%, VSS 1.85% (limit 3%)
                                     (stand-in power)                (41.21 mW)
   setup, worst at SS                +37.5 ps                        +37.5 ps
   hold, worst at FF                 +13.4 ps                        +13.4 ps
   synthesized cells                 48,201                          48,201
   cell area, wire length            9,554.5 um2, 471,450 um         9,554.5 um2, 471,450 um
   own checks                        8 passed, 1 failed (ir-maps)    9 passed
   hand-off trial                    failed (no IR maps)             passed
   abstract comparison               7 passed                        7 passed

The stand-in power that release 2.0 used before the repair (``make
grade-power-standin``, removed in commit 083ee5c with the rest of the
stand-in) gave 33.17 mW: cells 15.44 mW (clock network 3.88, leakage
0.67) and register files 17.73 mW, their estimates alone. Sign-off's
32.97 mW is 0.6% below it. Its register files take 17.87 mW: the same
estimates and 0.14 mW of switching on the nets that their read data
drive, which the stand-in's activity did not carry (the sum of the eleven
macros' rows of sign-off's instance power table). Its standard cells take
0.34 mW less, from the activity of another bench's workload run; the
difference was not traced further. The own IR maps at 1.25 times the power
moved from 1.37% to 1.37% on VDD and from 1.86% to 1.85% on VSS; the worst
points are now beside data macros 2 (VDD) and 4 (VSS). The maps in
``runs/`` and in the hand-off folder are now drawn from sign-off's power.

4 Open
======

Nothing of release 2.0.1's sign-off is open: ``signoff/pending`` has no
rows. Open, and listed in the README, for the grade's next layout change:
the global route ends with one gcell edge one track over capacity, over
data macro 6, which the detailed router clears (run 15, section 3.5).
The open items of the bench repair are those of run 17, section 9. The
open items of releases 1.0 and 1.1 are those of run 13.
