..
   ==============================================================
   15_grade_closure.rst  Closure and sign-off of the 1.2 GHz grade
   ==============================================================

====================================================
Run 15: closure and sign-off of the 1.2 GHz grade
====================================================

1 What was run
==============

From the trial of run 14 the grade was laid out again, each time from
synthesis to the routed and filled database (``make grade-layout`` in
``build/g1200``, or the same make call with another settings file in a
scratch build folder), about 4 minutes a layout at 4 threads. Each change
below was called for by a report of the layout before it. The last layout
is that of commit ec51352; its whole sign-off ran with ``--record``
on commit 43231a5 (``signoff run signoff/sundew_omb_1200.toml -j 8
--record``), and ``make grade-signoff`` ran the own checks, the hand-off
trial and the abstract comparison on it. The figures of the layout runs
are the router's own, on its placement, route or extraction estimate;
those of section 7 are sign-off's.

2 Before and after by class
===========================

The table gives the worst setup slack of each class of
``scripts/path_classes.tcl`` in ``func`` at SS: before, at placement with
ideal clocks in run 14 (``make BUILD=build/trial GRADE_SETTINGS=flow/settings.tcl
grade-classes CLASSES_STAGE=6_repair CLASSES_SLACK_MAX=100000``), and after,
on the routed layout with its clock tree and sign-off's SS parasitics
(``make grade-classes CLASSES_STAGE=10_finish
CLASSES_PARASITICS=build/signoff/sundew_omb_1200/parasitics/SS.spef
CLASSES_SLACK_MAX=100000``). The line read is timed on its own through the
register files' read data.

=========  ==================  ==================  ===================================================
Class      Before (ps)         After (ps)          Worst path after
=========  ==================  ==================  ===================================================
mesh       +13.18              +36.59              ``mesh_bready`` to ``u_response.g_entry[9].older_any_q``
link       +122.19             +68.80              ``u_packetizer.rc_data[9]`` to ``rc_data[9]``
gather     -82.41 (364 fail)   +43.87              ``u_gather.first_round[6][7]`` to ``second_round[1][3]``
response   -51.22 (32 fail)    +51.72              ``u_response.lines_pending[12][3]`` to ``mesh_bid[10]``
bridge     +32.82              +51.18              ``u_csr.g_counter[2].count[1]`` to ``count[31]``
other      -59.55 (9 fail)     +45.30              ``u_region_table.g_region[7].stored[20]`` to ``u_axi_ingress.a1_lookup[11]``
line read  +425.07             +505.82             register file 5 ``rdata_out[29]`` to ``u_packetizer.line_data[349]``
=========  ==================  ==================  ===================================================

The port classes lose slack from before to after because the port
budgets then count from the propagated clock at the registers, and the
link's worst port register lies late in the window. The worst path of
each class, in full, is in ``build/g1200/classes/10_finish.rpt`` of the
run; sign-off's worst paths are in section 7.

3 Closure steps
===============

3.1 Clock tree
--------------

Called for by the trial's clock stage: the LVT tree of release 1.0 put
the clk_core registers at 334.0 to 356.5 ps before any root buffer, over
the 350 ps limit (run 14, section 4). A first run with SLVT tree buffers
(262.5 to 286.8 ps, then lifted by root buffers to 307.8 to 341.5 ps)
routed with setup +18.2 ps, but the plan keeps clock buffers in LVT or
RVT, so it was dropped. Three LVT trees were tried with the chains of
section 3.2, each to the window check of the clock stage (floor 305 ps,
top 350 ps, on the placement estimate):

==============================  ================================  ===============
Tree                            Registers after the root buffers  Room in window
==============================  ================================  ===============
max slew 60 ps                  341.4 to 362.0 ps before roots    stopped
max skew 40 ps                  300.3 to 341.4 ps                 0.3 ps
BUFx16f, BUFx12, BUFx8 (LVT)    307.0 to 346.5 ps                 3.5 ps
==============================  ================================  ===============

The grade takes BUFx16f at the upper levels. Its root delay buffers are
limited to LVT and RVT (release 1.0's list also offers SLVT sizes, of
which one band-40 trial chose one). On the final layout the own clock
check gives clk_core registers at 312.0 / 327.1 / 340.6 ps at SS (min,
mean, max) and the port registers at 320.9 to 339.6 ps. Worse: the room
at the window's top is 9.4 ps at SS, against 9.4 ps in release 1.1.

3.2 Scan chains by clock gate
-----------------------------

Called for by ``make hold-classes`` on the first routed grade layout: of
2,559 hold buffers, 1,773 sat on scan inputs between clk_core registers,
and of the 1,747 chain links with hold buffers 1,726 joined registers
behind different clock gates (a scratch count of chain links by the clock
gate and leaf net of both ends), whose branches are clocked tens of
picoseconds apart. In that layout, stitched as release 1.0's, 8,685 of
13,547 links changed gate. The stitch now orders each half-strip run of a chain in 20 um bands
and keeps the registers of one gate together in a band
(``scan_gate_band_um``). With the final settings otherwise unchanged:

==========================  ==================  ==================  ===========
Stitch                      Links across gates  Hold buffers, tree  Overflow
==========================  ==================  ==================  ===========
by height only (1.0's)      8,685 (first)       4,412               2 edges
bands of 20 um              2,080               1,015               1 edge
==========================  ==================  ==================  ===========

Bands of 10 um gave 1,287 hold buffers at the tree and bands of 40 um 853,
but with the LVT tree the 40 um and 120 um bands left the clock window
1.5 ps short, so 20 um stands. Chains stay 855 to 856 flops. Worse: the
scan nets run back and forth inside a band, which the chain trace and the
shift simulation of the own checks accept.

3.3 Delay cells on scan inputs
------------------------------

Tried with the final settings: before the general hold repair, every
scan input that missed hold got an HB1xp67 delay cell, up to four rounds.
196 delay cells went in and the hold cells of the routed layout came to
2,255 (2,059 buffers of 157.6 um2 and 196 delay cells of 11.4 um2), against
2,219 buffers of 171.0 um2 without them: 1.1% less area for 36 more cells.
Not taken; the setting stays off.

3.4 Die and pins of release 1.0
-------------------------------

Called for by the first whole sign-off of the grade: the frozen check
found 843 of 867 signal pins moved and 814 out of order against release
1.1, since the floorplan placed the pins from the grade's own netlist. The
floorplan now takes the die and every signal pin's layer, centre and size
from release 1.0's floorplan DEF. After: 867 of 867 pins and the 11 macro
places equal release 1.0's, and sign-off's frozen check passed 4 of 4
(ports, pins, pin order, outline). The placement changed with the pins;
setup at the tree stage went from +18.6 to +31.1 ps.

3.5 Global route
----------------

In seven of the grade's nine global routes one gcell edge ended one track
over: at 110.0 um, 42.8 um, over data macro 6, where the macro blocks M2
and M4 and the east end of a macro-grid M6 strap takes most of the M6
tracks, leaving one. The grade's global route may end with that one edge
over (``GRADE_OVERFLOW_LIMIT`` of ``grade/grade.mk``); release 1.0's limit
stays 0. The detailed router routed every such layout with 0 violations,
and sign-off's routing and DRC checks passed on the final layout.

3.6 Routed hold margin
----------------------

Called for by the routed report with a 14 ps margin: the routed repair
ended at +14.03 ps on its own view, and the final reading, with the port
reference register chosen again, gave +11.76 ps on mesh input paths
(``mesh_awaddr[26]`` into ``u_axi_ingress.spare_request[41]``). The margin
went to 16 ps. After: the router's final reading +14.98 ps at FF in
``func`` and +15.89 ps in ``shift``, sign-off's +13.4 ps in both.
Worse: the routed repair added 1,153 cells.

4 Hold repair by class
======================

``make hold-classes`` on the final netlists gives the hold buffers of
each endpoint kind and clock pair. The grade's table:

================  ==================  ========  =======  ==========
Kind              Launch              Capture   Buffers  Area (um2)
================  ==================  ========  =======  ==========
scan input        clk_core            clk_core  1,093    81.7
scan input        hclk                hclk      79       5.8
scan input        port                clk_core  31       2.7
scan input        port                hclk      19       1.8
functional data   clk_core and ports  clk_core  467      37.5
functional data   ports               clk_core  343      27.0
functional data   hclk and ports      hclk      112      8.6
functional data   both clocks, ports  clk_core  52       4.3
functional data   ports               hclk      22       1.7
functional data   both clocks, ports  hclk      1        0.1
total                                           2,219    171.0
================  ==================  ========  =======  ==========

No hold buffer serves a macro input: the register files keep their clock
lead (44.9 to 58.5 ps at FF). The functional chains all pass through
logic, mostly the reset gate ahead of a D pin, so their launch is the
union of the registers and ports in the cone. Release 1.0 had 3,415 hold
buffers (256.7 um2), 2,656 of them on scan inputs; release 1.1 had 6,835
(508.2 um2), 3,420 of them added by its ECO.

5 Levers by class
=================

The table gives the levers that closed each class that failed in run 14,
in the order of section 18.5 of the specification.

==========  ===================================================================
Class       Levers used
==========  ===================================================================
gather      sizing and threshold swaps of the repair after the tree, with
            propagated clocks; no placement region, no RTL change
response    the same
other       the same
mesh, link  none needed; the port registers stay in the window
==========  ===================================================================

The repair after the tree resized 35,816 instances (5,710 up, 3,586 down,
26,520 threshold swaps) and added 1,282 buffers for 1,289 it removed;
SLVT ended at 6.8% of cells. No useful skew was set by
hand, and no RTL patch was needed, so ``grade/`` holds none.

6 Release 1.1 against release 2.0
=================================

The table gives release 1.1 from run 13 and release 2.0 from this run,
both from sign-off's ``report.json`` and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 13)
     - Release 2.0 (run 15)
   * - clk_core period
     - 909 ps
     - 833 ps
   * - Setup, func, SS
     - +28.7 ps
     - +37.5 ps (``mesh_bready`` into ``u_response``)
   * - Hold, func, FF
     - +12.0 ps
     - +13.4 ps (``mesh_awid[2]`` into ``u_axi_ingress.spare_request[65]``)
   * - Hold, shift, FF
     - +12.0 ps
     - +13.4 ps
   * - Setup, shift, SS
     - +1,727.0 ps
     - +1,783.1 ps
   * - clk_core registers at SS (min / mean / max)
     - 302.1 / 318.3 / 340.6 ps
     - 312.0 / 327.1 / 340.6 ps
   * - Mesh and link port registers at SS
     - 306.4 to 324.0 ps
     - 320.9 to 339.6 ps
   * - Macro clock lead at FF
     - 44.1 to 56.3 ps
     - 44.9 to 58.5 ps
   * - SLVT share by count
     - 4.9% (3,061 of 63,078)
     - 6.8% (3,803 of 56,102)
   * - SLVT share by cell area
     - 3.0% (296.3 of 9,829.4 um2)
     - 4.1% (388.9 of 9,554.5 um2)
   * - Cells at synthesis / placed
     - 50,716 / 63,078
     - 48,201 / 56,102
   * - Hold buffers
     - 6,835 (508.2 um2)
     - 2,219 (171.0 um2)
   * - Standard-cell area
     - 9,829.4 um2
     - 9,554.5 um2
   * - Wire length / vias
     - 473,685 um / 650,238
     - 471,449 um / 632,078
   * - Wire capacitance at SS
     - 77.45 pF
     - 74.73 pF
   * - Workload power at SS
     - 29.86 mW (clock 3.11, leakage 0.52, register files 16.31)
     - not measured by sign-off (section 7); 33.17 mW with the start-up-mended workload on the routed netlist (cells 15.44, of them clock 3.88 and leakage 0.67; register files 17.73)
   * - IR at 1.25 x the workload power
     - VDD 1.45%, VSS 1.83% (own maps)
     - VDD 1.37%, VSS 1.86% (own maps from the stand-in power, 41.47 mW at 1.25 x)
   * - Scan chains
     - 16 of 854 to 865 flops, 7 lockup latches
     - 16 of 855 to 856 flops, 6 lockup latches
   * - Timed / excepted endpoints
     - 58,738 / 27,766
     - 58,736 / 27,762

7 Sign-off of the grade
=======================

The whole sign-off of the final layout, with ``--record`` (commit 43231a5),
ended with this line:

.. code-block:: text

   SIGNOFF OPEN sundew_omb_1200 (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, power, ir, goals; not applicable: antenna,
   rebuilt, levels, faults, record

Every check that needs the locked bench at 833 ps is open, with its row in
``signoff/pending``: the bench (7 of 16 items; 9 of 12 runs fail for the
start-up and sweep reasons of section 18.8 of the specification), the gate
runs (6 of 24), coverage and mutants (their clean workload run fails),
power and IR (the workload run sends no line), and the two throughput goals
(no figure). The other goals passed: die 21,077 um2, core 20,442 um2, hold
+13.4 ps against +10 ps. The frozen check passed 4 of 4 against release
1.1's final DEF. The record check had nothing to compare in the recording
run; the rows are in ``runs/signoff.csv``.

The own checks ran on the same layout before the exception predictions
were renewed: 7 of 9 passed. ``exception-report`` failed because its
predictions named the one-period bounds as ``set_max_delay 909``; renewed
in commit 43231a5, it passed 12 of 12 on the same netlist. ``ir-maps``
failed for want of sign-off's instance power, and the hand-off trial, which
takes the IR maps, did not run. The abstract comparison passed 7 of 7: size,
869 pins with their directions, layers and shapes, the obstructions of 15
layers, and the 80 VDD and 70 VSS landing points equal release 1.1's.

The start-up-mended bench (``make grade-bench-standin``) passed 10 of the
12 runs at 833 ps on the grade's RTL, with ``FIGURE ingress_gbps 38.42`` and
``FIGURE egress_gbps 38.42``; the two reset sweeps still fail on their
phase.

8 Open
======

- Sign-off of release 2.0 is open, not passed: the locked bench cannot run
  at 833 ps, so throughput, coverage, mutants, gate runs, power and IR are
  not judged by sign-off. The stand-in runs are apart from sign-off and
  do not count as it.
- Workload power and IR of release 2.0: stand-in figures, not sign-off's: 33.17 mW at SS and, at 1.25 times it, VDD 1.37% and VSS 1.86% of drop, from the start-up-mended workload on the routed netlist (``make grade-power-standin``); the register files' read data carry no activity there, about 0.5% of the power, and their own power is the specification's estimate.
- The grade's global route ends with one gcell edge one track over
  capacity (section 3.5), which the detailed router clears.
- Hold is +13.4 ps on one RC set, as in release 1.1.
- The weaknesses of releases 1.0 and 1.1 stand (DRC on 44 of 216 windows,
  LVS without devices, register files typical only, at-speed capture not
  timed, two mutant survivors).
