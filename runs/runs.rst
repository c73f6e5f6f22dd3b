..
   ==============================================================
   runs.rst  Table of layout and sign-off runs
   ==============================================================

====
Runs
====

1 Table
=======

Each row is one run that decided something. Setup is at SS (0.63 V,
100 C) in ``func`` mode with 5% OCV and the clock uncertainty. Hold is at
SS with ideal clocks before the clock tree, and the worst of the corners
in each mode after it. From run 06 on the figures are sign-off's. Area is
the standard-cell area after the stage, macros apart.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 9 7 9 10 7 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 7377c84
     - synthesis, N_SLOTS 40, 44, 48
     - estimate only
     - not judged
     - not judged
     - not run
     - not run
     - see record
   * - 02
     - 7377c84
     - placement, N_SLOTS 48
     - +16.6
     - 0
     - not judged
     - 21 edges at trial route
     - not run
     - 9,246 (54.01% at floorplan)
   * - 03
     - 2b167ef
     - placement, crossing check
     - not recorded
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
   * - 04
     - f874634
     - placement, N_SLOTS 44 (CI)
     - +34.4
     - 0
     - -9.4
     - not run
     - not run
     - 9,092 (53.92% at floorplan)
   * - 05
     - 3f6225d
     - placement (CI), pin-edge strips
     - +0.8
     - 0
     - -10.0
     - not run
     - not run
     - 9,152 (53.92% at floorplan)
   * - 06
     - 7b88d6e
     - detailed route, partial sign-off
     - +46.3
     - 0
     - +3.3 func, -5.8 shift (FF)
     - 1 edge at global route
     - 0 (router)
     - 9,589
   * - 07
     - ecaa2b6
     - whole sign-off of run 06's layout
     - +46.3
     - 0
     - +3.3 func, -5.8 shift (FF)
     - 1 edge at global route
     - 0
     - 9,589
   * - 08
     - a3294b0
     - whole sign-off, ECO stage in both modes
     - +42.7
     - 0
     - +5.0 func, -3.7 shift (FF)
     - 0
     - 0
     - 9,587
   * - 09
     - 3d77413
     - make signoff, whole sign-off and own checks
     - +40.3
     - 0
     - +4.1 func, +0.6 shift (FF)
     - 0
     - 0
     - 9,556
   * - 10
     - e48fe57
     - make signoff from a clean checkout, SIGNOFF PASS
     - +40.3
     - 0
     - +4.1 func, +0.6 shift (FF)
     - 0
     - 0
     - 9,556
   * - 11
     - c8cc7c1
     - make signoff from a clean checkout, SIGNOFF PASS
     - +34.6
     - 0
     - +5.9 func, +5.9 shift (FF)
     - 0
     - 0
     - 9,563
   * - 12
     - b87cbc3
     - release 1.0, make signoff from a clean checkout, SIGNOFF PASS
     - +34.6
     - 0
     - +5.9 func, +5.9 shift (FF)
     - 0
     - 0
     - 9,563
   * - 13
     - 4d345f3
     - releases 1.0 and 1.1, make signoff from a clean checkout; 1.1 as an
       ECO on 1.0's routed database, SIGNOFF PASS for both
     - +34.6 (1.0), +28.7 (1.1)
     - 0
     - +5.9 (1.0), +12.0 (1.1), both modes (FF)
     - 0
     - 0
     - 9,563 (1.0), 9,829 (1.1)
   * - 14
     - c39f637
     - release 2.0 trial: synthesis at 833 ps and placement with release
       1.0's settings; the clock stage stopped on its window
     - -82.4 (placed, ideal clocks)
     - -14,755
     - not judged
     - not run
     - not run
     - see record
   * - 15
     - ec51352 (layout), 43231a5 (sign-off)
     - release 2.0 closure: LVT tree with BUFx16f, chains by clock gate,
       release 1.0's die and pins, 16 ps routed hold margin; whole
       sign-off SIGNOFF OPEN (bench-bound checks pending)
     - +37.5
     - 0
     - +13.4, both modes (FF)
     - 1 edge at global route (allowed), 0 routed
     - 0
     - 9,554
   * - 16
     - 1109df0
     - releases 1.0, 1.1 and 2.0, make signoff from a clean checkout
     - +34.6 (1.0), +28.7 (1.1), +37.5 (2.0)
     - 0
     - +5.9 (1.0), +12.0 (1.1), +13.4 (2.0), both modes (FF)
     - 0
     - 0
     - 9,563 (1.0), 9,829 (1.1), 9,554 (2.0)
   * - 17
     - 84fbba4
     - the grade's bench repaired: runs at 0.909, 0.833 and 1.25 ns,
       catches, releases 1.0 and 1.1 at 909 ps (make grade-bench-repair)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - 18
     - 84fbba4
     - releases 1.0, 1.1 and 2.0.1, make signoff from a clean checkout;
       release 2.0's layout SIGNOFF PASS with the repaired bench
     - +34.6 (1.0), +28.7 (1.1), +37.5 (2.0)
     - 0
     - +5.9 (1.0), +12.0 (1.1), +13.4 (2.0), both modes (FF)
     - 0
     - 0
     - 9,563 (1.0), 9,829 (1.1), 9,554 (2.0)

2 Records
=========

* 01: ``01_trial_synthesis.rst``, sizing of N_SLOTS.
* 02: ``02_first_placement.rst``, the first placed layout.
* 03: ``03_reset_bypass.rst``, the raw reset seen by the crossing check.
* 04: ``04_placement_ci.rst``, the placed layout that CI rebuilds, with the
  testbench and mutant results of the same run.
* 05: ``05_pin_edge_strips.rst``, low-density strips at the macro pin
  edges and port edges, and what they cost in placed slack.
* 06: ``06_first_route.rst``, the first routed layout and a partial
  sign-off of slack and electrical rules.
* 07: ``07_first_full_signoff.rst``, the first whole sign-off run, with
  the netlist, fill and naming faults that it found.
* 08: ``08_second_full_signoff.rst``, the second whole run, the stitch and
  bench faults, and three trials against global route overflow.
* 09: ``09_third_full_signoff.rst``, ``make signoff`` with every check
  met, and the clock tree trials before it.
* 10: ``10_clean_checkout_signoff.rst``, ``make signoff`` from a clean
  checkout, with SIGNOFF PASS.
* 11: ``11_release_signoff.rst``, ``make signoff`` from a clean checkout
  after the clock window and hold margin changes, with SIGNOFF PASS and
  one own check failing on a stale prediction.
* 12: ``12_release_signoff.rst``, ``make signoff`` from a clean checkout
  of the release 1.0 commit, with the exceptions, worst paths, cells,
  clock gating and hand-off trial of the routed layout.
* 13: ``13_release_1_1_signoff.rst``, ``make signoff`` of both releases
  from a clean checkout, with the ECO's change list, its worst paths, the
  two releases side by side and the drivers without parasitics.
* 14: ``14_grade_trial.rst``, the 1.2 GHz grade synthesized and placed
  with release 1.0's settings, and its failing endpoints by class.
* 15: ``15_grade_closure.rst``, the grade's closure steps, each with the
  report that called for it, its hold repair by class, and its whole
  sign-off on the working tree.
* 16: ``16_release_2_0_signoff.rst``, ``make signoff`` of the three
  releases from a clean checkout.
* 17: ``17_bench_repair.rst``, the grade's bench repaired for any clk_core
  period: the faults, the patch by task, the runs at three periods, the
  catches on scratch copies, the repair on releases 1.0's and 1.1's
  benches, and the synthesized cells by kind.
* 18: ``18_release_2_0_1_signoff.rst``, ``make signoff`` of the three
  releases from a clean checkout, with release 2.0 signed off on the
  repaired bench.

The layout picture ``sundew_omb_final.png`` is drawn by ``make
run-pictures`` (``scripts/layout_picture.py``) from the final DEF of run
12, with the macros by kind, the pin edges, the M9 straps and the bumps.
``sundew_omb_placed.png`` is the placed layout of run 04, drawn by the
layout flow's picture step and scaled to 640 pixels with eight colours.
The IR maps ``sundew_omb_VDD_ir.png`` and ``sundew_omb_VSS_ir.png`` are
those of ``make ir-maps`` in run 12, scaled to 480 pixels by ``make
run-pictures``.

``sundew_omb_eco1_final.png`` and the IR maps ``sundew_omb_eco1_VDD_ir.png``
and ``sundew_omb_eco1_VSS_ir.png`` are those of release 1.1, drawn by ``make
eco-pictures`` from the ECO's final DEF and IR maps of the build that
``runs/signoff.csv`` records, whose final DEF equals run 13's.

``sundew_omb_1200_final.png`` and ``sundew_omb_1200_VDD_ir.png`` and
``sundew_omb_1200_VSS_ir.png`` are those of release 2.0, drawn by ``make
grade-pictures`` from the grade's final DEF (byte for byte run 16's) and,
for the maps, from sign-off's workload power of run 18.
   * - 19
     - 84fbba4
     - the timing group alone on run 18's three final layouts, with the
       grade's audit profiled: its port searches take twice release
       1.0's by the size of its timing graph
     - +34.6 (1.0), +28.7 (1.1), +37.5 (2.0)
     - 0
     - +5.9 (1.0), +12.0 (1.1), +13.4 (2.0), both modes (FF)
     - not run
     - not run
     - not judged
   * - 20
     - f182dcd
     - releases 1.0, 1.1 and 2.0.2, make signoff from a clean checkout;
       the grade at patience 2 and six slots, every audit within a third
       of its time-out, SIGNOFF PASS at all three levels
     - +34.6 (1.0), +28.7 (1.1), +37.5 (2.0)
     - 0
     - +5.9 (1.0), +12.0 (1.1), +13.4 (2.0), both modes (FF)
     - 0
     - 0
     - 9,563 (1.0), 9,829 (1.1), 9,554 (2.0)
   * - 21
     - 9040e1c
     - releases 1.0, 1.1 and 2.0.3, make signoff from a clean checkout
       after the floorplan check and release 1.0's clock root buffers were
       held to the specification; final DEFs byte for byte run 20's,
       SIGNOFF PASS at all three levels; the audits took 49% to 61% of
       their time-outs on a slower machine
     - +34.6 (1.0), +28.7 (1.1), +37.5 (2.0)
     - 0
     - +5.9 (1.0), +12.0 (1.1), +13.4 (2.0), both modes (FF)
     - 0
     - 0
     - 9,563 (1.0), 9,829 (1.1), 9,554 (2.0)
