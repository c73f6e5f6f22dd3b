..
   ==============================================================
   14_grade_trial.rst  Trial of the 1.2 GHz grade through placement
   ==============================================================

====================================================
Run 14: trial of the 1.2 GHz grade through placement
====================================================

1 What was run
==============

Release 1.1's RTL (the patches of ``eco/`` applied to a copy) was
synthesized at SS for clk_core at 833 ps and laid out through placement
and its repair with release 1.0's layout settings: scan flops swapped and
stitched, the 238 clock gates of the RTL, 5% OCV and the clock
uncertainty of the constraints (27 ps setup, 8 ps hold), ideal clocks.
The commands, on commit c39f637, with ``flow/settings.tcl`` named as the
grade's settings so that release 1.0's settings stand unchanged::

   make BUILD=build/trial GRADE_SETTINGS=flow/settings.tcl grade-classes CLASSES_STAGE=6_repair
   make BUILD=build/trial GRADE_SETTINGS=flow/settings.tcl grade-do TARGET=build/trial/g1200/layout/7_cts.odb

The first gave the same figures as the first trial on the working tree
before that commit. ``scripts/path_classes.tcl`` sorted every failing
setup endpoint of ``func`` at SS into one class, by the first rule its
worst path meets (the script's header gives the rules).

2 Synthesis
===========

Synthesis took 9 s. Its figures (``build/trial/g1200/synth/figures.txt``)
are given beside release 1.1's at 909 ps.

=============================  ==============  ==============
Figure                         909 ps (1.1)    833 ps (trial)
=============================  ==============  ==============
Cells                          50,716          48,201
Registers                      13,690          13,690
Clock gates                    238             238
Cell area (um2)                7,738.6         7,706.4
SLVT cells                     4.2%            3.9%
Estimated setup slack          +4.0 ps         +3.2 ps
=============================  ==============  ==============

Synthesis met its own estimate at both periods, by a few picoseconds, and
the design rules of the estimate leave wide nets to layout.

3 Placement: the before-table
=============================

After placement, scan stitching and the placed repair (stage 6_repair,
ideal clocks, placement parasitics) the worst setup slack was -82.41 ps
and the total -14,754.9 ps. The table sorts the 405 failing endpoints by
class.

=========  =========  ==========  ===========  ===================================================================
Class      Endpoints  Worst (ps)  Total (ps)   Worst path
=========  =========  ==========  ===========  ===================================================================
mesh       0          none        none
link       0          none        none
gather     364        -82.41      -13,458.6    ``u_axi_ingress.beat[301]`` to ``u_gather.valid_slots[5]``
line       0          none        none
response   32         -51.22      -979.2       ``u_gather.g_slot[28].line_q[19]`` to ``u_response.last_done[16]``
bridge     0          none        none
other      9          -59.55      -317.1       ``u_axi_ingress.beat[301]`` to ``u_axi_ingress.queue_count[2]``
=========  =========  ==========  ===========  ===================================================================

The gather endpoints are the buffer choice (``buffer_next``,
``buffer_candidate_onehot``, 64 each), the buffer free list (64), the
closing marks and candidates (44 and 44), the slot valid bits, the
candidate (35), the write buffer and the valid-slot count. The worst
path runs 848.7 ps against 766.3 ps required: the beat's line address
in W2 (``beat[301]``, fanout 29 through one inverter) is compared with
the slots, the hit is reduced through OR and AND trees, and the result
enters the count of valid slots, a chain of five MAJ cells that only
STATUS reads. Its last part, from the hit (580.7 ps) on, reads:

.. code-block:: text

   580.71 v _054920_/Y (NAND3x2_ASAP7_75t_SL)
   609.46 v rebuffer6472/Y (BUFx2_ASAP7_75t_SL)
   651.29 v _063205_/Y (OR2x4_ASAP7_75t_SL)
   695.86 v _063209_/Y (MAJx2_ASAP7_75t_SL)
   ...
   813.15 v _063223_/Y (MAJx2_ASAP7_75t_L)
   848.72 ^ u_gather.valid_slots[5]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
   766.31   data required time (833 - 27 uncertainty - 39.7 setup)

The response endpoints are the 32 done marks (``last_done``) that W2
sets in the cycle of its decision; their worst path shares the hit
trees of the gather loop from a slot's line address on. The other nine
are the W beat queue counters of the AXI ingress, which the W2 accept
feeds. The mesh, link, line-read and register-bridge classes had no
failing endpoint with ideal clocks, where the port budgets count from a
clock arrival of 0.

4 Clock tree with release 1.0's settings
========================================

The clock tree stage with release 1.0's LVT tree buffers stopped on its
own check of the clock window:

.. code-block:: text

   [INFO CTS-0901]  Latency 334.0 - 356.5 ps, skew 22.5 ps, largest slew at a register 50.0 ps
   clock tree: -3.4 ps of room in the window without root buffers
   Error: cts.tcl, 318 clock tree: the port registers or the latest register lie outside 305 350 ps

The first build of the tree gave 303.7 to 336.6 ps. The second, after the
clock gates were sized, gave 334.0 to 356.5 ps, 30 ps later, with the
latest register over the 350 ps insertion limit before any root buffer.
Root buffers only add delay, so none could bring the window back. The port paths were therefore not timed
with propagated clocks in this run.

5 Findings
==========

1. The gather loop is the grade's main class: 364 of 405 endpoints, worst
   -82.4 ps. Its worst path ends in the count of valid slots, which only
   STATUS reads; the loop's own decision (closing marks, candidates,
   buffer choice) misses by up to about 80 ps.
2. The response unit's done marks share the loop's compare and miss by up
   to 51.2 ps.
3. No port, line-read or register-bridge path failed at placement.
4. The LVT clock tree of release 1.0 is too long for the 350 ps insertion
   limit in this placement.

Not judged in this run: timing with propagated clocks, hold, routing,
and power. The levers are planned in the specification (section 18).
