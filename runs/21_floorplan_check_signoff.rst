..
   ==============================================================
   21_floorplan_check_signoff.rst  make signoff after the floorplan
   check and the clock root buffers were held to the specification
   ==============================================================

===================================================================
Run 21: make signoff of releases 1.0, 1.1 and 2.0.3, clean checkout
===================================================================

1 What was run
==============

A fresh clone of commit 9040e1c, with the locked copy beside it, ran
``make signoff`` (08:35 to 12:47 UTC), which gave this last line:

.. code-block:: text

   make signoff: releases 1.0, 1.1 and 2.0 in 252 minutes, exit status 0

Commit 9040e1c is release 2.0.2 (f182dcd, run 20) with two changes of
guards and the interface and specification text of 9b96284:

* ``root_delay_buffers`` of release 1.0 (``flow/settings.tcl``) ends at
  BUFx16f_ASAP7_75t_R. The three SLVT entries that followed it could win
  the root stage of the clock tree, which keeps the entry that leaves the
  most room in the insertion window, after any change upstream of the
  tree; specification section 14 makes clock buffers LVT or RVT. The
  grade's list already left them out (3e6618b).
* ``scripts/check_floorplan.py`` takes its targets from the
  specification: a 1.5 outline ratio and 54% +- 1 point of utilization
  (section 12.2), mesh ports west, link ports east, AHB, clocks, resets and
  scan north (13.3), 16 chains within 10% (15.1). It took them from
  ``flow/settings.tcl``, the settings that build the floorplan, so a
  change there moved the target with the layout. It now also holds those
  settings to the same targets, to a macro halo of at least 2 um (13.2)
  and to LVT or RVT buffers in every clock buffer list (14). The settings
  are sourced by Tcl as the flow reads them, the grade's after release
  1.0's (410cf18, 9040e1c).

The machine of this run is not run 20's: a 15-core Intel Xeon at
2.0 GHz, on which most of release 1.0's checks ended 1.5 to 2.1 times as
late as in run 20 (section 5).

2 The guards seen to fail
=========================

Before 3e6618b the new clock buffer line failed on release 1.0's own
settings:

.. code-block:: text

   FAIL settings clock buffers: root_delay_buffers offers BUFx3_ASAP7_75t_SL;
   root_delay_buffers offers BUFx8_ASAP7_75t_SL; root_delay_buffers offers
   BUFx12_ASAP7_75t_SL

``scripts/check_floorplan_cases.py`` writes a copy of the settings for
each case of ``tests/cases/check_floorplan_settings.tsv`` (12 cases) and
``tests/cases/check_floorplan_grade_settings.tsv`` (2 cases, the grade's
settings read after release 1.0's), runs the check on the kept bad DEF
and fails unless every listed line fails. In the own check
``layout-check`` of this run all 12 and both grade cases failed as
listed. Among them is the case of settings that had passed the bad DEF
before, with ``aspect_ratio 1.25``, ``target_utilization 0.13``, an empty
``west_ports`` and ``mesh_*`` in ``north_ports``:

.. code-block:: text

   FAIL settings outline: aspect_ratio 1.25 against the specification's 1.5
   FAIL settings utilization: target_utilization 0.13 against the specification's 0.54
   FAIL settings pin sides: west_ports give nothing, the specification mesh_*; ...
   FAIL outline: die 50.000 x 40.000 um, ratio 1.2500 against 1.5
   FAIL utilization (scan inserted, taps excluded): 13.07% of a 1796.3 um2 core, target 54 +- 1 point
   FAIL pin sides: 4 signal pins: mesh_awvalid at (20.00, 40.00) is not on the west edge; rc_valid on M8

The case driver was seen to fail on a case that changes nothing and on a
setting that is not in the file. The Tcl reader gives the same 89 values
as the line reader it replaces for ``flow/settings.tcl``.

3 Verdicts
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
record check too (17 of 17 items each). Sign-off's figures equal run
20's: setup +34.6, +28.7 and +37.5 ps, hold +5.9, +12.0 and +13.4 ps at
FF, power 29.58, 29.86 and 32.97 mW, and the grade's throughput 38.42
GB/s in and out.

The layout check of each level, release 1.0's here:

.. code-block:: text

   PASS settings outline: aspect_ratio 1.5 against the specification's 1.5
   PASS settings utilization: target_utilization 0.54 against the specification's 0.54
   PASS settings pin sides: west, east and north ports as the specification's
   PASS settings chains: 16 chains within 10%
   PASS settings keep-outs: macro_halo_um 2.5 against at least 2.0 um
   PASS settings clock buffers: LVT or RVT buffers only, in cts_buffers,
        cts_root_buffer, root_delay_buffers, hclk_delay_buffer, macro_clock_buffer
   PASS outline: die 177.822 x 118.530 um, ratio 1.5002 against 1.5
   PASS utilization (scan inserted, taps excluded): 53.99% of a 20441.8 um2 core, target 54 +- 1 point
   PASS scan inserted: 0 flops without their scan twin
   PASS macro placement: 11 macros, all R0 or MY on the grid inside the core
   PASS macro keep-outs: 0 cells within 2.5 um of a macro
   PASS pin sides: 867 signal pins on their edges
   PASS routing layers: signals M2-M7, clocks M4-M7, within M7
   PASS scan chains: 16 chains of 854 to 855 flops
   14 passed, 0 failed

The grade's layout check read ``grade/settings.tcl`` after release
1.0's, passed the same six settings lines (its own ``cts_buffers`` and
``root_delay_buffers`` among the clock buffer lists), 53.89%
utilization, 867 pins on their edges and 16 chains of 855 to 856 flops,
14 of 14, and both cases of the grade's settings failed as listed.
Release 1.1's passed 14 of 14, with chains of 854 to 865 flops.

4 Layouts
=========

The final DEFs are byte for byte run 20's:

.. code-block:: text

   c5f29d63b0c4438532b82c768e9ede48  build/layout/final.def        (release 1.0)
   3bab3f36b3fd412b9c86f02277f5a8e5  build/eco1/layout/final.def   (release 1.1)
   d44558d5f901b72993fb420de944109c  build/g1200/layout/final.def  (release 2.0)

Release 1.0's clock tree stage, without the SLVT entries, chose as
before:

.. code-block:: text

   clock tree: -12.2 ps of room in the window without root buffers
   clock tree: root buffer 1 is BUFx8_ASAP7_75t_R, 6.7 ps of room in the window

The stage keeps an entry only when it leaves strictly more room than
those before it, so entries after the winner never changed the result,
and the database is the same. Release 1.1 is the ECO on release 1.0's
routed database and the grade has its own list, so neither could change.
No ECO script or patch became unneeded: ``eco/`` and the grade's patches
run as before.

5 Time
======

``make signoff-times`` on the clone's sign-off folders:

.. code-block:: text

   == sundew_omb: PASS, checks from 08:49:48 UTC, report at 2208 s
      audit func/SS   starts     354 s, ends    2203 s,  30.8 min of a 60-min time-out (51%)
      audit shift/SS  starts     356 s, ends    2198 s,  30.7 min of a 60-min time-out (51%)
   == sundew_omb_eco1: PASS, checks from 09:52:26 UTC, report at 3066 s
      audit func/SS   starts     863 s, ends    3061 s,  36.6 min of a 60-min time-out (61%)
      audit shift/SS  starts     492 s, ends    2647 s,  35.9 min of a 60-min time-out (60%)
   == sundew_omb_1200: PASS, checks from 11:10:08 UTC, report at 4901 s
      audit func/SS   starts     342 s, ends    4333 s,  66.5 min of a 120-min time-out (55%)
      audit shift/SS  starts    1392 s, ends    4896 s,  58.4 min of a 120-min time-out (49%)
   FAIL build/signoff/sundew_omb/timing/func/SS/audit.log: 30.8 min is more than half of the 60-min time-out
   FAIL build/signoff/sundew_omb/timing/shift/SS/audit.log: 30.7 min is more than half of the 60-min time-out
   FAIL build/signoff/sundew_omb_eco1/timing/func/SS/audit.log: 36.6 min is more than half of the 60-min time-out
   FAIL build/signoff/sundew_omb_eco1/timing/shift/SS/audit.log: 35.9 min is more than half of the 60-min time-out
   FAIL build/signoff/sundew_omb_1200/timing/func/SS/audit.log: 66.5 min is more than half of the 120-min time-out
   FAIL: 3 folders, 5 problems

It fails on five of the six audits, all but the grade's shift audit.
Each audit ended within its time-out, and sign-off passed. Beside run 20:

.. code-block:: text

   audit of func at SS    run 20             run 21
   release 1.0            17.4 min (29%)     30.8 min (51%)
   release 1.1            17.3 min (29%)     36.6 min (61%)
   grade                  38.4 min (32%)     66.5 min (55%)
   audit of shift at SS
   release 1.0            16.6 min (28%)     30.7 min (51%)
   release 1.1            15.8 min (26%)     35.9 min (60%)
   grade                  32.1 min (27%)     58.4 min (49%)

Every check took longer, not the audits alone, so the cause is the
machine: release 1.0's bench ended at 896 s against 495 s, its coverage
at 1,018 s against 549 s, its gate runs at 1,515 s against 900 s and its
rule check at 1,053 s against 680 s; of its 23 timed checks, 17 ended
1.5 to 2.1 times as late as in run 20.
Release 1.0's two audits started together at 354 and 356 s, where run 20
started them 439 s apart.

After the run, the timing group of releases 1.0 and 1.1 was run alone on
the clone's final layouts, the two side by side at ``-j 4`` as in run 19
(13:01 to 13:39 UTC), each with its own output folder:

.. code-block:: text

   signoff run signoff/<level>.toml -j 4 --only timing --out <scratch>/t21_<level>

   == sundew_omb: PARTIAL, checks from 13:01:31 UTC, report at 2244 s
      audit func/SS   starts     503 s, ends    2241 s,  29.0 min of a 60-min time-out (48%)
      audit shift/SS  starts     505 s, ends    2173 s,  27.8 min of a 60-min time-out (46%)
   == sundew_omb_eco1: PARTIAL, checks from 13:01:32 UTC, report at 2211 s
      audit func/SS   starts     502 s, ends    2208 s,  28.4 min of a 60-min time-out (47%)
      audit shift/SS  starts     504 s, ends    2169 s,  27.7 min of a 60-min time-out (46%)
   PASS: 2 folders, 0 problems

Each passed its 8 timing checks with run 20's setup and hold. Alone, the
audits of func at SS took 29.0 and 28.4 min, against 19.9 and 19.8 min in
run 19 on run 18's machine: their own cost here is about 1.45 times that,
just under half of the 60-min time-out, and beside the other checks at
``-j 8`` they took 30.8 and 36.6 min. The grade's timing group was not
run alone on this machine; at the same ratio its audit would take about
56 min of its 120.

Each check's end, in seconds from the start of its level's checks:

.. code-block:: text

   check        release 1.0      release 1.1      release 2.0.3
   antenna      not applicable   not applicable   not applicable
   size         pass, 65 s       pass, 93 s       pass, 57 s
   structure    pass, 72 s       pass, 106 s      pass, 60 s
   grid         pass, 149 s      pass, 395 s      pass, 851 s
   design       pass, 98 s       pass, 219 s      pass, 153 s
   frozen       not applicable   pass, 310 s      pass, 178 s
   equiv        pass, 447 s      pass, 501 s      pass, 1074 s
   placement    pass, 109 s      pass, 185 s      pass, 818 s
   lvs          pass, 398 s      pass, 565 s      pass, 313 s
   parasitics   pass, 323 s      pass, 404 s      pass, 311 s
   electrical   pass, 324 s      pass, 404 s      pass, 313 s
   corners      pass, 332 s      pass, 428 s      pass, 316 s
   slack        pass, 331 s      pass, 420 s      pass, 316 s
   macros       pass, 447 s      pass, 1481 s     pass, 1796 s
   crossings    pass, 357 s      pass, 384 s      pass, 818 s
   coverage     pass, 1018 s     pass, 1079 s     pass, 1554 s
   bench        pass, 896 s      pass, 1293 s     pass, 1789 s
   routing      pass, 1231 s     pass, 1256 s     pass, 2614 s
   rtl          pass, 1053 s     pass, 1490 s     pass, 1984 s
   power        pass, 1353 s     pass, 1527 s     pass, 1712 s
   ir           pass, 1573 s     pass, 1859 s     pass, 1977 s
   drc          pass, 1417 s     pass, 1904 s     pass, 2500 s
   gatesim      pass, 1515 s     pass, 1951 s     pass, 2743 s
   mutants      pass, 1670 s     pass, 2069 s     pass, 2988 s
   exceptions   pass, 2206 s     pass, 3064 s     pass, 4900 s
   clocks       pass, 2207 s     pass, 3065 s     pass, 4900 s
   constrained  pass, 2206 s     pass, 3065 s     pass, 4900 s
   sdc          pass, 2208 s     pass, 3066 s     pass, 4901 s
   rebuilt      not applicable   not applicable   not applicable
   levels       not applicable   not applicable   not applicable
   goals        pass, after run  pass, after run  pass, after run
   faults       not applicable   not applicable   not applicable
   record       pass, after run  pass, after run  pass, after run
   lock         pass, 0 s        pass, 0 s        pass, 0 s

6 Open
======

``make signoff-times`` fails on this run: on this machine five of the six
timing audits took more than half of their time-outs beside the other
checks, which left 29.2 min (1.0), 23.4 min (1.1) and 53.5 min (grade)
to the time-outs of their func audits. Alone, release 1.0's and 1.1's
audits took just under half (48% and 47%), so on this machine the
margin to a time-out rests on the audits' own cost, not on the other
checks beside them. Nothing of the sign-off is open: ``signoff/pending``
has no rows. The open items of release 2.0.2 stand (run 20, section 5).
