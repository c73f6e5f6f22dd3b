..
   ==============================================================
   13_release_1_1_signoff.rst  make signoff of releases 1.0 and 1.1
   ==============================================================

===================================================================
Run 13: make signoff of releases 1.0 and 1.1 from a clean checkout
===================================================================

1 What was run
==============

A fresh clone of commit 4d345f3 ran ``make signoff`` without ``--record``
in 85 minutes (20:53 to 22:18 UTC): synthesis and the layout of release 1.0 to GDS, its hand-off
views, its whole sign-off, nine own checks and hand-off trial, then the
synthesis of the patched RTL, the ECO stage on release 1.0's routed
database, the GDS of release 1.1, its hand-off views, its whole sign-off
(``signoff/sundew_omb_eco1.toml``), nine own checks and hand-off trial.
The record check of each level compared its figures with
``runs/signoff.csv``; the rows of ``sundew_omb_eco1`` come from a whole
sign-off with ``--record`` on a build of commit 33eb9c5 whose final DEF is
byte for byte that of this run (MD5 3bab3f36b3fd412b9c86f02277f5a8e5).
The layout of release 1.0 is byte for byte run 12's (MD5 of the final DEF
c5f29d63b0c4438532b82c768e9ede48). The log gives these lines, release
1.0's summary first and then release 1.1's checks.

.. code-block:: text

   SIGNOFF PASS sundew_omb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed
   
   sundew_omb_eco1:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  frozen       6 of 6 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        42 of 42 items passed, 243 s
   PASS  corners      11 of 11 items passed, 251 s
   PASS  crossings    9 of 9 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  macros       11 of 11 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 804 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  routing      5 of 5 items passed, 1105 s
   PASS  coverage     3 of 3 items passed, 1127 s
   PASS  gatesim      24 of 24 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  exceptions   3 of 3 items passed, 1429 s
   PASS  constrained  19 of 19 items passed, 1429 s
   PASS  clocks       16 of 16 items passed, 1429 s
   PASS  sdc          21 of 21 items passed, 1430 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sundew_omb_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

The DRC deck ran on 44 of the die's 216 windows in each level, with no
other draw (``--seed``), and LVS traced metal to the pins without
extracting devices. The register files are black boxes with typical-only
timing, so paths through them, the power and the IR figures are
estimates. Equivalence was compared with ``scan_en`` at 0.

2 The change
============

``scripts/eco_patch.py`` compared the synthesized netlist of release 1.0
(50,654 cells) with that of the patched RTL (50,716 cells) on 30,668
endpoints, the register, clock-gate and macro inputs and the output
ports, by simulating 16,384 random patterns from every register output,
macro output and input port with ``scan_en`` at 0. It found 16 new
registers, the LATE flops ``u_region_table.g_region[n].stored[90]``, and
two endpoints whose next state changed: ``u_axi_ingress.a1_lookup[19]``,
the Bufferable bit of the lookup register, and
``u_reg_bridge.rdata_hold[3]``, bit 3 of the held read data. Every other
endpoint kept its function, although synthesis mapped much of the rest of
the netlist to other gates.

The cones of the 18 endpoints in the patched netlist were built against
the routed netlist of release 1.0. 129 of their nets had a net of the
layout with the same function, 11 of them inverted, and were taken from
the layout. The rest needs 110 gates, which the table divides by the
endpoint that they feed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Endpoints
     - Gates
     - Function
   * - ``a1_lookup[19]`` (Bufferable)
     - 51
     - LATE of each region gated by its first-match term, the OR of the
       16 and the AND with ``mesh_awcache[0]``
   * - the 16 LATE flops
     - 29
     - write of ATTR bit 3 into the selected region, hold, core reset
   * - ``rdata_hold[3]``
     - 26
     - read-back of LATE through the region select, merged with bit 3 of
       the other registers
   * - shared by the lookup and the LATE flops
     - 4
     - region and word decode
   * - all
     - 110
     - 28 INVx1 (11 of them for reused nets of the other polarity), 19
       OA332x1, 16 AO21x1 and 47 others

With the 16 flops, as SDFHx1 scan twins, the change needs 126 cells.
After the patch, 20 gates of release 1.0 drove nothing, the old cones of
bit 3 of the read data and of the Bufferable bit, and were removed. Sign-
off's frozen check lists them under ``except`` with that reason.

``flow/eco1.tcl`` placed the 126 cells at the mean of their neighbours and
legalized them with every cell of release 1.0 locked; 13 of them took a
free site up to 16.9 um away, since the region table is dense. Each new
flop went into a chain just ahead of the nearest scan flop of clk_core
whose scan input came from another clk_core scan flop: 5 into chain 3 and
11 into chain 4, which now hold 860 and 865 flops (854 to 855 before).
The wires of 348 touched nets were taken up and routed again.

The routed repair then ran with every cell of release 1.0 marked
do-not-touch and locked, a setup aim of 15 ps and a hold aim of 14 ps in
both modes. It added 3,424 cells: 3,420 hold buffers (2,602 endpoints in
the first round, 23 and 3 in the next two), 3 repair buffers and 1
slew buffer, and resized 22 of the new cells. The hold aim raised the hold
of release 1.0's routed database from +8.0 ps (the router's extraction)
to +14.0 ps, since sign-off read hold 2.0 to 2.5 ps below the router on
these layouts; at a hold aim of 13 ps a first trial added 2,759 cells and
sign-off read +10.5 ps, which left too little in hand. Fill came last.

The table gives the change list from sign-off's frozen figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Run 13
     - Derived from
   * - ``cells_moved``
     - 0
     - goal at most 0
   * - ``cells_resized``
     - 0
     - no cell of 1.0 resized
   * - ``cells_added``
     - 3,550
     - 126 of the change and 3,424 of the repair; goal at most 3,550
   * - ``cells_removed``
     - 20
     - the 20 gates without loads; goal at most 20
   * - ``nets_rerouted``
     - 7,468
     - 348 touched by the patch, and the nets of the repair buffers and
       those that the router moved to make room

3 Worst paths through the change
================================

``make eco-paths`` (``scripts/eco_paths.tcl``) reports, on sign-off's
parasitics of release 1.1, the worst setup path at SS and hold path at FF
through the patch's gates and into its flops, and the worst setup path
from ``mesh_bready`` in both releases. The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 28 42 12 18

   * - Check
     - Path
     - Slack
     - Release
   * - setup through the patch, SS
     - ``u_region_table.g_region[12].stored[17]`` to
       ``u_axi_ingress.a1_lookup[19]``: the region-12 compare of release
       1.0 down to its match term ``_060413_`` (reused), then
       ``eco1_cell_86`` (AO32), ``eco1_cell_87`` (INV) and
       ``eco1_cell_184`` (AND5); arrival 1,124.4 ps
     - +28.71 ps
     - 1.1
   * - setup into the new flops, SS
     - ``u_reset_sync.stage2`` to ``u_region_table.g_region[3].stored[90]``
     - +274.28 ps
     - 1.1
   * - hold through the patch, FF
     - ``u_reg_bridge.rdata_hold[3]`` to itself, through the new read-back
       gates
     - +50.04 ps
     - 1.1
   * - hold into the new flops, FF
     - ``u_region_table.g_region[10].stored[90]`` to itself
     - +66.34 ps
     - 1.1
   * - setup from ``mesh_bready``, SS
     - ``mesh_bready`` to ``u_response.g_entry[15].older_any_q``, arrival
       1,119.03 ps
     - +34.20 ps
     - 1.0
   * - setup from ``mesh_bready``, SS
     - the same path, arrival 1,119.87 ps
     - +33.82 ps
     - 1.1
   * - hold from ``mesh_bready``, FF
     - ``mesh_bready`` to ``u_response.issued[29]``
     - +29.81 ps
     - 1.1

The worst setup path of release 1.1 is the change's own: sign-off's slack
check gives it as +28.7 ps, from ``main_request`` or the region registers
through the region compare to the Bufferable bit. The path from
``mesh_bready`` into the response unit, release 1.0's worst, lost 0.38 ps
to the wires and buffers around it; its cells are release 1.0's, as the
change adds no logic to the response unit. Sign-off's own slack check read
this path as +34.6 ps in release 1.0, and these reports read it 0.4 ps
lower, since they time the SDC in plain OpenSTA with sign-off's
parasitics rather than within sign-off. The reports were made by the
committed ``scripts/eco_paths.tcl`` on run 13's build after the run.

4 Release 1.0 against release 1.1
=================================

The table gives both levels of run 13 side by side, from sign-off's
``report.json`` of each level and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, SS
     - +34.6 ps
     - +28.7 ps
   * - Hold, func, FF
     - +5.9 ps
     - +12.0 ps
   * - Hold, shift, FF
     - +5.9 ps
     - +12.0 ps
   * - Setup, shift, SS
     - +1,748.6 ps
     - +1,727.0 ps
   * - clk_core registers at SS (min / mean / max)
     - 302.1 / 318.1 / 340.6 ps
     - 302.1 / 318.3 / 340.6 ps
   * - Mesh and link port registers at SS
     - 306.2 to 324.0 ps
     - 306.4 to 324.0 ps
   * - Macro clock lead at FF
     - 44.0 to 56.2 ps
     - 44.1 to 56.3 ps
   * - SLVT share
     - 5.1% (3,038 of 59,548)
     - 4.9% (3,061 of 63,078)
   * - Cells at synthesis / placed
     - 50,654 / 59,548
     - 50,716 / 63,078
   * - Registers
     - 13,674
     - 13,690
   * - Standard-cell area
     - 9,563.5 um2 (sign-off utilisation 58.6%)
     - 9,829.4 um2 (59.9%)
   * - Wire length / vias
     - 459,383 um / 627,875
     - 473,685 um / 650,238
   * - Wire capacitance
     - 74.31 pF
     - 77.45 pF
   * - Workload power at SS
     - 29.58 mW (clock 3.11, leakage 0.51)
     - 29.86 mW (clock 3.11, leakage 0.52)
   * - IR at 1.25 x the workload power (own maps)
     - VDD 9.15 mV (1.45%), VSS 11.54 mV (1.83%) at 36.97 mW
     - VDD 9.16 mV (1.45%), VSS 11.54 mV (1.83%) at 37.32 mW
   * - IR at the workload power (sign-off)
     - 1.49%
     - 1.49%
   * - Scan chains
     - 16 of 854 to 855 flops, 7 lockup latches
     - 16 of 854 to 865 flops, 7 lockup latches
   * - Timed / excepted endpoints
     - 58,674 / 27,734
     - 58,738 / 27,766

5 Drivers without parasitics
============================

The hand-off trial of both releases prints that 23 drivers have no
parasitics in the hand-off SPEF. They are the same 23 in release 1.0 and
1.1, in every mode and corner, and each is the only pin of its net, with
no load and no wire, so there is nothing to extract.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Nets
     - Driver
     - Why it has no load
   * - ``_013813_`` to ``_013830_`` (18)
     - ``u_packetizer.g_queue[1].u_sram.u_macro`` pins ``rdata_out[28]``
       to ``rdata_out[45]`` (fakeregfile_32x46)
     - the descriptor is 74 bits and the two 46-bit macros hold 92, so
       bits 74 to 91 are never read; their write data is tied low
   * - ``_027994_``, ``_028015_``, ``_041494_``, ``_041635_``,
       ``_049052_``
     - pin CON of the full adders ``_064994_``, ``_065013_``,
       ``_078278_``, ``_078388_``, ``_085779_`` (FAx1_ASAP7_75t_R)
     - synthesis uses only their SN output

An unannotated net is timed with its pin capacitance alone, which is what
the layout has. On run 12's hand-off views, the same SPEF with the 23 nets
added at zero capacitance gave the same worst setup and hold slacks at SS
and FF to 0.001 ps, so they are left out of the SPEF. Sign-off's own
parasitics omit the same 23 nets, and also the unloaded input
``ahb_htrans[0]``.

6 Bench of release 1.1
======================

The patched bench adds five tests after existing tests in five of the
twelve runs, since sign-off takes at most twelve (``tb/README.rst`` of the
patched copy gives them): ``late_response`` after ``errors``,
``late_change`` after ``registers``, ``late_core_reset`` after the core
reset tests, ``late_ahb_reset`` after ``ahb_reset`` and ``late_full``
after ``credits``. Sign-off's bench passed 16 of 16 items. Single writes
with LATE clear were answered 5 cycles after their last beat, and with
LATE set 2 cycles after beat 1 of their last line. In ``late_change`` 63
writes met a change of LATE in flight. On the ECO's routed netlist,
sign-off's gate-level runs of the workload printed ``FIGURE ingress_gbps
35.20`` and ``FIGURE egress_gbps 35.20`` from each of its four start
states, and every run of the bench passed there and on the patched
synthesized netlist (gatesim, 24 of 24 items). Coverage was 723 of 723 lines and
235 of 235 branches, and 28 of 30 mutants were caught, the survivors
those of release 1.0 (``omb_order_table`` ``above_last[40]`` and
``omb_gather`` ``age_q``), with 20 of 20 control mutants. No mutant of the
draw falls on the three changed lines of the RTL.

Each new test was seen to fail, run alone in Verilator, on scratch copies
of the patched RTL: with LATE ignored at the lookup every new test failed;
with LATE stuck at 1, gathering decided by AWCACHE alone, no read-back of
bit 3, or a lookup that saw LATE only every 64 cycles, at least one of
them failed. The copies are not kept in the repository.

7 Open
======

* Hold is +12.0 ps at FF on one RC set, with no minimum-RC corner.
* The patch's derivation rests on random signatures; sign-off's
  equivalence proof of the final netlist against the patched netlist is
  what makes the result trusted.
* The new flops lie in two chains, and chain 4 is the longest at 865.
* The protocol models were not run again (specification, section 17.2).
