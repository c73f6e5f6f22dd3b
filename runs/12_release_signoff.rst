..
   ==============================================================
   12_release_signoff.rst  make signoff from a clean clone of b87cbc3
   ==============================================================

=====================================================
Run 12: make signoff from a clean checkout of b87cbc3
=====================================================

1 What was run
==============

A fresh clone of commit b87cbc3 ran ``make signoff`` without ``--record``
in 43 minutes (2,588.9 s on the log's wall line): synthesis, the layout to
GDS, the hand-off views, the whole sign-off, the nine own checks and the
hand-off trial. Since run 11 the commits changed the hand-off shift
constraints and trial (13604e9) and the text of the specification and the
interface (b87cbc3), and no input of the layout. The synthesized netlist,
the routed DEF and netlist and the hand-off SPEF of run 12 are byte for
byte those of run 11 (equal MD5 sums). Sign-off gave SIGNOFF PASS with 29
checks, and its record check compared 17 figures with ``runs/signoff.csv``,
which run 11 had written. The log gives these lines (the checks that did
not apply are named on the SIGNOFF line).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 218 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  corners      11 of 11 items passed, 220 s
   PASS  crossings    9 of 9 items passed, 303 s
   PASS  grid         7 of 7 items passed, 321 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 583 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  macros       11 of 11 items passed, 719 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  power        4 of 4 items passed, 955 s
   PASS  routing      5 of 5 items passed, 1005 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  exceptions   3 of 3 items passed, 1508 s
   PASS  clocks       16 of 16 items passed, 1508 s
   PASS  constrained  19 of 19 items passed, 1508 s
   PASS  sdc          21 of 21 items passed, 1509 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sundew_omb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   hand-off trial: passed

All nine own checks failed on their bad case and then passed on the layout.
The exception report, which failed in run 11 because its predictions gave
six scan links where the stitch has seven, passed. The hand-off trial found
17 faults in its bad case (16 in run 11, before the count of unclocked
registers) and passed. Nothing failed in run 12.

The DRC deck ran on 44 of the die's 216 windows, with no other draw
(``--seed``), and LVS traced metal to the pins without extracting devices.
The register files are black boxes with typical-only timing, so paths
through them, the power and the IR figures are estimates. Equivalence was
compared with ``scan_en`` at 0, 6 of 42,801 compare points rest on random
cycles, the same two mutants survived as in run 11, and the crossing check
did not search the ``shift`` mode.

2 Figures against run 11
========================

The table compares run 12 with run 11. Slack, power, wire length and cell
area are from ``build/signoff/sundew_omb/report.json``, the capture holds
from sign-off's per-endpoint table ``timing/shift/FF/sta.tsv``, the clock
figures from ``build/checks/clocks.txt``, the SLVT share from
``build/checks/vt.txt`` and the synthesis count from ``build/synth/figures.txt``.

==================================  ======================  ======================
Figure                              Run 11 (c8cc7c1)        Run 12 (b87cbc3)
==================================  ======================  ======================
Setup, func, SS                     +34.6 ps                +34.6 ps
Setup, shift, SS                    +1,748.6 ps             +1,748.6 ps
Hold, worst of modes and corners    +5.9 ps (FF, both)      +5.9 ps (FF, both)
Hold at SS, both modes              +24.5 ps                +24.5 ps
Capture hold, wdata_hold[3] into    +23.1 ps                +23.1 ps
request_wdata[3], shift FF
Capture hold, worst of the 46       +16.2 ps (bit 31)       +16.2 ps (bit 31)
paths, shift FF
clk_core registers at SS            302.1 to 340.6 ps       302.1 to 340.6 ps
Port registers at SS                306.2 to 324.0 ps       306.2 to 324.0 ps
Macro clock lead at FF              44.0 to 56.2 ps         44.0 to 56.2 ps
SLVT share                          5.1% (3,038 cells)      5.1% (3,038 cells)
Cells at synthesis / placed         50,654 / 59,548         50,654 / 59,548
Workload power (SRAM estimated)     29.58 mW                29.58 mW
Wire length                         459,383 um              459,383 um
Cell area                           9,563.5 um2             9,563.5 um2
==================================  ======================  ======================

No figure differs. Of the 94 figures of ``report.json`` only the RTL
simulation time moved (4.18 s in run 12, 3.20 s in run 11). The record of
run 11 gave the capture hold of bit 3 from an OpenROAD session. Sign-off's
own table gives the same +23.1 ps, and shows that bit 31 (``wdata_hold[31]``
into ``request_wdata[31]``) is the thinnest of the 46 capture paths.

3 Timing exceptions by mode
===========================

The table gives each exception line of the constraints with the endpoints
that it excepts on run 12's routed netlist, by the library pin at which its
paths end, and the count that its reason predicts (``make
exception-report``, ``build/checks/exceptions_func.tsv`` and
``exceptions_shift.tsv`` against ``scripts/exception_reach.tsv``). For case
analysis the count is the endpoints that lose their timing.

======  ======  ========================================  ==================  ==================
Mode    Lines   Exception                                 Measured            Predicted
======  ======  ========================================  ==================  ==================
func    21      ``set_case_analysis 0`` on scan_en        0 untimed           0 untimed
func    22      ``set_case_analysis 0`` on test_mode      0 untimed           0 untimed
func    73, 74  ``set_max_delay 909`` and hold cut,       46 D, 7 SI          46 D, 7 SI
                hclk to clk_core
func    81, 82  ``set_max_delay 2500`` and hold cut,      37 D, 7 SI          37 D, 7 SI
                clk_core to hclk
func    93, 94  ``set_max_delay 909`` and hold cut,       2 RESETN            2 RESETN
                rst_core_n to the clear pins
shift   24      ``set_case_analysis 1`` on scan_en        0 untimed           0 untimed
shift   25      ``set_case_analysis 1`` on test_mode      0 untimed           0 untimed
shift   62, 63  ``set_max_delay 2500`` and hold cut,      13,528 D, 238 ENA,  13,528 D, 238 ENA,
                from rst_core_n                           2 RESETN            2 RESETN
======  ======  ========================================  ==================  ==================

Lines are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``,
and the hold cut is ``set_false_path -hold`` on the same paths, with the
same count. All twelve lines passed. The bounds between the clocks take
the capturing pins of the register bridge (46 into clk_core, 37 into hclk) and one scan
link for each of the seven chains that cross, at a lockup latch into
clk_core or at the first flop of a chain that starts in hclk. The ``shift``
bound reaches the 13,527 clk_core scan flops whose next state the reset sets
(13,584 less 57 whose D synthesis ties to 0), the core reset synchronizer's
first stage in hclk, all 238 clock gate enables and the two clear pins. In
run 12 each mode times 29,337 endpoints, ``func`` excepts 198 and ``shift``
27,536 (each line's endpoints added, so a bounded endpoint counts twice).
The totals, 58,674 timed and 27,734 excepted, equal sign-off's.

4 Worst paths of the routed layout
==================================

The excerpts come from ``scripts/path_excerpts.py`` on run 12's
``build/signoff/sundew_omb/timing``. Each gives the slack, the clock and
data times and the largest stage delays.

.. code-block:: text

   func SS setup
   clk_core  mesh_bready -> u_response.g_entry[15].older_any_q$_SDFF_PP0_
             slack +34.6 ps, input at 709.6 ps, data at 1118.6 ps,
             capture clock at 1197.9 ps, 13 data stages
               41.8 ps  rebuffer7326/Y (BUFx3_ASAP7_75t_SL)
               66.1 ps  _074023_/Y (AO32x1_ASAP7_75t_R)
               50.6 ps  _086048_/Y (OR4x1_ASAP7_75t_L)
   hclk      hresetn -> u_reg_bridge.wdata_hold[21]$_DFFE_PP_
             slack +768.7 ps, input at 1455.1 ps, data at 1907.4 ps,
             capture clock at 2787.6 ps, 10 data stages
               84.2 ps  _061340_/Y (OR2x4_ASAP7_75t_R)
               96.4 ps  rebuffer6162/Y (BUFx2_ASAP7_75t_R)
               66.3 ps  _061363_/Y (AO32x1_ASAP7_75t_R)

   func FF hold
   clk_core  u_gather.g_slot[0].stream_q[11]$_SDFF_PP0_
             -> u_gather.g_slot[18].stream_q[11]$_SDFF_PP0_
             slack +5.9 ps, launch clock at 179.6 ps, data at 223.5 ps,
             capture clock at 215.7 ps, 2 data stages
               43.6 ps  u_gather.g_slot[0].stream_q[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                0.3 ps  u_gather.g_slot[18].stream_q[11]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)

The clk_core setup path runs from ``mesh_bready``, whose 364 ps budget
counts from the mean clock arrival, through 13 stages to the ordering flag
of response entry 15. The worst hold is a scan link between two gather
slots, whose capturing clock arrives 36.1 ps after the launching one (OCV
included). The kit's scan flops keep their scan-input check with
``scan_en`` at 0, so the ``shift`` hold at FF is the same path to the
digit. The worst hclk hold is +17.6 ps at FF, the bound from hclk to
clk_core has +695.6 ps, and the worst ``shift`` setup at SS is the bound on
``rst_core_n`` into ``u_axi_ingress.beat[309]`` (+1,748.6 ps).

5 Cells from synthesis to the routed layout
===========================================

The placed-instance count of this record is sign-off's ``placed_cells``,
59,548 in run 12: every standard cell of the routed design except fill,
tap and end cells, without the 11 register files. The table follows it
from the 50,654 cells of synthesis (``synth_cells``) to the 287,185
instances of the routed DEF (``build/checks/cell_breakdown.txt`` of run 12,
written by ``make cell-breakdown`` within ``make signoff``).

=================================  ===========  ==========================================
Step                               Instances    Classes of the breakdown
=================================  ===========  ==========================================
Synthesized cells                  50,654       ``build/synth/sundew_omb.v``
Removed since synthesis            -351         buffers and inverters (INVx1 170, INVx2
                                                63, BUFx2 58, BUFx24 20 and others)
Clock tree                         +1,109       tree buffers 1,066, root delay buffers
                                                10, register file clock buffers 33
Hold buffers                       +3,415       ``hold*``
Timing repair                      +3,686       repair buffers and inverters 3,635, slew
                                                repair buffers 51
Scan lockup latches                +7           ``scan_lockup_*``
Other                              +1,028       port buffers 861, tie cells split per
                                                load 167
Placed cells (``placed_cells``)    59,548       the placed-instance count
Tap and end cells                  +3,316       tap cells 874, end cells 2,442
Fill                               +224,310     FILLER 208,149, FILLERxp5 16,161
Register files                     +11          nine 64x64, two 32x46
Routed instances                   287,185      every component of ``final.def``
=================================  ===========  ==========================================

Of the 50,303 synthesized cells that remain, 26,724 keep their master,
8,425 changed only their threshold voltage, 1,482 their drive strength, and
13,672 are scan twins (208 at another drive), all as in run 11.

6 Clock gating
==============

The design has 238 clock gates (224 ICGx1, 14 ICGx2), all on clk_core,
which drive 8 to 576 flops each, 45 in the median. The table gives the
flops behind a gate for each unit (``build/checks/clock_gating.txt`` of run
12, written by ``make clock-gating`` within ``make signoff``, all 13,674
flops traced).

==================  ========  ======  ===========  ======  =====
Unit                Clock     Flops   Behind gate  Share   Gates
==================  ========  ======  ===========  ======  =====
u_region_table      clk_core   1,440        1,440  100.0%     16
u_axi_ingress       clk_core   1,850        1,829   98.9%     12
u_packetizer        clk_core   1,221        1,155   94.6%      6
u_csr               clk_core     212          192   90.6%      6
u_gather            clk_core   6,760        5,920   87.6%    133
u_response          clk_core   1,953        1,536   78.6%     64
u_reg_bridge        clk_core      83           45   54.2%      1
u_line_buffer       clk_core      64            0    0.0%      0
u_reset_sync        clk_core       2            0    0.0%      0
top level           clk_core       1            0    0.0%      0
u_reg_bridge        hclk          52            0    0.0%      0
u_ahb_slave         hclk          36            0    0.0%      0
All                 clk_core  13,586       12,117   89.2%    238
All                 hclk          88            0    0.0%      0
==================  ========  ======  ===========  ======  =====

The ungated flops of run 12 (``build/checks/clock_gating_ungated.tsv``) are
grouped in the next table, with the reason from the RTL and the
specification, or inferred where neither gives one.

==============  =======  =====================================================
Unit            Flops    Registers and reason
==============  =======  =====================================================
top level       1        ``datapath_idle``, loaded every cycle
u_axi_ingress   21       valid and ready bits, queue pointers and counts, two
                         event pulses, all loaded every cycle
u_csr           20       event pulses (6), loaded every cycle, and
                         ``credits`` and ``gather_timeout`` (14), held by a
                         multiplexer (inferred, too few to pay for a gate)
u_gather        840      slot state, victim pipeline, timeouts, close
                         selection, W3 control and reports (620), loaded
                         every cycle, and candidates (220), whose enables
                         come too late for a gate (inferred)
u_line_buffer   64       ``buffer_free``, recomputed every cycle
u_packetizer    66       queue pointers, counts, valid bits, second-beat and
                         release registers, loaded every cycle
u_response      417      entry status, B channel, free tag and outstanding
                         count (193), loaded every cycle, and
                         ``lines_pending`` (224), changed only by a late
                         write's notices
u_reg_bridge    90       holding registers (78) on hold multiplexers, as a
                         gate held open during reset would load them
                         (Sundew-OMB specification, section 9), handshake
                         state (6) loaded every cycle, and synchronizers (6)
u_ahb_slave     36       response state (4) and ``ahb_hrdata`` (32), held by a
                         multiplexer (inferred, hclk has no gate at all)
u_reset_sync    2        clocked while the reset is asserted (specification,
                         section 11)
==============  =======  =====================================================

About 290 flops load only now and then and could still be gated (2% of
all flops). The RTL is frozen, and their power saving was not estimated.

7 Hand-off trial
================

The trial times the hand-off views in a plain ``sta`` session per mode and
corner with the kit's Liberty, and compares the worst slacks with the
project's constraints on the same SPEF and with sign-off (run 12's log and
``build/handoff_check/summary.txt``).

.. code-block:: text

   manifest  sundew_omb 1.0, commit b87cbc3ff6fca4d42fde5834388235b7e2f2bbcb,
             tree clean; 15 of 15 files match
   mode   corner check   trial ps project ps sign-off ps trial - sign-off
   func   SS     setup      26.09      26.09       34.61            -8.52
   func   SS     hold       23.45      23.45       24.46            -1.01
   func   FF     setup     240.12     240.12      243.36            -3.24
   func   FF     hold        8.08       8.08        5.90            +2.18
   shift  SS     setup    1721.25    1721.25     1748.58           -27.33
   shift  SS     hold       23.45      23.45       24.46            -1.01
   shift  FF     setup    2092.82    2092.82     2104.39           -11.57
   shift  FF     hold        8.08       8.08        5.90            +2.18

The extracted Liberty models were read back for one input and one output
arc at each corner and compared with the flat netlist in the same sessions.

.. code-block:: text

   corner arc                      Liberty      flat flat/Liberty
   SS     mesh_wdata[223] setup    -110.54   -105.31        0.953
   SS     mesh_wdata[223] hold      226.57    225.13        0.994
   SS     rc_data[58] max           565.00    596.98        1.057
   SS     rc_data[58] min           528.15    504.93        0.956
   SS     mesh_wdata[223] cap fF    2.0230    2.0230        1.000
   FF     mesh_wdata[223] setup     -79.23    -77.01        0.972
   FF     mesh_wdata[223] hold      140.14    139.31        0.994
   FF     rc_data[58] max           304.09    321.03        1.056
   FF     rc_data[58] min           291.21    278.26        0.956
   FF     mesh_wdata[223] cap fF    2.1004    2.1004        1.000

The clock-to-output delays differ by about the 5% derates, which the model
leaves to the top. The input checks agree within 5.2 ps and the pin
capacitance exactly. Both tables equal run 11's except for the shift hold
rows and the manifest's commit and clean tree.

The standalone SDC gives the project's figures to the digit, and the shift
rows of hold differ from sign-off exactly as the ``func`` rows do. The
differences come from the parasitics. The same plain ``sta`` session, with
the hand-off netlist and SDCs but sign-off's own SPEF of each corner in
place of the hand-off SPEF, read these worst slacks on run 12's layout
(run once by hand after run 12; no make target repeats it).

=====  ======  ==========  ==========  =============  =============
Mode   Corner  Setup, ps   Hold, ps    Sign-off       Sign-off
                                       setup, ps      hold, ps
=====  ======  ==========  ==========  =============  =============
func   SS      33.97       24.46       34.61          24.46
func   FF      243.07      5.91        243.36         5.90
shift  SS      1,748.58    24.46       1,748.58       24.46
shift  FF      2,104.39    5.91        2,104.39       5.90
=====  ======  ==========  ==========  =============  =============

Hold and the shift setup then equal sign-off's within 0.01 ps. The
functional setup stays up to 0.6 ps lower, because the port delays of the
standalone SDC were resolved against reference arrivals on the hand-off
SPEF. The hand-off SPEF comes from the router's extractor, and sign-off extracts its own in OpenROAD with the same
rules file. The ``*D_NET`` total capacitances, summed and scaled by each
file's ``*C_UNIT``, give 82.302 pF over 60,909 nets for run 12's
``build/handoff/sundew_omb_SS.spef`` and 74.306 pF over 60,908 nets for
``build/signoff/sundew_omb/parasitics/SS.spef``, a ratio of 1.108 (1.19 in
the median over common nets, the extra net being the unread
``ahb_htrans[0]``). The FF files give the same totals. The heavier wires
lower every setup slack by 3.2 to 27.3 ps. The worst hold at SS is
sign-off's scan link, 1.0 ps lower, and at FF another link
(into the SI pin of ``u_axi_ingress.g_queue[2].stored[32]``), 2.2 ps higher.

Since commit 13604e9 the hand-off shift SDCs hold ``scan_en`` on the SE
pins of the 13,672 scan flops rather than on the port, and the trial fails
on any register without a rising clock edge. Run 12's reports give these.

.. code-block:: text

   func_SS.rpt:registers 13685 without a rising clock edge 0
   func_FF.rpt:registers 13685 without a rising clock edge 0
   shift_SS.rpt:registers 13685 without a rising clock edge 0
   shift_FF.rpt:registers 13685 without a rising clock edge 0

The 13,685 registers are the 13,674 flops and 11 register files. In run 11
the constant sat on the port, where the kit's Liberty makes the plain timer
drop the clock gates' rising arc, so the shift trial left the 12,117 flops
behind clock gates without a rising clock edge. It took its clk_core
reference among the ungated flops (mean 312.02 ps at SS, 318.10 ps in run
12) and read 37.79 and 11.19 ps of hold at SS and FF (23.45 and 8.08 ps now).

8 Margins before and after
==========================

Run 10 (e48fe57) left the two thinnest margins of the design, and the flow
of commit 4adc080 widened both. The table compares run 10 with run 12
(sign-off's ``report.json`` and ``timing/shift/FF/sta.tsv``, and
``build/checks/clocks.txt``).

==================================  ======================  ======================
Figure                              Run 10 (e48fe57)        Run 12 (b87cbc3)
==================================  ======================  ======================
Capture hold, wdata_hold[3] into    +0.6 ps                 +23.1 ps
request_wdata[3], shift FF
Worst capture hold, shift FF        +0.6 ps (bit 3)         +16.2 ps (bit 31)
Worst hold of modes and corners     +0.6 ps (shift FF)      +5.9 ps (FF, both)
Latest clk_core sink at SS          347.0 of 350 ps         340.6 of 350 ps
Port registers at SS                307.7 to 335.8 ps       306.2 to 324.0 ps
==================================  ======================  ======================

The settings of ``flow/settings.tcl`` that give these margins are listed
in the next table.

========================  ===============  =========================================
Setting                   Run 10 / 12      Use
========================  ===============  =========================================
``eco_hold_margin_ps``    2 / 8            hold kept by the routed repair in every
                                           mode and corner
``shift_hold_margin_ps``  10 / 10          added in ``shift`` to the hold margin of
                                           hclk captures and, since 4adc080, of the
                                           capture paths from hclk into clk_core
``core_window_ps``        none / 305 350   port register floor and latest register,
                                           on the placement estimate
========================  ===============  =========================================

The capture paths from hclk into clk_core are timed for hold only in
``shift``. In run 10 the routed repair kept its extra shift margin only for
paths captured by hclk, so these kept 2 ps and sign-off read +0.6 ps. They
now get the 10 ps too, on top of the 8 ps that every path keeps because the
kit has one set of RC rules and sign-off's extraction reads up to 2 ps less
(Sundew-OMB specification, section 14). Run 10 built the tree to one 319 ps
insertion target. The root buffers now leave equal room at both ends of the
window, its floor 5 ps above 300 ps because the port registers came out up
to 5 ps earlier once routed, and each register file's clock comes from a
buffer at its tap (same section). In run 12 the latest sink keeps 9.4 ps to
the 350 ps limit and the earliest port register 6.2 ps above 300 ps.
