======================
Sundew-OMB integration
======================

Sundew-OMB (``sundew_omb``) is the outbound MMIO bridge and posted-write
packetizer of one root-complex port of the I/O coherency block. It is one
flat block in ASAP7 at 1.1 GHz, with eleven register-file macros and full
scan. This datasheet gives what the chip team needs to place, connect,
time and supply release 1.0 of the block. Its function, ports and
registers are specified in the Sundew-OMB specification and the
Sundew-OMB interface.

Figures that depend on the layout come from run 12, ``make signoff`` from
a clean checkout of commit b87cbc3. Figures that do not depend on the
layout are limits or settings of the specification, and the section that
gives each is named.

1 Hand-off views
================

``make handoff`` writes the hand-off folder from the final routed
database, and ``make signoff`` builds it in the same run as the sign-off.
The table lists the files of the folder.

.. list-table::
   :header-rows: 1
   :widths: 22 32 30 8 8

   * - File
     - Content
     - Made by
     - Corner
     - Mode
   * - ``sundew_omb.gds``
     - Routed layout with fill, tap and end cells. The eleven register
       files are empty cells of their own names, because the kit has no
       layout for them.
     - ``make layout``, streamed by KLayout from the final DEF with the
       kit's cell layouts
     - none
     - none
   * - ``sundew_omb.v``
     - Routed netlist, scan inserted and stitched, with tap and end cells
       and without fill.
     - ``make layout``, written from the router's final database
     - none
     - none
   * - ``sundew_omb.lef``
     - Abstract of the block with signal pins, obstructions and the supply
       pins at the bump landings (section 8).
     - ``make handoff``, the router's SS session on the final database
     - none
     - none
   * - ``sundew_omb.bumps.toml``
     - Landing points of VDD and VSS on M9 under each bump (section 7).
     - ``make handoff``, the same session, from the bump map
     - none
     - none
   * - ``sundew_omb_SS.lib``, ``sundew_omb_FF.lib``
     - Extracted timing models of the block (section 9).
     - ``make handoff``, the router's session of each corner on the final
       database and that corner's SPEF
     - SS, FF
     - func
   * - ``sundew_omb_SS.spef``, ``sundew_omb_FF.spef``
     - Parasitics of every net. Both carry the same RC (section 10).
     - ``make handoff``, the router's extractor on the final database
     - SS, FF
     - all
   * - ``sdc/func_SS.sdc``, ``sdc/func_FF.sdc``, ``sdc/shift_SS.sdc``,
       ``sdc/shift_FF.sdc``
     - Standalone constraints of one mode and corner (section 3.1).
     - ``make handoff``, an OpenROAD session on the final DEF and the
       corner's hand-off SPEF, from the block's mode constraints
     - SS, FF
     - func, shift
   * - ``ir/sundew_omb_VDD_ir.png``, ``ir/sundew_omb_VSS_ir.png``
     - Maps of the static drop of each rail, marked as estimates.
     - ``make ir-maps`` on the final DEF, copied by ``make handoff``
     - SS
     - workload
   * - ``ir/sundew_omb_ir.txt``
     - Power, register-file estimates and the worst and mean drop of each
       rail.
     - ``make handoff``, from the results of ``make ir-maps``
     - SS
     - workload
   * - ``MANIFEST.tsv``
     - Release, commit and state of the checkout, and the size, SHA-256,
       corner, mode and kind of each of the 15 other files.
     - ``make handoff``
     - none
     - none

Every Liberty, LEF and SDC file names the release and the commit in a
comment at its top. The GDS, netlist and SPEF are left as written, and
``MANIFEST.tsv`` identifies them by their SHA-256.

1.1 Trial of the views
----------------------

``make handoff-check`` times the block as an integrator would. It runs one
OpenSTA session per mode and corner that reads only the hand-off folder
and the kit's Liberty, with the kit's own views of the register files, and
reports the worst slacks of the netlist with the corner's SPEF and the
mode's SDC. It fails on a missing view or one that differs from
``MANIFEST.tsv``, on an unparsed report, on a register without a rising
clock edge, on a negative slack, and on a slack more than 0.1 ps from that
of the block's own mode constraints on the same SPEF. It must first fail
on its bad case. In run 12 the trial's slacks equalled those of the
block's own constraints in every mode and corner. Its setup slacks were
3.2 to 27.3 ps below sign-off's, and its hold slacks differed from
sign-off's by -1.0 ps (SS) to +2.2 ps (FF), because the hand-off SPEF
comes from another extractor than sign-off's parasitics (section 10).

2 Clocks
========

Two clocks enter from the north edge. The table gives their settings in
both modes (the Sundew-OMB specification, sections 10 and 15.3).

==========  ============================  ===============  ===========  ===========  ==================================
Clock       Functional mode               Shift mode       Setup        Hold         Domain
                                                           uncertainty  uncertainty
==========  ============================  ===============  ===========  ===========  ==================================
clk_core    909 ps (1.1 GHz)              10 ns, in phase  27 ps        8 ps         all but the AHB side
hclk        2,500 ps (400 MHz),           10 ns, in phase  75 ps        8 ps         AHB slave and the hclk half of
            asynchronous to clk_core                                                 the register bridge
==========  ============================  ===============  ===========  ===========  ==================================

The insertion delay of clk_core is the mean of the early and late arrival
of the rising edge at a clock pin, counted from the clk_core pin of the
block (section 14 of the specification). The specification limits it to
350 ps at SS at every register and macro clock pin. The mesh and
root-complex ports are flop to flop with neighbours whose trees are built
to 350 ps, so the mesh and link port registers of this block are clocked
between 300 and 350 ps at SS. Neither side's hold then depends on a tree
that it cannot see. This holds only when the top brings clk_core to the
pin of this block and to the roots of the neighbours' trees at the same
time. The macro clock pins are clocked ahead of the registers that feed
them, by at least 30 ps at FF.

The table gives the figures of run 12 (``make clock-check``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Run 12
   * - clk_core insertion at SS, every register and macro clock pin
     - at most 350 ps
     - latest 340.6 ps of 13,608 pins; registers from 302.1 ps, macros
       80.8 to 102.1 ps ahead of the registers that feed them
   * - Mesh and link port registers at SS
     - 300 to 350 ps
     - 306.2 to 324.0 ps (2,563 registers)
   * - Mean arrival at the clk_core registers
     - none
     - 318.1 ps at SS, 184.0 ps at FF
   * - Arrival at the hclk registers at SS
     - none
     - 305.8 to 307.0 ps

The hclk tree serves only the north band, and no hclk register is behind
a clock gate. Every path between the two clocks lies inside the block
(section 5).

In the shift mode the tester drives both clocks at 100 MHz, in phase at
the pins, with the uncertainties of the table. The capture cycle of a
scan test uses the same clocks (section 6).

3 Port budgets
==============

Each port is timed against one clock, and its budget is the external
delay that the neighbour takes (section 12.3 of the specification). A
budget counts from the mean clock arrival at the block's registers of that
clock, not from the ideal edge, and its minimum is 0. The table gives the
budgets of the functional mode and the output loads of the constraints.

===========================  =====  ========  ===========  ============  ======
Ports                        Edge   Clock     Input delay  Output delay  Load
===========================  =====  ========  ===========  ============  ======
``mesh_*``                   west   clk_core  364 ps       364 ps        2 fF
``rc_*``                     east   clk_core  455 ps       455 ps        8 fF
``ahb_*``, ``hresetn``       north  hclk      1,125 ps     1,125 ps      2 fF
``scan_in``, ``scan_out``    north  clk_core  455 ps       455 ps        2 fF
===========================  =====  ========  ===========  ============  ======

The mesh budget is 40% of the period, because the neighbour abuts the
block, and the link budget 50%, because the link crosses a channel. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints. The scan
ports carry nothing in the functional mode and are timed only to keep them
constrained. ``scan_en`` and ``test_mode`` are held by case analysis, at 0
in the functional mode and at 1 in the shift mode. ``rst_core_n`` has no
budget, and its path to the clear pins of the reset synchronizer is bound
to 909 ps without a hold check (section 14 of the specification).

In the shift mode every port takes the tester budget of 2.5 ns in and out,
with a minimum of 0 (section 15.3 of the specification). The mesh, link
and scan ports count from clk_core, and the AHB ports and ``hresetn`` from
hclk. ``rst_core_n`` is bound to 2.5 ns without a hold check, because the
tester holds it steady while the chains shift.

3.1 Standalone constraints
--------------------------

The block's own mode constraints find the reference of each clock on the
routed tree at run time, which a timer outside the project cannot do. Each
hand-off SDC therefore gives every budget as a number from the ideal edge,
resolved against the clock pin of the register nearest the mean arrival
(macros and clock gates left out). The table gives the rule, with B the
budget and the arrivals those of the reference register at the file's
corner.

==================  ================  ===================================
Constraint          Mode constraints  Standalone SDC
==================  ================  ===================================
input delay, max    B                 B plus the late arrival
input delay, min    0                 the early arrival
output delay, max   B                 B minus the late arrival
output delay, min   0                 minus the early arrival
==================  ================  ===================================

Every other line of the mode constraints is copied with its reason, and
the common constraints are written in place. Each file sets
``set_units -time ps -capacitance fF`` and
``set_propagated_clock [all_clocks]``. A file holds only at its own corner,
with the clocks propagated through the routed tree of the hand-off netlist
and that corner's SPEF. The table gives the reference registers of run 12,
and each file's header states its registers with their early, late and
mean arrivals.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Mode
     - Corner
     - clk_core reference register
     - hclk reference register
   * - func
     - SS
     - ``u_gather.g_slot[17].kind_q[0]$_SDFF_PP0_``, early 292.36 ps,
       late 343.85 ps
     - ``u_reg_bridge.wdata_hold[0]$_DFFE_PP_``, early 287.85 ps,
       late 326.05 ps
   * - func
     - FF
     - ``u_packetizer.line_data[507]$_SDFF_PP0_``, early 170.15 ps,
       late 197.88 ps
     - ``u_reg_bridge.wdata_hold[17]$_DFFE_PP_``, early 168.73 ps,
       late 190.20 ps
   * - shift
     - SS
     - as func at SS
     - as func at SS
   * - shift
     - FF
     - as func at FF
     - as func at FF

In the shift files ``scan_en`` is held at 1 on the SE pins of the scan
flops rather than on its port. Held on the port, the constant also reaches
the SE pins of the clock gates, and a timer that reads the kit's views of
the gates then gives the flops behind them no rising clock edge (section
10). The generator checks that ``scan_en`` drives only scan flops and clock
gates, none through an inversion, before it writes the pin form. It finds
the references with every register clocked, and the trial counts the
registers without a rising clock edge in each session and fails on any. In
run 12 that count was 0 of 13,685 in each of the four sessions.

A top that times the netlist of the block flat uses its own port
constraints. It must keep the block's case analysis of each mode, the
bounds of the crossings (section 5) and the bound on ``rst_core_n``.

4 Resets
========

The block has one active-low reset for each clock domain, as the table
shows (section 11 of the specification).

==============  ========  ===========================  ================================
Reset           Domain    Assertion                    Release
==============  ========  ===========================  ================================
``rst_core_n``  clk_core  asynchronous, into the       two clk_core edges after the pin
                          reset synchronizer           rises, through the synchronizer
``hresetn``     hclk      synchronous, an AHB input    synchronous to hclk, by the AHB
                          with the 1,125 ps budget     system
==============  ========  ===========================  ================================

Each of ``rst_core_n`` and ``hresetn`` must be held low for at least 12
clk_core cycles and 4 hclk cycles, which 11 ns meets (section 11.2 of the
specification). That length lets the other domain see the reset and the
register handshake return to idle. Both clocks must run while either reset
is asserted, because the resets act synchronously inside the block. Either
reset can be asserted alone, or both together, and the Sundew-OMB
interface (section 6) gives the outcome of each case. With ``test_mode``
at 1 the synchronizer is bypassed and ``rst_core_n`` drives the core's
reset directly. In the shift mode the tester holds both resets high.

The table gives what each reset does alone at the ports (the Sundew-OMB
interface, section 6).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - core
     - ``mesh_awready``, ``mesh_wready``, ``mesh_bvalid``, ``rc_valid``
       and ``rc_sop`` are 0, and the mesh inputs and ``rc_credit`` are
       ignored. Every slot, line, queue, response, count and register is
       cleared, and no line is sent. Every valid AHB transfer gets ERROR.
     - ``mesh_awready`` and ``mesh_wready`` rise no later than 7 clk_core
       cycles after ``rst_core_n`` rises. An AHB transfer whose address
       phase comes within 5 hclk cycles of the release gets ERROR or its
       normal response, and later transfers complete normally.
   * - AHB
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and transfers are
       ignored. The mesh and link ports go on, and the registers keep
       their values. A register write that meets the reset is applied
       completely or not at all.
     - A transfer in the first hclk cycle after ``hresetn`` rises gets
       wait states until the register handshake is idle, and then
       completes normally.

The mesh port logic of the neighbour and the link partner are in the core
reset domain and must be reset with ``rst_core_n``. A burst or a line cut
short by a core reset is then discarded on both sides.

5 Clock-domain crossings
========================

clk_core and hclk are asynchronous and meet only in the register bridge,
which passes each AHB access to the core with a four-phase handshake
(section 9 of the specification). Every functional port belongs to one
clock (the Sundew-OMB interface, section 1.2), so no functional path at
the ports crosses between them. The table lists the crossings.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Signal
     - From
     - To
     - Capture
   * - Request
     - hclk
     - clk_core
     - two-flop synchronizer
   * - Address (12 bits), write flag and write data (32 bits)
     - hclk
     - clk_core
     - held data, read at least two clk_core edges after the request
       changes
   * - Acknowledge
     - clk_core
     - hclk
     - two-flop synchronizer
   * - Core reset
     - clk_core
     - hclk
     - two-flop synchronizer, after which the AHB side answers ERROR
   * - Read data (32 bits) and error
     - clk_core
     - hclk
     - held data, taken at least two hclk edges after the acknowledge
       changes

The holding registers have no reset and are held by multiplexers, so they
stay stable while their domain is in reset. Paths from hclk to clk_core
are bound to 909 ps and paths from clk_core to hclk to 2,500 ps, one
period of the capturing clock, with ``-ignore_clock_latency`` and without
a hold check (section 14 of the specification). The same bounds hold the
scan chain links between the domains, which are idle with ``scan_en`` at 0
but keep their checks. The crossings do not appear in the timing models.

6 Scan
======

The block has full scan in 16 chains (section 15 of the specification).
The table gives the test ports and their values.

===============  =====  ======================  ==================  =====================
Port             Width  Shift                   Capture             Functional mode
===============  =====  ======================  ==================  =====================
``scan_in``      16     chain inputs            not used            not used
``scan_out``     16     chain outputs           not used            no meaning
``scan_en``      1      1                       0                   0
``test_mode``    1      1                       1                   0
===============  =====  ======================  ==================  =====================

Every flop is on a chain except the two flops of the reset synchronizer.
In run 12 the chains hold 854 to 855 flops, and the
specification requires the longest within 10% of the shortest. The hclk
flops come first in their chains, so a chain passes from hclk to clk_core
at most once and never back. Each such passage goes through a lockup
latch (``DLLx1_ASAP7_75t_R``, transparent while hclk is low), and run 12
has 7 of them. ``scan_en`` reaches the scan flops and
the test enables of the clock gates through a buffer tree, and it opens
every gate. ``test_mode`` bypasses the reset synchronizer.

The chains shift at 100 MHz with both clocks in phase. The tester budget
is 2.5 ns in and out with a minimum of 0, counted from the clk_core
reference (section 15.3 of the specification). The capture cycle runs with
``scan_en`` at 0 and ``test_mode`` at 1, at the tester's 100 MHz with both
clocks in phase, and has no timing mode of its own (section 15.4 of the
specification). Its D paths inside each clock are timed by the functional
mode at speed and by the shift mode at 10 ns, and its D paths between
hclk and clk_core by the shift mode only. At-speed capture is not timed.

The ``scan_out`` ports are tied to 0 in the RTL and driven by the last
flop of each chain after stitching. A top simulated on the RTL therefore
sees 0 at every ``scan_out``, and in the functional mode their value has
no meaning.

The hand-off folder holds no scan definition or test protocol. The chains
can be traced in the routed netlist, ``make scan-chains`` lists the
length, lockup latches and last flop of each chain, and ``make
scan-shift`` shifts a pattern through all 16 chains of the routed netlist
in the simulator.

7 Power
=======

VDD and VSS enter only from the package's bump array over the block
(section 13.4 of the specification). The bump map is a 40 um checkerboard
centred on the die, with whole 16 um pads inside it, of 15 bumps in 5
columns and 3 rows, 8 on VDD and 7 on VSS. The table gives the net of each
bump, with the bump centres in um from the lower left corner of the die.

========  =======  ========  ========  =========  =========
y \\ x     8.911    48.911    88.911    128.911    168.911
========  =======  ========  ========  =========  =========
99.265    VDD      VSS       VDD       VSS        VDD
59.265    VSS      VDD       VSS       VDD        VSS
19.265    VDD      VSS       VDD       VSS        VDD
========  =======  ========  ========  =========  =========

The bump map does not change with the layout. The block's grid lands on
M9 straps of the bump's own net under every bump, and M8 and M9 carry
power only. In ``sundew_omb.lef`` each bump is one PORT of its net, made
of two 1.6 x 16 um rectangles on M9 under its pad. They lie at -6 and
+2 um in x from the bump centre for VDD and at -2 and +6 um for VSS.
``sundew_omb.bumps.toml`` gives the landing points on those straps, 3 um
apart along each.

The specification limits the static drop to 3% per rail at 1.25 times the
peak workload's power, which is 2.4% at the workload's own power (section
12.8 of the specification). ``make ir-maps`` analyses both rails at SS
(0.63 V) with the bump landing points as the only sources. The power of
each instance comes from sign-off's power run on the testbench's sustained
workload, scaled by 1.25, with the register files at the specification's
estimates (section 10). In run 12 the power at 1.25 times the workload was
36.97 mW, and the table gives the
worst drop of each rail.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Worst drop at 1.25 times the workload
     - Share of the 3% limit
   * - VDD
     - 9.15 mV, 1.45%
     - 48%
   * - VSS
     - 11.54 mV, 1.83%
     - 61%

In a hierarchy the drops of the levels add, so the block's drop takes its
share of the chip's budget. The top must keep its own drop on each rail,
from the package to the bump landings of this block, within the rest of
the 3% at 1.25 times the workload power, that is 3% less the block's
figure in the table.

8 Abstract and routing at the top
=================================

``sundew_omb.lef`` gives a CLASS BLOCK of 177.822 x 118.530 um, the
outline that was fixed at RTL freeze (section 12.2 of the specification).
M1 to M9 and the six threshold-voltage implant layers are obstructed over
the whole die, and no via layer is. The top therefore routes nothing over
the block and reaches it only at its pins.

The signal pins are 0.024 um wide and reach 0.084 um in from the die
edge, on M4 at the west and east edges and on M5 at the north edge. The
floorplan places them by script. The table gives the centres of the pins
as read from the abstract of run 12.

==========================================  =====  =====  =====  ============================
Pins                                        Edge   Layer  Count  Centres along the edge (um)
==========================================  =====  =====  =====  ============================
``mesh_*`` (AXI port)                       west   M4     383    y 35.436 to 101.964
``rc_*`` (root-complex link)                east   M4     360    y 26.796 to 84.012
``ahb_*`` (AHB-Lite)                        north  M5     86     x 21.708 to 175.692
``scan_in``, ``scan_out``, ``scan_en``      north  M5     33     x 2.028 to 166.380
``clk_core``                                north  M5     1      x 82.284
``hclk``, ``hresetn``                       north  M5     2      x 35.724, 36.204
``rst_core_n``, ``test_mode``               north  M5     2      x 84.684, 83.916
==========================================  =====  =====  =====  ============================

VDD and VSS are pins on M9 only, at the bump landings of section 7. The M9
obstruction covers the landing rectangles as well, so a tool that does not
let pin shapes cut through an obstruction cannot reach them. The supply is
meant to come from bumps placed over the landings, not from wires of the
top.

9 Timing models
===============

``sundew_omb_SS.lib`` (0.63 V, 100 C) and ``sundew_omb_FF.lib`` (0.77 V,
0 C) are extracted models of the functional mode, in ps and fF. Each holds
one cell, ``sundew_omb``, with 441 input and 426 output pins and the
supply pins VDD and VSS. A model contains the following:

* setup and hold checks against clk_core or hclk on every input except the
  clocks, ``scan_en``, ``test_mode`` and ``ahb_htrans[0]``, which the
  design does not read. ``rst_core_n`` has a setup check only, and each
  ``scan_in`` is checked against the clock of the first flop of its chain.
* clock-to-output arcs from clk_core or hclk on every output, each as a
  late group and an early group. The early group is the one with an
  ``sdf_cond``.
* the capacitance of every pin, a transition limit on the inputs and a
  capacitance limit on the outputs.
* the minimum pulse width, the minimum period and the minimum and maximum
  clock tree path of each clock pin.

A model has these limits:

* It holds no leakage or internal power.
* Its checks carry the 5% derates of the constraints, but its delays are
  written without them, so the top applies its own derates to them.
* It models the functional mode only. The shift mode has no model and is
  timed on the netlist, the SPEF and the shift SDC.
* It was written without the driving cell of the constraints, because the
  top drives the inputs itself.
* Its paths through the register files rest on their typical-only views
  (section 10).

``make handoff-check`` reads one input arc and one output arc back from
each model and compares them with the netlist's own paths in the trial
sessions. In run 12 the input checks agreed within 5.2 ps (setup at SS;
hold within 1.5 ps) and the input capacitance exactly, and the
clock-to-output delays differed from the flat figures by 4.4 to 5.7%, the
derates that the model leaves to the top. No top-level timing with the
models was run.

10 Estimates and items not checked
==================================

The items below are estimates, rest on a limited model, or were not
checked.

* Register-file timing is typical only. The kit has one typical view of
  each register file, which both corners reuse with a derate of 10% in
  place of 5%, so every path through a macro is an estimate.
* Register-file power is the specification's estimate, 1.6 mW for each
  ``fakeregfile_64x64`` and 0.9 mW for each ``fakeregfile_32x46``, 16.2 mW
  in all at the workload's power (section 4.1 of the specification). The
  placeholder power of the kit's views is removed. The power, the IR maps
  and the drops of section 7 are estimates.
* The register files have no layout in the kit. They are empty cells in
  ``sundew_omb.gds`` and black boxes in DRC and LVS.
* Sign-off's DRC deck checks a sample of the die's 10 um windows in each
  run, 44 of 216 in run 12, so not
  every window is known to have been checked. The kit has no antenna
  rules, so antennas are not checked.
* The LVS check traces the metal to the pins without extracting devices,
  because the kit has no LVS deck for ASAP7.
* The kit has one set of RC rules, so ``sundew_omb_SS.spef`` and
  ``sundew_omb_FF.spef`` carry the same RC, and the corners differ in the
  cells only. Sign-off's own parasitics are the same at every corner as
  well.
* The hand-off SPEF comes from the router's extractor, while sign-off
  extracts its own with the same rules file. On run 12's layout the
  hand-off SPEF held 10.8% more net capacitance than sign-off's own
  (82.30 pF against 74.31 pF, the sums of the nets' totals in each SPEF),
  so the hand-off timing is pessimistic in setup, by the amount of
  section 1.1. Hold differs in either direction.
* The kit's clock gates have two falling arcs from CLK to GCLK that carry
  a condition and one rising arc that carries none. With ``scan_en`` held
  at 1 on a gate's SE pin, OpenSTA and OpenROAD take the condition
  ``(ENA) + (!ENA * SE)`` as met and set the unconditional arc aside, so
  the rising clock edge does not reach the flops behind the gates. On run
  11's routed netlist with the kit's FF Liberty and the port held at 1,
  12,117 of the 13,685 register clock pins received no rising edge. The
  hand-off shift SDCs therefore hold ``scan_en`` on the scan flops' SE pins
  (section 3.1), which leaves the gates' SE pins as unconstrained
  endpoints. A top that writes its own shift constraints must do the same,
  or read the gates' views without that condition, as sign-off does.
  The router's own timer kept all 13,685 registers clocked in the shift
  mode of its ECO stage with the port held at 1. This was measured once in
  a session of the router on run 11's routed database, and no make target
  repeats it.
* At-speed capture (launch on capture) is not timed, and transition tests
  at 1.1 GHz are not planned (section 15.4 of the specification).
* The timing models were read back on one input and one output of each
  model only, and no top-level timing with them was run. The LEF abstract
  was read as text, and no tool placed it or routed to it. Sign-off was
  not run on the hand-off views.

11 Release 1.1
==============

Release 1.1 adds the region attribute LATE, ATTR bit 3 of each region
(Sundew-OMB interface, sections 2.4, 5.2 and 7; Sundew-OMB specification,
section 17). A write of a region with LATE set is answered after its lines
have left on the link. Release 1.0 reads the bit as 0 and ignores writes to
it, so firmware finds the release by writing LATE and reading it back.
Firmware that wrote 1 to bit 3 on release 1.0 sets LATE on release 1.1.

Release 1.1 is a functional ECO on the routed database of release 1.0: no
cell of release 1.0 moved, 126 cells were added for the change and 3,424
for setup and hold repair, and 20 gates of release 1.0 were removed (the
run record of run 13). The outline, the pins, the bumps and the power grid
are release 1.0's. ``make signoff`` writes the views of release 1.1 to
``build/eco1/handoff`` with the same files as section 1, and runs the trial
of section 1.1 on them.

The table lists what the integrator redoes when moving from release 1.0 to
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Changed
     - To redo
   * - ``sundew_omb.v``
     - yes
     - read the new netlist; 3,530 more placed cells, 16 more scan flops
   * - ``sundew_omb_SS.lib``, ``sundew_omb_FF.lib``
     - yes
     - time the top again with the new models
   * - ``sundew_omb_SS.spef``, ``sundew_omb_FF.spef``
     - yes
     - read the new parasitics for flat timing
   * - ``sdc/*.sdc``
     - yes, the reference arrivals
     - use the new files; the budgets are release 1.0's
   * - ``sundew_omb.gds``
     - yes
     - merge the new GDS
   * - ``sundew_omb.lef``, ``sundew_omb.bumps.toml``
     - no, except the release and commit in the header comment
     - nothing; pins, obstructions and bump landings are unchanged
   * - ``ir/*``
     - yes
     - read the new maps; the drop per rail is within 0.01 points of
       release 1.0's
   * - Scan chains
     - yes
     - take the new chains into the test program: the 16 new flops lie
       in chain 3 (860 flops) and chain 4 (865), the others are unchanged
       (854 to 855)

Hold at FF is +12.0 ps in both modes in release 1.1, against +5.9 ps in
release 1.0, so the block keeps more of the margin that flat timing at the
top takes. The worst setup path is the new lookup term of the AW path, at
+28.7 ps at SS (release 1.0: +34.6 ps from ``mesh_bready``).

12 Release 2.0
==============

Release 2.0 is the 1.2 GHz grade of release 1.1: the same function, LATE
included, with clk_core at 833 ps (Sundew-OMB specification, section 18).
It is a new layout from synthesis, in release 1.0's outline, with release
1.0's die, signal pins, macro places, bump map and power grid, so it takes
release 1.1's place on the chip. Its LEF abstract equals release 1.1's in
size, pins, obstructions and bump landings (``make grade-abstract-check``,
run 15). ``make signoff`` writes its views to ``build/g1200/handoff`` with
the same files as section 1 and runs the trial of section 1.1 on them.

The port budgets are shares of the period, so the neighbours' budgets
change with it. The table gives the numbers of release 2.0.

=========  ==============  ===========  ===========================
Port       Period          Block        Neighbour (period less block)
=========  ==============  ===========  ===========================
``mesh_``  833 ps          333 ps       500 ps
``rc_``    833 ps          417 ps       416 ps
``ahb_``   2,500 ps        1,125 ps     1,375 ps
=========  ==============  ===========  ===========================

The table lists what the integrator redoes when moving from release 1.1 to
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Changed
     - To redo
   * - ``sundew_omb.v``
     - yes
     - read the new netlist; every instance name of the logic is new
   * - ``sundew_omb_SS.lib``, ``sundew_omb_FF.lib``
     - yes
     - time the top at 1.2 GHz with the new models
   * - ``sundew_omb_SS.spef``, ``sundew_omb_FF.spef``
     - yes
     - read the new parasitics for flat timing
   * - ``sdc/*.sdc``
     - yes
     - use the new files: clk_core at 833 ps, the budgets above, new
       reference registers
   * - ``sundew_omb.gds``
     - yes
     - merge the new GDS
   * - ``sundew_omb.lef``, ``sundew_omb.bumps.toml``
     - no, except the release and commit in the header comment
     - nothing; pins, obstructions and bump landings are release 1.1's
   * - ``ir/*``
     - yes
     - read the new maps, drawn from sign-off's workload power below
       (release 2.0.1)
   * - Scan chains
     - yes
     - take the new chains into the test program: 16 chains of 855 to
       856 flops, ordered anew

Release 2.0.1 signs release 2.0's layout off with the grade's bench
repaired, so the power at 1.2 GHz is sign-off's: the workload run at
833 ps on the routed netlist, at SS, with the register files at the
locked estimates. The table gives it against release 1.1's sign-off power
(run 13); release 2.0's stand-in figure of 33.17 mW, from a copy of the
bench with only its start-up mended, was 0.6% above it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at SS, workload
     - Release 1.1 (sign-off, 909 ps)
     - Release 2.0.1 (sign-off, 833 ps, run 18)
   * - Standard cells
     - 13.55 mW
     - 15.10 mW
   * - of which clock network
     - 3.11 mW
     - 3.85 mW
   * - of which leakage
     - 0.52 mW
     - 0.67 mW
   * - Register files (estimates)
     - 16.31 mW
     - 17.87 mW
   * - Total
     - 29.86 mW
     - 32.97 mW
   * - Static drop at the power, VDD / VSS (sign-off)
     - 1.19% / 1.49%
     - 1.14% / 1.50%
   * - Static drop at 1.25 times, VDD / VSS (own maps)
     - 1.45% / 1.83%
     - 1.37% / 1.85%

The top keeps its own drop on each rail within 3% less the block's figure,
as in section 7, now against release 2.0.1's 1.85% on VSS.
