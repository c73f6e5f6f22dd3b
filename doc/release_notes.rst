=========================
Sundew-OMB release notes
=========================

Release 1.0 of ``sundew_omb``, the outbound MMIO bridge and posted-write
packetizer of one root-complex port, is handed to chip integration as a
routed block in ASAP7 at 1.1 GHz. The Sundew-OMB integration datasheet
gives the views, clocks, budgets, resets, scan, power and limits that the
chip team needs.

1 Release
=========

The release is built from one commit, and run 12 gives the figures of
these notes except where another run is named. The table identifies both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Block
     - ``sundew_omb``, one flat level, ASAP7, clk_core at 1.1 GHz
   * - Release
     - 1.0 (make variable ``RELEASE``)
   * - Commit
     - b87cbc3
   * - Run
     - 12, ``make signoff`` from a clean checkout of that commit
   * - Sign-off result
     - SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels
       and faults not applicable), nine own checks and the hand-off trial
       passed
   * - RTL freeze
     - commit 8b26ea3, unchanged since
   * - Outline
     - 177.822 x 118.530 um, fixed at RTL freeze

Run 11 rebuilt the layout after changes to the flow and the constraints
since run 10. Each register file now takes its clock from a buffer at the
tap of the tree, and the root buffers are chosen to leave equal room at
both ends of the clock window. Hold is repaired on the routed design to
8 ps at every corner and mode, with 10 ps more in the shift mode on the
scan inputs into hclk registers and on the capture paths from hclk into
clk_core. Global routing repairs the slew of the ``scan_en`` tree again,
and M4 to M7 keep some of their tracks in reserve. The functional bound on
``rst_core_n`` now ends at the asynchronous register pins alone. The RTL
did not change. Run 12 repeats run 11 on the release commit, whose changes
since then touch only the hand-off constraints, the hand-off trial, the
exception report's reading of the Liberty and documents. Its final DEF
and routed netlist are byte for byte those of run 11 (equal SHA-256), and
sign-off's record check compared its figures with those that run 11
recorded and passed (17 of 17 items).

2 Hand-off views
================

``make handoff`` writes the hand-off folder, and ``make handoff-check``
times it in a plain OpenSTA session as an integrator would. The folder
holds the following files:

* ``sundew_omb.gds``, the routed layout.
* ``sundew_omb.v``, the routed netlist.
* ``sundew_omb.lef``, the abstract with the supply pins at the bump
  landings, and ``sundew_omb.bumps.toml``, the landing points.
* ``sundew_omb_SS.lib`` and ``sundew_omb_FF.lib``, timing models of the
  functional mode.
* ``sundew_omb_SS.spef`` and ``sundew_omb_FF.spef``, the parasitics.
* ``sdc/func_SS.sdc``, ``sdc/func_FF.sdc``, ``sdc/shift_SS.sdc`` and
  ``sdc/shift_FF.sdc``, standalone constraints of each mode and corner.
* ``ir/sundew_omb_VDD_ir.png``, ``ir/sundew_omb_VSS_ir.png`` and
  ``ir/sundew_omb_ir.txt``, the IR maps at 1.25 times the workload power,
  marked as estimates.
* ``MANIFEST.tsv``, the release, the commit and the SHA-256 of every file.

3 Limits
========

The table gives each target of the specification against the figure of
run 12.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Run 12
   * - Ingress throughput
     - at least 35.0 GB/s
     - 35.2 GB/s
   * - Egress throughput
     - at least 35.0 GB/s
     - 35.2 GB/s
   * - Early response, last W beat to BVALID
     - at most 6 cycles
     - 5 cycles (testbench, run 04)
   * - Cells
     - about 50,000 (limit 100,000)
     - 50,654 cells at synthesis, 59,548 placed instances routed
   * - Setup, functional mode, SS
     - no negative slack
     - +34.6 ps
   * - Hold, functional mode, SS and FF
     - no negative slack
     - +5.9 ps (FF)
   * - Setup and hold, shift mode, SS and FF
     - no negative slack
     - setup +1,748.6 ps (SS), hold +5.9 ps (FF)
   * - clk_core insertion delay, registers and macros
     - at most 350 ps at SS
     - at most 340.6 ps (registers 302.1 to 340.6 ps)
   * - Mesh and link port registers
     - 300 to 350 ps at SS
     - 306.2 to 324.0 ps
   * - Macro clock pins ahead of their feeding registers
     - at least 30 ps at FF
     - 44.0 to 56.2 ps
   * - SLVT share of cells
     - at most 35%
     - 5.1% (3,038 of 59,548 cells)
   * - Outline
     - 3:2 at 54% utilization
     - 177.822 x 118.530 um, 53.99% (scan inserted, taps excluded)
   * - Static IR drop per rail at 1.25 times the workload power
     - at most 3% (2.4% at the workload's power)
     - VDD 9.15 mV (1.45%), VSS
       11.54 mV (1.83%), and
       1.49% (9.37 mV) at 1x (sign-off), register-file power
       estimated
   * - Scan chains
     - 16, the longest within 10% of the shortest
     - 16 chains of 854 to 855 flops, shift simulation
       passing on all 16 chains of the routed netlist
   * - DRC and router markers
     - none
     - 0 and 0
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 100% of lines and 100% of branches, 28 of 30 and 20 of 20 mutants caught

4 Closed
========

The specification, the interface and the review of the plan, the protocol
models, the RTL and its testbench are complete. Synthesis, floorplan,
power grid, scan, clock tree, routing, ECO stage, fill and GDS run from a
clean checkout with ``make signoff``, which also runs the whole sign-off,
the project's own checks of the final layout and the hand-off trial. The
timing exceptions are measured against their written reasons by ``make
exception-report``. The hand-off views include standalone constraints for
each mode and corner, the IR maps and a manifest.

5 Open items and known weaknesses
=================================

None of the items below is a missed target. Each is a limit of the kit, of
a model or of a check, or a margin that the chip team should know.

* The thinnest timing margin of run 12 is +5.9 ps of hold at FF, in both
  modes, on the scan link from ``u_gather.g_slot[0].stream_q[11]`` into
  the SI pin of ``u_gather.g_slot[18].stream_q[11]``. The kit has one set
  of RC rules, so FF hold has no minimum-RC corner. The routed repair
  keeps 8 ps on the router's own extraction, which read this layout's FF
  hold 2.2 ps better than sign-off.
* The register files have typical-only timing, which both corners reuse
  with a derate of 10%, and no characterized power. Their power is the
  specification's estimate (1.6 mW for each 64x64 and 0.9 mW for each
  32x46), so paths through them, the power and the IR figures are
  estimates. They are empty cells in the GDS and black boxes in DRC and
  LVS.
* Sign-off's DRC deck checks a sample of the die's 10 um windows in each
  run (44 of the die's 216), so not every window is known to have been
  checked. The kit has no antenna rules.
* The LVS check traces metal to the pins without extracting devices,
  because the kit has no LVS deck.
* The kit has one set of RC rules, so the SS and FF SPEF carry the same
  RC. The hand-off SPEF comes from the router's extractor and held 10.8%
  more net capacitance than sign-off's own on run 12's layout (82.30 pF
  against 74.31 pF), so the hand-off timing is pessimistic in setup by
  3.2 to 27.3 ps.
* With ``scan_en`` held at 1 on a clock gate's SE pin, a timer that reads
  the kit's clock gate views treats the condition of their falling arc as
  met and sets their unconditional rising arc aside, which leaves the
  flops behind the gates without a rising clock edge (12,117 of 13,685 on
  run 11's netlist). Sign-off reads copies without that condition. The
  hand-off shift SDCs hold ``scan_en`` on the scan flops' SE pins instead,
  so that a plain timer with the kit's views clocks every register, and
  the hand-off trial fails on any register without a rising clock edge.
  A top that writes its own shift constraints must do the same. The
  router's ECO stage kept every register clocked in the shift mode; this
  was measured once on run 11's routed database, and no make target
  repeats it.
* The timing models cover the functional mode only, hold no power and
  leave the derates of their delays to the top. They were read back on
  one input and one output of each model, and no top-level timing with
  them was run.
* The LEF abstract was read as text only. No tool placed it or routed to
  it, and a tool that does not let pin shapes cut through an obstruction
  cannot reach the supply landings, which the M9 obstruction covers.
* Sign-off was not run on the hand-off views themselves.
* At-speed capture is not timed, and transition tests at 1.1 GHz are not
  planned.
* Two mutants survive in run 12, the same two as since run 04: one bit of
  the order table's round-robin mask inverted, and the gather age's
  saturation stuck at 1. Each changes only an order or a state that the
  specification leaves free or never reaches.
* The protocol models were run alongside the RTL of the gather unit rather
  than before it.
* About 290 flops (2% of the flops of run 10's netlist) load only now and
  then and could be behind a clock gate. The RTL is frozen, so they stay
  as they are, and their power saving was not estimated.

6 Release 1.1
=============

Release 1.1 adds the region attribute LATE, ATTR bit 3 of each region
(Sundew-OMB interface, sections 2.4, 5.2 and 7; Sundew-OMB specification,
section 17). It is built as a functional ECO on the routed database of
release 1.0, and ``make signoff`` builds and signs off both releases, 1.0
first. The views of release 1.1 are in ``build/eco1/handoff``, and section
11 of the integration datasheet lists what the chip team redoes. The table
identifies the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level name in sign-off
     - ``sundew_omb_eco1``, with the limits of ``sundew_omb``; the top
       module stays ``sundew_omb``
   * - Release
     - 1.1 (``RELEASE`` of the ECO's hand-off)
   * - Commit and run
     - 4d345f3, run 13, ``make signoff`` from a clean checkout of that
       commit, which built and signed off both releases
   * - Change
     - 16 flops and 110 gates added, 20 gates of 1.0 removed, 3,424
       buffers of setup and hold repair, no cell of release 1.0 moved or
       resized
   * - Hold target of the ECO
     - at least +10 ps at FF in both modes

The table gives each target of release 1.1 against release 1.0. The figures
of release 1.1 come from run 13.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Release 1.0 (run 12)
     - Release 1.1 (run 13)
   * - Throughput in and out
     - at least 35.0 GB/s
     - 35.2 and 35.2 GB/s
     - 35.2 and 35.2 GB/s
   * - Early response with LATE clear
     - at most 6 cycles
     - 5 cycles
     - 5 cycles; late response 2 cycles after the last line's beat 1
   * - Setup, functional mode, SS
     - no negative slack
     - +34.6 ps
     - +28.7 ps
   * - Hold, both modes, FF
     - no negative slack; ECO at least +10 ps
     - +5.9 ps
     - +12.0 ps
   * - Setup, shift mode, SS
     - no negative slack
     - +1,748.6 ps
     - +1,727.0 ps
   * - clk_core registers at SS
     - at most 350 ps
     - 302.1 to 340.6 ps
     - 302.1 to 340.6 ps
   * - Mesh and link port registers at SS
     - 300 to 350 ps
     - 306.2 to 324.0 ps
     - 306.4 to 324.0 ps
   * - Macro clock lead at FF
     - at least 30 ps
     - 44.0 to 56.2 ps
     - 44.1 to 56.3 ps
   * - SLVT share
     - at most 35%
     - 5.1%
     - 4.9% (3,061 of 63,078 cells)
   * - Static IR drop at 1.25 times the workload power
     - at most 3%
     - VDD 1.45%, VSS 1.83%
     - VDD 1.45%, VSS 1.83%
   * - Scan chains
     - 16, longest within 10% of shortest
     - 854 to 855 flops
     - 854 to 865 flops, shift simulation passing
   * - DRC and router markers
     - none
     - 0 and 0
     - 0 and 0
   * - Coverage and mutants
     - 90%; 26 of 30 and 14 of 20
     - 100%; 28 of 30, 20 of 20
     - 100%; 28 of 30, 20 of 20

Release 1.1 has the weaknesses of section 5, with these changes and
additions.

* Hold is +12.0 ps at FF, against +5.9 ps in release 1.0, which leaves more
  room for the 4 to 6 ps that flat timing at the top can take. It still
  rests on one RC set.
* The patch is derived from the two synthesized netlists by simulated
  signatures; a net of the layout is reused only where its function agreed
  on 16,384 random patterns. Sign-off's equivalence check proves the
  result against the patched netlist, so the derivation is not trusted on
  its own.
* The new tests run inside five of the twelve runs of release 1.0, since
  sign-off takes at most twelve runs. No mutant of the draw falls on the
  three changed RTL lines. Each new test was seen to fail on scratch copies
  of the RTL with LATE ignored, LATE stuck, gathering by AWCACHE alone, no
  read-back or a late lookup, and those copies are not kept in the
  repository.
* The sixteen new flops sit in two chains, five in chain 3 and eleven in
  chain 4, which then hold 860 and 865 flops.
* Software must wait for writes looked up before LATE was set (Sundew-OMB
  interface, section 5.2); no run covers that procedure.


7 Release 2.0
=============

Release 2.0 is the 1.2 GHz grade of release 1.1: release 1.1's function,
LATE included, laid out anew from synthesis with clk_core at 833 ps, in
release 1.0's die, pins, macro places, bump map and grid (Sundew-OMB
specification, section 18). ``make signoff`` builds and signs off releases
1.0, 1.1 and 2.0 in that order. The views of release 2.0 are in
``build/g1200/handoff``, and section 12 of the integration datasheet lists
what the chip team redoes. The table identifies the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level name in sign-off
     - ``sundew_omb_1200``, with the locked limits of that name; the top
       module stays ``sundew_omb``
   * - Release
     - 2.0 (``RELEASE`` of the grade's hand-off)
   * - Commit and run
     - 1109df0, run 16, ``make signoff`` from a clean checkout of
       that commit, which built and signed off all three releases; the
       closure is run 15
   * - Sign-off result
     - SIGNOFF OPEN, not signed off: 23 checks passed, the frozen check
       against release 1.1 and the hold and core-area goals included; open,
       with their rows in ``signoff/pending``, the bench, gate runs,
       coverage, mutants, power, IR and the two throughput goals, which
       the locked bench stops at 833 ps
   * - RTL
     - release 1.1's (the patches of ``eco/``); no RTL patch of its own

The table gives each target of release 2.0 against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit at 833 ps
     - Release 1.1 (run 13)
     - Release 2.0 (run 16)
   * - Throughput in and out
     - at least 38.0 GB/s
     - 35.2 and 35.2 GB/s at 909 ps
     - not measured by sign-off, whose locked bench fails at 833 ps;
       38.42 and 38.42 GB/s with the start-up-mended copy
   * - Setup, functional mode, SS
     - no negative slack
     - +28.7 ps
     - +37.5 ps
   * - Hold, both modes, FF
     - at least +10 ps
     - +12.0 ps
     - +13.4 ps
   * - clk_core insertion at SS
     - at most 350 ps
     - 302.1 to 340.6 ps
     - 312.0 to 340.6 ps
   * - Port registers at SS
     - 300 to 350 ps, within 5% of the mean
     - 306.4 to 324.0 ps
     - 320.9 to 339.6 ps; 15.6 ps from the mean
   * - Macro clock lead at FF
     - at least 30 ps
     - 44.1 to 56.3 ps
     - 44.9 to 58.5 ps
   * - SLVT share
     - at most 35%
     - 4.9%
     - 6.8%
   * - Static IR drop at 1.25 x workload power
     - at most 3% per rail
     - VDD 1.45%, VSS 1.83%
     - VDD 1.37%, VSS 1.86% from the stand-in power (33.17 mW); not judged by sign-off
   * - Scan chains
     - 16, within 10%
     - 854 to 865 flops
     - 855 to 856 flops
   * - Outline, pins, bump landings
     - release 1.1's
     - not applicable
     - equal (sign-off's frozen check, the abstract comparison)

Open items of release 2.0, besides those of section 5:

* sign-off is open, not passed: the locked bench releases the core reset
  before the AHB reset ends and its AHB master drops the queued register
  accesses, so 9 of its 12 runs fail at 833 ps, and with them the gate
  runs, coverage, mutants, power, IR and the throughput goals
  (``signoff/pending``);
* the throughput, power and IR of release 2.0 come from the start-up-mended
  copy of the bench, run apart from sign-off, and the two reset sweeps fail
  in that copy too, on the phase of the clocks;
* the grade's global route ends with one gcell edge one track over
  capacity, over data macro 6, which the detailed router clears;
* hold is +13.4 ps on one RC set.

8 Release 2.0.1
===============

Release 2.0.1 signs off release 2.0's layout, byte for byte run 16's,
with the grade's bench repaired so that it runs at any clk_core period
(Sundew-OMB specification, section 18.8). The RTL, the constraints, the
layout and the hand-off views of release 2.0 are unchanged, except the IR
maps, which now take sign-off's workload power. The table identifies the
release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level name in sign-off
     - ``sundew_omb_1200``
   * - Release
     - 2.0.1; the hand-off views keep release 2.0's name, as their layout
       is release 2.0's
   * - Commit and run
     - 84fbba4, run 18, ``make signoff`` from a clean checkout of that
       commit, which built and signed off all three releases; the bench
       repair is run 17
   * - Sign-off result
     - SIGNOFF PASS: 30 checks passed, the rest not applicable (antenna,
       rebuilt views, levels, faults)
   * - Bench
     - release 1.1's with ``grade/bench.patch`` and
       ``grade/bench_late.patch``; ``tb/``, ``model/`` and ``eco/`` are
       unchanged, so releases 1.0 and 1.1 keep their bench and sign-off

The table gives the figures that sign-off now judges for the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit at 833 ps
     - Release 2.0.1 (run 18)
   * - Throughput in and out
     - at least 38.0 GB/s
     - 38.42 and 38.42 GB/s
   * - Coverage, lines and branches
     - at least 90%
     - 100% (723 of 723) and 100% (235 of 235)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 28 of 30 and 20 of 20
   * - Workload power at SS
     - reported
     - 32.97 mW, 17.87 mW of it in the register files (estimates)
   * - Static IR drop at the workload power
     - at most 2.4% per rail
     - VDD 1.14%, VSS 1.50%
   * - Static IR drop at 1.25 x workload power (own maps)
     - at most 3% per rail
     - VDD 1.37%, VSS 1.85%

Open items of release 2.0.1, besides those of section 5: the grade's
global route ends with one gcell edge one track over capacity, over data
macro 6, which the detailed router clears, left for the grade's next
layout change; hold is +13.4 ps on one RC set; ``late_core_reset`` runs
with background writes of at most five beats (review row B3). Section 7's
open items on the locked bench, the stand-in power and the stand-in IR are
closed by this release.

9 Release 2.0.2
===============

Release 2.0.2 signs off release 2.0's layout again, byte for byte run
18's, with the grade's sign-off given room for its timing audit
(Sundew-OMB specification, section 18.9). A clean checkout of release
2.0.1 had failed the grade's timing checks on one machine, because the
audit of func at SS ran past its 60-minute time-out; the audit's own
cost at the grade is about twice release 1.0's (run 19). Nothing changes
for the chip: the RTL, the bench, the constraints, the layout and the
hand-off views are release 2.0.1's. The table identifies the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level name in sign-off
     - ``sundew_omb_1200``
   * - Release
     - 2.0.2; the hand-off views keep release 2.0's name
   * - Commit and run
     - f182dcd, run 20, ``make signoff`` from a clean checkout of that
       commit, which built and signed off all three releases; the audit's
       cost is measured in run 19
   * - Sign-off result
     - SIGNOFF PASS at all three levels: 29 checks passed for release
       1.0 and 30 for releases 1.1 and 2.0.2, the rest not applicable
   * - What changed
     - ``patience = 2`` in the grade's sign-off configuration, so its
       tools have 120 minutes, and six job slots for the grade's run in
       place of eight; ``make signoff-times`` reports each audit's share
       of its time-out
   * - Audits of func at SS
     - 17.4 minutes (1.0) and 17.3 (1.1) of 60, 38.4 (grade) of 120,
       each within a third of its time-out

The grade's bench patches and ``grade/design.json`` are those of release
2.0.1. The open items of release 2.0.1 stand.

10 Release 2.0.3
================

Release 2.0.3 rebuilds releases 1.0, 1.1 and 2.0 after two changes of
the flow's guards, and signs them off again. Nothing changes for the
chip: the three final layouts are byte for byte those of release 2.0.2,
and the RTL, the bench, the constraints and the hand-off views are
unchanged. The table identifies the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level names in sign-off
     - ``sundew_omb``, ``sundew_omb_eco1`` and ``sundew_omb_1200``
   * - Release
     - 2.0.3; the hand-off views keep the names of releases 1.0, 1.1 and
       2.0
   * - Commit and run
     - 9040e1c, run 21, ``make signoff`` from a clean checkout of that
       commit, which built and signed off all three releases
   * - Sign-off result
     - SIGNOFF PASS at all three levels: 29 checks passed for release
       1.0 and 30 for releases 1.1 and 2.0, the rest not applicable
   * - What changed
     - release 1.0's clock root buffers are chosen among LVT and RVT
       buffers only (Sundew-OMB specification, section 14), as the
       grade's were; the floorplan check compares the layout and the
       flow's settings with the specification's outline, utilization, pin
       edges, chains, macro halo and clock buffer thresholds
   * - Final DEF MD5
     - c5f29d63b0c4438532b82c768e9ede48 (1.0),
       3bab3f36b3fd412b9c86f02277f5a8e5 (1.1),
       d44558d5f901b72993fb420de944109c (2.0), those of release 2.0.2

The SLVT entries never won at release 1.0's clock root: its netlist has
no SLVT clock buffer, and the root buffer stays BUFx8_ASAP7_75t_R. On
the machine of run 21, slower than run 20's, every timing audit but the
grade's shift audit took more than half of its time-out (51% to 61%),
though each ended within it. The open items of release 2.0.2 stand.
