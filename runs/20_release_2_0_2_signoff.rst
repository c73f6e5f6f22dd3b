..
   ==============================================================
   20_release_2_0_2_signoff.rst  make signoff with the grade's audit given room
   ==============================================================

=========================================================================
Run 20: make signoff of releases 1.0, 1.1 and 2.0.2 from a clean checkout
=========================================================================

1 What was run
==============

A fresh clone of commit f182dcd, with the locked copy beside it, ran
``make signoff`` (22:57 to 01:31 UTC), which gave this last line:

.. code-block:: text

   make signoff: releases 1.0, 1.1 and 2.0 in 152 minutes, exit status 0

Commit f182dcd is release 2.0.1 with two changes to the grade's sign-off
only (run 19, section 5): ``patience = 2`` in
``signoff/sundew_omb_1200.toml``, for the timing audit's own cost, and
six job slots in place of eight. The final DEFs are byte for byte run
18's: MD5 c5f29d63b0c4438532b82c768e9ede48 (release 1.0),
3bab3f36b3fd412b9c86f02277f5a8e5 (release 1.1) and
d44558d5f901b72993fb420de944109c (release 2.0). ``make signoff-times``
(commit a6c6212) was then run on the clone's sign-off folders.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS sundew_omb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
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

The lock check passed at all three levels (3 of 3 items each), and the
record check too (17 of 17 items each). Every figure equals run 18's:
setup +34.6, +28.7 and +37.5 ps, hold +5.9, +12.0 and +13.4 ps at FF,
power 29.58, 29.86 and 32.97 mW, and the grade's throughput 38.42 GB/s in
and out.

3 Audits
========

``make signoff-times`` gives each audit's start and end in seconds from
the start of its level's checks, and its share of the time-out:

.. code-block:: text

   == sundew_omb: PASS, checks from 23:05:30 UTC, report at 1756 s
      audit func/SS   starts     712 s, ends    1754 s,  17.4 min of a 60-min time-out (29%)
      audit shift/SS  starts     273 s, ends    1268 s,  16.6 min of a 60-min time-out (28%)
   == sundew_omb_eco1: PASS, checks from 23:50:03 UTC, report at 1224 s
      audit func/SS   starts     181 s, ends    1221 s,  17.3 min of a 60-min time-out (29%)
      audit shift/SS  starts     181 s, ends    1131 s,  15.8 min of a 60-min time-out (26%)
   == sundew_omb_1200: PASS, checks from 00:29:00 UTC, report at 3009 s
      audit func/SS   starts     702 s, ends    3006 s,  38.4 min of a 120-min time-out (32%)
      audit shift/SS  starts     518 s, ends    2445 s,  32.1 min of a 120-min time-out (27%)
   PASS: 3 folders, 0 problems

Every audit ended within a third of its time-out. Beside the run that
failed and run 18:

.. code-block:: text

   audit of func at SS    failing run        run 18 (-j 8)      run 20
   release 1.0            31 min             18.1 min           17.4 min
   release 1.1            36 min             18.0 min           17.3 min
   grade                  stopped at 60      44.8 min           38.4 min
                          (60-min time-out)  (60-min time-out)  (120-min time-out)

At six slots the grade's audit took as long as with the timing group
alone (38.7 minutes, run 19), against 44.8 minutes beside eight slots in
run 18. It waited 702 s for a slot, where it waited 378 s in run 18, and
the grade's other checks ended at 2,274 s, 12 minutes before it, so the
level's checks took 3,009 s against 3,069 s.

4 Check ends
============

Each check's end, in seconds from the start of its level's checks, as
``make signoff-times`` prints it; goals and record run after the others.

.. code-block:: text

   check        release 1.0      release 1.1      release 2.0.2
   antenna      not applicable   not applicable   not applicable
   size         pass, 36 s       pass, 60 s       pass, 53 s
   structure    pass, 38 s       pass, 69 s       pass, 57 s
   grid         pass, 54 s       pass, 78 s       pass, 101 s
   design       pass, 59 s       pass, 124 s      pass, 139 s
   frozen       not applicable   pass, 142 s      pass, 174 s
   equiv        pass, 275 s      pass, 278 s      pass, 218 s
   placement    pass, 39 s       pass, 40 s       pass, 227 s
   lvs          pass, 190 s      pass, 270 s      pass, 321 s
   parasitics   pass, 212 s      pass, 178 s      pass, 441 s
   electrical   pass, 212 s      pass, 177 s      pass, 441 s
   corners      pass, 214 s      pass, 181 s      pass, 444 s
   slack        pass, 214 s      pass, 181 s      pass, 444 s
   macros       pass, 488 s      pass, 201 s      pass, 551 s
   crossings    pass, 78 s       pass, 162 s      pass, 604 s
   coverage     pass, 549 s      pass, 546 s      pass, 1217 s
   bench        pass, 495 s      pass, 524 s      pass, 1386 s
   routing      pass, 924 s      pass, 576 s      pass, 1563 s
   rtl          pass, 680 s      pass, 1005 s     pass, 1682 s
   power        pass, 642 s      pass, 901 s      pass, 1730 s
   ir           pass, 978 s      pass, 1050 s     pass, 1891 s
   drc          pass, 872 s      pass, 1009 s     pass, 1957 s
   gatesim      pass, 900 s      pass, 1028 s     pass, 2125 s
   mutants      pass, 1048 s     pass, 1131 s     pass, 2274 s
   exceptions   pass, 1756 s     pass, 1223 s     pass, 3008 s
   clocks       pass, 1756 s     pass, 1223 s     pass, 3008 s
   constrained  pass, 1756 s     pass, 1223 s     pass, 3008 s
   sdc          pass, 1756 s     pass, 1224 s     pass, 3009 s
   rebuilt      not applicable   not applicable   not applicable
   levels       not applicable   not applicable   not applicable
   goals        pass, after run  pass, after run  pass, after run
   faults       not applicable   not applicable   not applicable
   record       pass, after run  pass, after run  pass, after run
   lock         pass, 0 s        pass, 0 s        pass, 0 s

Against the failing run, where the grade's crossings ended at 945 s, its
gate runs at 2,031 s and its mutants at 2,200 s (release 1.0: 154, 1,368
and 1,471 s), the grade's checks here ended at 604, 2,125 and 2,274 s and
release 1.0's at 78, 900 and 1,048 s.

5 Open
======

Nothing of release 2.0.2's sign-off is open: ``signoff/pending`` has no
rows. The grade's audit takes about twice release 1.0's by the size of
its timing graph (run 19, section 4); why the timer merges fewer of the
gather slots' arrivals at the grade was not traced. The open items of
release 2.0.1 stand (run 18, section 4).
