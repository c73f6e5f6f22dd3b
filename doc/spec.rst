========================
Sundew-OMB specification
========================

1 Design
========

Sundew-OMB is the outbound MMIO bridge and posted-write packetizer of one
PCIe/CXL root-complex port of the I/O coherency block. It takes AXI4 writes of
Device memory from the mesh, finds the region and endpoint of each write,
gathers writes to Gathering regions into 64-byte lines, keeps the writes to one
endpoint in order, and sends every line to the root complex as a posted write
of two 256-bit beats. Write responses return to the mesh early or late, as the
type of the region asks. An AHB-Lite slave on the fabric clock programs the
region table, the gather timeout and the credit limit, and reads the counters.

The block is one flat level, ``sundew_omb``, in ASAP7 at 1.1 GHz. It holds
about 50,000 placed cells and eleven register-file macros. It is not split,
because the one-cycle gather decision must not cross a partition edge. Every
port and register is specified in the Sundew-OMB interface document, which
this specification does not repeat.

The main figures of the design are given in the table.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
clk_core                       909 ps (1.1 GHz)
hclk                           2,500 ps (400 MHz), asynchronous
Ingress                        one 256-bit W beat per cycle
Egress                         one 64-byte line every two cycles
Peak throughput                35.2 GB/s in and out
Gather slots (``N_SLOTS``)     44
Line buffers                   64
Regions                        16
Endpoints                      64
Response entries               32
Descriptor queue               32 entries
Link credits                   16 at reset, 63 at most
=============================  ==========================================

2 Units
=======

Each unit is one module in one file. The table lists them in the order of the
data flow.

=====================  ==================================================  ==================
Unit                   Function                                            Main state
=====================  ==================================================  ==================
``omb_axi_ingress``    AW and W edge registers, burst checks, beat         4-entry AW queue,
                       addresses, effective strobes, join of beat and AW   3-entry W0
``omb_region_table``   16 regions, looked up on the AW path                16 x 90 bits
``omb_gather``         slot CAM, W2 decision with the flush check,         44 slots
                       candidates, age, timeout, victim
``omb_order_table``    dependency matrix, eligibility, close selection     44 x 44 bits
``omb_line_buffer``    W3 write registers, nine 64x64 macros, free mask,   64 lines
                       512-bit line read
``omb_packetizer``     close queue, descriptor queue, credit count,        2 + 32 descriptors
                       two-beat emission, buffer release
``omb_response``       early and late B responses, AW order per ID         32 entries
``omb_ahb_slave``      AHB-Lite slave on hclk
``omb_reg_bridge``     four-phase handshake between hclk and clk_core      holding registers
``omb_csr``            clk_core registers and counters
=====================  ==================================================  ==================

The wrappers ``omb_sram_64x64`` and ``omb_sram_32x46`` hold the macros,
``omb_clock_gate`` holds an integrated clock gate with test enable
(``ICGx1_ASAP7_75t_R`` or a stronger one), ``omb_sync`` is a two-flop
synchronizer and ``omb_reset_sync`` releases the core reset. Types and sizes
are kept in ``omb_pkg``. The testbench never overrides ``N_SLOTS``.

3 Pipeline
==========

3.1 Stages
----------

Every clk_core stage takes one cycle. The table names each stage and the work
done while a request is in it.

======  =====================  ==========================================================
Stage   Unit                   Work in the stage
======  =====================  ==========================================================
A0      ingress                AW handshake into the west-edge main register, or into
                               the spare register while the main one stalls
A1      ingress, region table  burst checks, region compares and lowest matching
                               region, registered
A2      ingress                endpoint shift and add, late flag, entry into the
                               4-entry AW queue and response allocation
W0      ingress                W beat in the 3-entry west-edge skid buffer until its AW
                               is at the queue head
W1      ingress                join with the AW at the queue head, beat address, beat
                               key and effective strobes, registered
W2      gather, order table    gather decision (section 5), slot write, closing marks,
                               flush check, dependency vector, report to the response
                               unit
W3      line buffer            buffer index, half, first-beat flag, strobes and data
                               registered in the macro channels, macro write at its end
C       order table            one eligible closing slot selected per cycle
Q       packetizer             handshake into the 2-entry close queue
D       packetizer             close queue entry written into the descriptor queue
P0      packetizer             descriptor read
P1      packetizer, buffer     credit check, line start, line (512 bits) and mask
                               (64 bits) read in one cycle
P2      packetizer             line and mask registered at the east edge
P3      packetizer             byte count, beat 0 and header into the output flops
P4, P5  packetizer             beat 0 and beat 1 on the link
B       response               ready entries, issue selection, B output flops
======  =====================  ==========================================================

A stage that cannot pass its request on holds it, and the stages behind it
fill. W2 waits only for a free slot or a free buffer. ``mesh_wready`` is low
while W0 is full. ``mesh_awready`` is high while the spare register of A0 is
empty. An AW stops in A1 when the AW queue is full or the response unit has
no free entry, and A0 then fills behind it, so three AWs can wait there
without a response entry. The AW path runs ahead of W, so a W beat normally
finds its AW already at the queue head. An AW that enters an empty queue
joins its first beat in the same cycle. W beats follow the order of their
AWs, as AXI4 requires, so at most one transaction is joined at a time.

3.2 Early-response latency budget
---------------------------------

The early-response bound of the Sundew-OMB interface (section 2.4) allows 6
cycles from the cycle in which the last W beat is handshaken to the cycle in
which BVALID is high. The worst case that the bound covers is an AW
handshaken in the same cycle as its only W beat. The table follows that case
cycle by cycle, with cycle 0 as the handshake cycle.

=====  ===========================================  ===============================
Cycle  AW path                                      W path and response
=====  ===========================================  ===============================
0      AW handshake, A0 loaded at the end           W handshake, W0 loaded
1      A1, checks and region select                 W0, beat waits for its AW
2      A2, endpoint, queue entry, allocation        W1, join with the entering AW
3                                                   W2, beat accepted, done reported
4                                                   B, entry ready and issued
5                                                   BVALID high
=====  ===========================================  ===============================

When the AW was handshaken at least two cycles before the beat, the beat is in
W1 in cycle 1 and in W2 in cycle 2, and BVALID is high in cycle 4. An errored
write is answered with the same timing, whatever the type of its region.

3.3 Latencies
-------------

The table gives the design's latencies. Where the Sundew-OMB interface sets a
bound, verification checks the bound, in the section named, and the design
keeps a margin to it.

=============================================  =================================  ==========
Path                                           Design                             Bound in
=============================================  =================================  ==========
last W beat handshake to BVALID, early write   5 cycles, 4 with the AW ahead      2.4
beat 1 of a late write's last line to BVALID   2 cycles                           2.4
beat in W2 that closes its line to ``rc_sop``  8 cycles
close queue handshake to ``rc_sop``            6 cycles
first beat handshake to ``rc_sop``, timeout    16T + 12 cycles, 16T + 11 with     3.4
                                               the AW ahead
AHB transfer, handshake idle                   5 wait states                      4
AHB transfer directly after another            6 or 7 wait states, 5 or 6         4
                                               when the transfer ahead ended
                                               with ERROR
=============================================  =================================  ==========

T is the GATHER_TIMEOUT register, and the timeout figure holds when no line
waits ahead and a credit is free. A transfer directly after another waits
until the four-phase handshake of the one ahead has returned to idle, which
crosses the clocks, so its wait states depend on the phase of hclk to
clk_core.

4 Memories
==========

4.1 Macros
----------

The eleven macros are the platform's register files. Each has a project model
in ``rtl/models/`` with the platform's pin names, because the shipped models
have other ports. The table lists them.

=====================  =========  ================================  ==============
Macro                  Instances  Contents                          Power estimate
=====================  =========  ================================  ==============
``fakeregfile_64x64``  8          line data, 8 bytes of 64 lines    1.6 mW each
``fakeregfile_64x64``  1          byte-valid mask of 64 lines       1.6 mW
``fakeregfile_32x46``  2          descriptor queue, 32 entries      0.9 mW each
=====================  =========  ================================  ==============

Every macro has one write port and one registered read port, both clocked by
clk_core. A write applies its bit mask, so a bit whose mask bit is 0 keeps its
value. A read returns the word one edge after the read enable, and the output
holds while the read enable is low.

The macros have no characterized power. Their Liberty views in the platform
carry a placeholder clock energy of 1.345 pJ per edge on each clock pin, about
5.9 mW per macro at 1.1 GHz, and a placeholder leakage, and the specification
does not accept either as characterization. Sign-off and the grid analysis
therefore read run-time copies of those views with the power removed, and take
the macro power from the estimates in the table. Every power or IR figure that
includes the macros is marked as an estimate.

4.2 Line data and mask
----------------------

The word address of every data and mask macro is the buffer index. Data macro
k (0 to 7) holds line bytes 8k to 8k+7, with line byte 8k+j in bits 8j+7 to
8j. A beat carries one half of a line, selected by address bit 5, and writes
four of the eight macros, as the table shows.

==================  ===============  =========================
Beat half h         Macros written   Macro 4h+k receives
==================  ===============  =========================
0 (bit 5 clear)     0, 1, 2, 3       beat bytes 8k to 8k+7
1 (bit 5 set)       4, 5, 6, 7       beat bytes 8k to 8k+7
==================  ===============  =========================

The write mask of a data macro is the beat's effective strobes, each strobe
expanded to its 8 bits. At full rate each data macro is written every other
cycle.

Bit b of the mask macro is set when line byte b is valid. The first beat of a
line writes the whole mask word, with its strobes at its own half's 32 bit
positions and zeros at the other half. Every later beat writes ones, with its
strobes at its half as the bit mask. No read-modify-write is needed, and the
packetizer takes the byte enables and the byte count of the header from the
mask.

4.3 Descriptors
---------------

A descriptor holds the line address (42 bits), stream ID (12), endpoint (6),
type (2), buffer index (6), late flag (1) and transaction tag (5), 74 bits in
all. It is split over the two 32x46 macros at the same word address, and the
18 spare bits are written as 0. The queue is first in, first out.

4.4 Buffer allocation
---------------------

A free mask of 64 bits tracks the buffers. One buffer can be taken per cycle,
by the miss in W2, and one released per cycle, when the second beat of a line
leaves on the link. A line is read at least two edges after its last write,
because it passes the close queue and the descriptor queue first.

5 Gathering
===========

5.1 Beat key
------------

W1 forms the key of each beat from its AW and its address. It contains the
stream ID (the AXI ID), the line address (address bits 47 to 6), the half
(bit 5), the region type, the endpoint, the late flag, the error flag, the
transaction tag, the last-beat flag (beat AWLEN of its transaction), the
line-end flag (the transaction's last beat, or the next beat of the
transaction lies in another line), the data and the effective strobes.

A beat gathers when its region type is GRE and its write is not late. A late
write is one with ``mesh_awcache[0]`` clear or of type nGnRnE (section 7).

5.2 Slots
---------

A slot holds one open line. Its fields are valid, closing, stream ID, line
address, buffer index, endpoint, nR flag (type nGnRnE or nGnRE), gathering
flag, owner transaction tag, late flag, the two half-full flags and the age.
At most one valid slot that is not closing exists for a line address, so a
beat hits at most one slot.

5.3 The W2 decision
-------------------

W2 decides, in one cycle, what the beat in it does. An errored beat is dropped
without a slot and only reports its last beat to the response unit. Any other
beat takes exactly one of three paths.

1. It merges into slot j when j is valid and not closing, has the same stream
   ID, line address and endpoint, and either both j and the beat gather or
   neither gathers and j belongs to the beat's own transaction. A line
   carries one endpoint, so a beat of another endpoint opens its own line.
2. Otherwise it opens a new slot, which needs a free slot and a free buffer.
   On opening, every other valid slot of the same line address that is not
   closing is marked closing. When the beat is nR, every valid slot of its
   endpoint that is not closing is marked closing too, which is a flush
   (section 6).
3. When no slot or no buffer is free, the beat waits in W2.

The decision covers the CAM compare, the hit or miss, the closing marks, a 2:1
select of the candidate and the slot write enables. The next beat to the same
line sees the result, because the slot register is written at the end of W2
and compared in the next cycle.

5.4 Closing
-----------

A slot that is marked closing no longer merges beats, and it leaves for the
close queue once the lines that it depends on have left (section 6). The
reasons for closing are listed in the table.

==================  =========================================================
Line                Closes when
==================  =========================================================
not gathering       a beat with the line-end flag has been written into it
gathering, full     both halves have been written by beats with all 32
                    effective strobes set
gathering, timeout  its age reaches the GATHER_TIMEOUT register
gathering, victim   a beat needs a slot, every slot is valid and none is
                    closing, and this is the open gathering slot with the
                    greatest age (lowest index on a tie)
any                 a later beat to its line address opens a slot, or an nR
                    beat of its endpoint opens a slot
==================  =========================================================

A gathering line filled by narrow beats is not full by this rule, and closes
by one of the other reasons. The victim is chosen three cycles ahead, outside
the gather loop, by a registered tree of age compares, and it is checked to be
still open and gathering when it is used.

5.5 Timeout
-----------

A free-running prescaler gives a tick every 16 clk_core cycles. The age of a
gathering slot counts ticks from the beat that opened it and is not restarted
by later merges, so a line that keeps being rewritten still leaves. The slot
asks to close when its age is at least GATHER_TIMEOUT. At most one timeout
close is made per cycle, for the lowest index among the slots that ask, so
every one is counted. A GATHER_TIMEOUT of 0 closes each gathering line in the
cycle after it opens, when no other line is waiting for its timeout close. The
bounds that the testbench checks are given in the Sundew-OMB interface
(section 3.4).

5.6 Candidates
--------------

The free slot and the free buffer for the next miss are chosen a cycle ahead.
Two registers hold them for each pool, the candidate in use and the next one.
The search for a free entry excludes both. On a miss, or while the candidate
register is empty, the candidate takes the value of the next one, and the
next one takes the search result whenever it moves up or is itself empty.
Otherwise both keep their values. Back-to-back misses therefore always
receive different slots and buffers, also while entries with lower indices
are released, and an empty candidate is refilled as soon as an entry is free
again, without waiting for a miss that could never be accepted.

6 Ordering
==========

The type of a region decides whether its writes gather, whether their lines
may pass older lines of the same endpoint, and how they are answered. The
table gives the four types.

========  =======  ===========================================  ========
Type      Gathers  Lines may pass older lines of the endpoint   Response
========  =======  ===========================================  ========
nGnRnE    no       no                                           late
nGnRE     no       no                                           early
nGRE      no       only lines of nGRE and GRE                   early
GRE       yes      only lines of nGRE and GRE                   early
========  =======  ===========================================  ========

Each slot gets a dependency vector of ``N_SLOTS`` bits when it opens. Bit j is
set when slot j is valid, is not leaving in that cycle, and either holds the
same line address (of any stream and type) or belongs to the same endpoint
while one of the two lines is nR. A closing slot is eligible for the close
queue when its vector is all zero, and a slot leaving clears its column in
every vector. One eligible slot enters the close queue per cycle. It is chosen
round-robin, the lowest eligible index above the last one chosen or else the
lowest, so no slot waits without end. The close queue and the descriptor
queue are first in, first out. The order between lines that do not depend on
each other is free.
The order that results at the link is stated in the Sundew-OMB interface
(section 3.5).

A flush does not stall the pipeline. The nR beat is written and answered like
any other beat, and only its line waits, through its dependency vector, until
the marked lines have left. Later beats to the flushing endpoint open new
slots behind the nR line, and beats to other endpoints go on.

The 64 endpoints are told apart by the 6-bit endpoint of each slot, with the
dependency matrix of ``N_SLOTS`` x ``N_SLOTS`` bits in ``omb_order_table``,
and no count is kept per endpoint. The flush is decided in W2 from the
endpoint compares against the live slot registers, which the CAM forms
anyway, so a doorbell directly behind a new GRE line sees that line and no
earlier read can be stale. An nR beat that opens a slot while another valid
slot of its endpoint is not leaving is counted as a flush.

7 Responses
===========

A write is answered late when its region is nGnRnE or its
``mesh_awcache[0]`` (Bufferable) is clear, and early otherwise. The response
unit has 32 entries. Each AW takes the lowest free entry as it enters the AW
queue, and the entry records which valid entries of the same ID are older.
An entry holds the ID, the response code, the late flag, a last-beat-done flag
and the count of lines that the transaction's beats have opened and that have
not yet left. Late beats never gather, so the lines of a late transaction are
its own.

An entry is ready when its last beat has passed W2 and, for a late write, when
its line count is zero. A ready entry can be issued when no older entry of the
same ID is valid. Among such entries one is chosen round-robin, the lowest
index above the last one issued or else the lowest, so no ID waits without
end, and the order between IDs is free. The B signals come from output flops
and hold until BREADY is sampled high. A response that is taken frees its
entry.

8 Packetizer and link
=====================

The packetizer reads the descriptor at the head of the queue, reads the line
and its mask in one cycle, and sends beat 0 and beat 1 on consecutive cycles
from its output flops. Lines follow each other without a gap, one line every
two cycles. The buffer is released when beat 1 leaves, and the response unit
is told when beat 1 of a late line leaves.

The packetizer counts the lines that it has started, up when it reads a
descriptor to send and down at each credit pulse, which is registered at the
edge first. A line starts only while that count is below the CREDITS register.
The count includes the lines between their start and ``rc_sop``, so no line is
sent beyond the limit, and CREDITS may be changed at any time without
overrunning the receiver. This count of started lines is the credit check's
own. STATUS bits 6:0 show the lines in flight of the Sundew-OMB interface
(section 3.3), counted at ``rc_sop``. The header layout, the beat format and
the credit timing are given in the Sundew-OMB interface (section 3).

9 Registers
===========

Every register is in the clk_core domain. The AHB slave on hclk passes each
access to ``omb_csr`` through the register bridge, which holds the address,
write data and read data in registers that have no reset and are loaded only
for a new transfer. They use hold multiplexers rather than clock gates,
because a gate held open during reset would load them. The slave answers a
bad size or alignment, or any transfer while it sees the core in reset, with
ERROR at once and without a handshake. An unmapped address is answered with
ERROR after the handshake, when the core has decoded it. The register map is
given in the Sundew-OMB interface (section 5).

Counter events are registered on their way to the counters, so a count trails
its events by up to two cycles. A clearing write that meets an event at the
counter leaves the count at 1, which keeps to the rule for clearing writes in
the Sundew-OMB interface (section 5.3).

10 Clocks and modes
===================

Two clocks are defined, each named after its port in every mode, as the table
shows.

==========  =============================  ============  ======================
Clock       Period in ``func``             Uncertainty   Domain
==========  =============================  ============  ======================
clk_core    909 ps                         27 ps setup,  all but the AHB side
                                           8 ps hold
hclk        2,500 ps, asynchronous         75 ps setup,  AHB slave, hclk half
                                           8 ps hold     of the bridge
==========  =============================  ============  ======================

The design has two modes. The table gives their settings.

=========  ============================  =========  ===========  ===========
Mode       Clocks                        scan_en    test_mode    Resets
=========  ============================  =========  ===========  ===========
``func``   as above                      0          0            in use
``shift``  both 10 ns, in phase          1          1            held high
=========  ============================  =========  ===========  ===========

The values of ``scan_en`` and ``test_mode`` are set by case analysis in both
modes. In ``shift`` the scan chains are timed against the tester budget of
section 15.3, and the functional D paths at 10 ns as well (section 15.4).

11 Resets
=========

11.1 Function
-------------

``rst_core_n`` is asserted asynchronously into ``omb_reset_sync``, whose two
flops have an asynchronous clear, and is released two clk_core edges after the
pin rises. The output of the synchronizer is the synchronous reset of every
other clk_core flop. With ``test_mode`` set, the synchronizer is bypassed and
the pin drives the reset directly. The bypass term is kept as a net of its
own, so that in functional mode no path runs from ``rst_core_n`` to the
synchronous resets except through the two synchronizer flops. ``hresetn`` is
released synchronously to hclk by the AHB system and is used directly as the
synchronous reset of the hclk flops, because a second synchronizer would lose
a transfer started in the first cycle after reset. Both clocks must run while
either reset is asserted, because the resets are synchronous. Every clock gate
is enabled while its domain is in reset, so the reset reaches every flop
behind it.

A core reset alone clears every slot, buffer, queue and response entry, the
count of lines in flight, the counters and the registers, which return to
their reset values. ``mesh_awready``, ``mesh_wready``, ``mesh_bvalid`` and
``rc_valid`` are low during the reset and its release. The mesh port logic and
the link partner are in the core reset domain and are reset with it, so no
half-sent burst or line survives on either side. The AHB side learns of the
core reset through an ``omb_sync`` into hclk and answers every register access
with ERROR while it sees it.

An AHB reset alone aborts the register handshake and leaves the datapath
running. A register write that meets an AHB reset is either applied
completely or not at all, because the holding registers of the bridge have no
reset and are not loaded while their domain is in reset, so they stay stable
until the core side has seen the request drop.

11.2 Minimum length
-------------------

A reset of one domain must last until the other domain has seen it and the
register handshake has returned to idle. Each step in the tables takes the
cycles shown, counting one extra cycle wherever a signal arrives at an unknown
phase of the receiving clock.

The core reset must cover the hclk side, as the table shows.

==================================================  ==========
Step                                                Cycles
==================================================  ==========
unknown phase of hclk                               1 hclk
``omb_sync`` of the core reset into hclk            2 hclk
hclk side answers ERROR and drops its request       1 hclk
==================================================  ==========

That is 4 hclk cycles (10 ns). The core's request synchronizer is cleared by
the core reset, and the release adds two clk_core edges, so the dropped
request is stable before the core side samples it. Counted in clk_core, 10 ns
is 11 cycles, and one more covers the unknown phase of the pin, which gives 12
clk_core cycles (10.9 ns).

The AHB reset must cover the core side, as the table shows.

==================================================  ==========
Step                                                Cycles
==================================================  ==========
``hresetn`` sampled, hclk request dropped           1 hclk
core finishes a request it has just taken           2 clk_core
unknown phase of clk_core                           1 clk_core
core synchronizer sees the request low              2 clk_core
core drops its acknowledge                          1 clk_core
acknowledge low before the hclk side leaves reset   1 hclk
==================================================  ==========

That is 2 hclk and 6 clk_core cycles (10.5 ns), which the core reset's figure
also covers. Each of ``rst_core_n`` and ``hresetn`` must therefore be held low
for at least 12 clk_core cycles and 4 hclk cycles, which 11 ns meets. The
testbench runs every reset case at this length.

11.3 First access after a reset
-------------------------------

After ``rst_core_n`` rises, an AW or W may be presented at once. It waits
until ``mesh_awready`` or ``mesh_wready`` rises, a few cycles after the
synchronizer releases. After ``hresetn`` rises, a transfer started in the
first hclk cycle gets wait states until the handshake is idle and then
completes normally. The exact windows are given in the Sundew-OMB interface
(section 6).

12 Main sizes and margins
=========================

12.1 Throughput
---------------

A 256-bit beat is 32 bytes, so one beat per cycle at 1.1 GHz is 35.2 GB/s.
One line of 64 bytes every two cycles on the link is the same rate. The
specification's limit is 35.0 GB/s on both figures, 0.6% below the peak, so
one lost cycle in 176 fails it. Every data macro is written once every two
cycles and the nine line macros are read together once every two cycles, so
no macro needs a second port.

12.2 Outline
------------

The outline is a 3:2 rectangle, wide from west to east, at 54% utilization,
where utilization is cell and macro area over core area, with scan inserted
and taps and fill excluded. With A the cell and macro area, the core is

   H = sqrt(A / (0.54 x 1.5)), W = 1.5 x H.

The table gives the first estimate and the figures that fixed the outline at
RTL freeze, which is commit 8b26ea3. The cell area is that of the synthesized
netlist with every flop swapped for its scan twin, before the clock tree and
repair.

=============================  =================  ======================
Quantity                       First estimate     At RTL freeze
=============================  =================  ======================
Macro area                     2,311 um2          2,311.0 um2
Cell area after scan           8,746 um2          8,710.3 um2
Cells after scan               50,000             50,772
A                              11,057 um2         11,021.3 um2
Core from the formula          175 x 117 um       174.98 x 116.65 um
Core in sites and rows         none               175.662 x 116.370 um
Die                            none               177.822 x 118.530 um
Utilization                    54%                53.92%
=============================  =================  ======================

The macro area is nine 64x64 macros of 8.36 x 28.0 um and two 32x46 macros
of 6.08 x 16.8 um. The first estimate takes about 0.175 um2 per cell for
50,000 cells. The core is rounded to whole sites of 0.054 um (3,253) and rows
of 0.27 um (431), and a margin of 1.08 um on every side gives the die, whose
area is 21,077.2 um2 at a ratio of 1.5002. Later RTL changes need a reason
from a report, a review finding or a failing test, and the outline stays as
it is unless the utilization leaves 53% to 55%.

12.3 Port budgets
-----------------

The mesh neighbour abuts the block, so it takes 40% of the period, 364 ps, as
input and output delay. The link crosses a channel and takes 50%, 455 ps. The
AHB port takes 1,125 ps of the 2,500 ps period. The table shows what remains
inside the block, after the setup uncertainty and about 25 ps of OCV.

=========  =========  ===========  ==============
Port       Period     Budget       Left inside
=========  =========  ===========  ==============
``mesh_``  909 ps     364 ps       about 493 ps
``rc_``    909 ps     455 ps       about 402 ps
``ahb_``   2,500 ps   1,125 ps     about 1,275 ps
=========  =========  ===========  ==============

Every output is therefore driven straight from a flop near its edge, and wide
data inputs are registered at the edge. An input may pass through the logic of
its handshake (a ready, HSEL and HTRANS) before its first flop. A registered
BREADY would let one response be taken twice, and a HREADYOUT loaded at the
address edge would put a wait state on IDLE transfers.

12.4 Gather loop
----------------

The W2 decision is a loop through the slot registers. About 820 ps are left of
the 909 ps period after 27 ps of uncertainty, 5% OCV (45 ps) and the setup
time (about 17 ps). The loop is estimated at about 640 ps when the slots, the
dependency matrix and the decision are placed as one cluster about 50 um
across.
It holds only the compare, hit and miss, closing marks, the 2:1 candidate
select and the slot write enables. The candidate search runs a cycle ahead and
the victim choice three cycles ahead, outside it.

12.5 Early response
-------------------

The path of section 3.2 uses 5 of the 6 cycles when the AW arrives with the
last beat, and the cycle left is a margin, not room for a stall. W2 therefore
waits on nothing but a slot or a buffer, an AW that enters an empty queue
joins its beat in the same cycle, and the done report reaches the response
unit from W2 in the cycle of the decision.

12.6 Buffer pool and descriptor queue
-------------------------------------

Every line holds one buffer from the beat that opens it until its second beat
leaves. With all 44 slots open, 20 buffers remain for closed lines on their
way to the link. A line passes from its close queue handshake to the release
of its buffer in about 8 cycles, about 4 lines at full rate, so 20 buffers
also absorb a pause of the link of about 32 cycles without stopping ingress.
The descriptor queue holds 32 lines, more than the 20 that can wait while
every slot is open. With the link stalled and every buffer in use, each stage
holds its line until the next stage has room, so no queue overflows and the
block resumes when credits return.

12.7 Credits
------------

At full rate one line starts every 2 cycles, so 16 credits cover a round trip
of 32 cycles from the ``rc_sop`` of a line to the ``rc_sop`` that its returned
credit allows. The packetizer takes up to 4 of them, to register the pulse,
update the count and start the waiting line, so the link partner may take up
to 28 cycles. These figures are stated for verification in the Sundew-OMB
interface (section 3.3).

12.8 IR drop
------------

The specification's limit is 3% static drop per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so the limit at the
measured power is 3% / 1.25 = 2.4%, which is about 15 mV at 0.63 V. The
bumps land on the block's own M9 straps, so its analysis starts at the bump
landings and the limit is held against the drop from there to the cells.
What drops above the landings, in the package and the bumps, is the chip's;
the integration notes (section 7, Power) state how much of the 3% the block's
figure leaves for it. Power is
taken at SS from the activity of the sustained testbench run, with the macros
at their estimated figures (section 4.1), so the power and the drop found are
estimates as well.

12.9 Slots and cells
--------------------

The slot count moves the cell count most, so ``N_SLOTS`` was set by trial
synthesis to come nearest to 50,000 cells. The table gives the cell counts,
without buffers and tie cells, at three slot counts.

=========  ==========
N_SLOTS    Cells
=========  ==========
40         47,832
44         50,545
48         54,375
=========  ==========

``N_SLOTS`` is fixed at 44. The specification's cell limit is 100,000, twice
the estimate.

13 Floorplan and power
======================

13.1 Regions
------------

The floorplan follows the data flow from west to east. The table gives each
region of the core and its contents.

===========  ==================================================================
Region       Contents
===========  ==================================================================
west band    mesh port flops, AW path, region table, response unit
centre-west  gather slots and decision with the dependency matrix, as one
             cluster
centre       eight data macros in four columns of two, write registers in two
             channels
centre-east  mask macro and the two descriptor macros, pins toward the packetizer
east band    packetizer and its output flops, link ports
north band   AHB slave, register bridge, clock and reset entry, scan ports
===========  ==================================================================

13.2 Macro field
----------------

Column k holds data macro k above data macro k+4, so each 64-bit slice of the
write bus goes to one column. A column is about 62 um high, two 28 um macros
with a 2 um halo around each and 2 um between them, where four macros in one
column would need 112 um plus halos. The columns form two facing pairs, each
around a channel that holds the W3 registers of its two columns. The macro
pins lie on the west side of the macro in R0, so the western column of a pair
is placed MY and the eastern one R0. The field is centred vertically, leaving
room above and below for buses that pass around it. The mask and descriptor
macros are placed MY with their pins toward the packetizer. Macros lie on the
manufacturing grid, in R0 or MY only, and are placed by script from the data
flow.

The 256-bit write bus from the west and the 512-bit line read to the east
cross the macro columns on M6. Rows are cut around the macros so that every
cell lies within 30 um of a tap.

13.3 Pins
---------

Signals use M1 to M7, the specification's top routing layer. West and east
pins are on M4 and north pins on M5. The table gives the pins of each edge.

=======  =================================  ======  ===========
Edge     Groups                             Pins    Edge length
=======  =================================  ======  ===========
west     mesh AW (77), W (290), B (16)      383     117 um
east     link                               360     117 um
north    AHB (86), clocks and resets (4),   124     175 um
         scan (34)
=======  =================================  ======  ===========

The west and east edges need a pin every 0.3 um, six M4 tracks. Pins are
grouped by channel, with the W data level with the macro field.

13.4 Power grid
---------------

VDD and VSS enter from the package's bump array, a 40 um grid over the block
in which the two nets alternate in both directions. The project writes the
bump map from the outline, and the bump landing points are the only sources
in the IR analysis. M9 straps lie under every bump on the bump's own net. M8,
M7, M6 and M5 carry the current down to the M1 and M2 rails and to the macros'
M4 power pins. M8 and M9 carry power only.

14 Clocking
===========

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV and the uncertainties of section 10. The clock trees enter
from the north edge.

The clk_core insertion delay is at most 350 ps to every register and macro
clock pin. An insertion delay here is the mean of the early and late
arrival of the rising edge, that is the arrival without OCV. The mesh and link port registers are clocked between 300 and 350
ps, near the neighbours' 350 ps trees, so that neither side's hold depends on
a tree that it cannot see. The port budgets count from the mean arrival of
the clock at all the block's registers of that clock (macros and clock gates
left out), and every port register lies within 5% of the period of that
mean (45 ps for clk_core), which sign-off checks at every corner. The
macro clock pins are clocked about 40 ps, and at least 30 ps at FF, ahead of
the mean arrival at the registers that feed them. The macros
need 50 ps of input hold (55 ps derated, 63 ps with uncertainty), and a W3
flop beside them gives about 30 ps at FF, which would cost about 1,700 hold
buffers in the channels. The path from W3 to the macros has several hundred
picoseconds of setup slack to give.

The tree spreads its registers over about 40 ps, most of them behind clock
gates whose branches are one level deeper than the rest, so the window of 50
ps is shared between the earliest port register and the latest register. The
root buffers, LVT or RVT like every clock buffer, are chosen to leave the same
room at both ends, with the floor set 5 ps above 300 ps on the placement
estimate because the port registers came out up to 5 ps earlier once routed.
Each register file's clock is taken from the tree through a buffer at the tap,
so that the tap adds one input and no long wire to the registers below it.

Hold is repaired on the routed design to 8 ps at every corner and mode,
because the kit has one set of RC rules and sign-off's extraction read up
to 2 ps less. In ``shift`` the paths into hclk registers and the capture
paths from hclk into clk_core keep 10 ps more (section 15.4).

The constraints set no slew limit of their own on clock paths, so the clock
pins are held to the Liberty limits, which sign-off checks with the rest.

The hclk tree serves only the north band. Most registers sit behind an
``omb_clock_gate``, whose test enable is ``scan_en``.

SLVT cells are at most 35% of cells, and flops and clock buffers are LVT or
RVT. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty
in, must be within 5% of the period (45 ps) before the first full pass.

Every timing exception has a reason, and the table lists them by mode.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mode
     - Path
     - Constraint
     - Reason
   * - ``func``
     - from hclk to clk_core
     - ``set_max_delay -ignore_clock_latency`` of 909 ps, and
       ``set_false_path -hold``
     - the clocks are asynchronous, and held data is read only after its
       request has passed two synchronizer flops
   * - ``func``
     - from clk_core to hclk
     - ``set_max_delay -ignore_clock_latency`` of 2,500 ps, and
       ``set_false_path -hold``
     - the same, for the acknowledge, the core reset and the held read
       data
   * - ``func``
     - ``rst_core_n`` to the clear pins of ``omb_reset_sync``
     - ``set_max_delay -ignore_clock_latency`` of 909 ps, and
       ``set_false_path -hold``, to the asynchronous register pins
     - asynchronous assertion into the reset synchronizer, whose release
       is synchronous
   * - ``func``
     - ``scan_en``, ``test_mode``
     - case analysis 0
     - static in the mode
   * - ``shift``
     - ``rst_core_n`` to every register
     - ``set_max_delay -ignore_clock_latency`` of 2,500 ps, and
       ``set_false_path -hold``
     - the reset bypasses the synchronizer and is held steady by the
       tester while the chains shift
   * - ``shift``
     - ``scan_en``, ``test_mode``
     - case analysis 1
     - static in the mode

Each reason predicts the endpoints that its exception changes, and ``make
exception-report`` compares the prediction with the routed netlist in both
modes. In ``func`` the two bounds between the clocks take the capturing
pins of the register bridge (46 into clk_core, 37 into hclk) and the six
scan links in each direction, which are idle with ``scan_en`` at 0 but keep
their scan-input checks. The bound on ``rst_core_n`` ends at the two clear
pins of the reset synchronizer. In ``shift`` the bound on ``rst_core_n``
reaches every clk_core scan flop whose next state the reset sets, the first
stage of the core reset synchronizer in hclk, the enables of the clock
gates and the synchronizer's clear pins. Case analysis takes no endpoint's
timing away in either mode. The counts of the final layout are in its run
record.

15 Test
=======

15.1 Scan chains
----------------

The design has full scan in 16 chains, about 830 flops each at 44 slots, with
the longest within 10% of the shortest. The flops are swapped for scan flops
after the floorplan and stitched by location after a first global placement,
in strips of equal flop count from west to east. The ``scan_out`` ports are
tied to 0 in the RTL and driven by the last flop of each chain after
stitching. The two flops of ``omb_reset_sync`` are the only flops outside the
chains, and no chain ends on the first stage of a synchronizer. ``scan_en``
reaches the scan flops and clock gates through a buffer tree.

15.2 Clock domains in a chain
-----------------------------

The hclk flops are stitched first in their chains, so that a chain crosses
from hclk to clk_core at most once and never back. The crossing passes through
a lockup latch (``DLLx1_ASAP7_75t_R``, transparent while hclk is low), which
holds the last hclk flop's value for half a period and keeps the first
clk_core flop free of a hold race between the two trees.

15.3 Shift-mode tester budget
-----------------------------

Scan shift runs at 100 MHz in the ``shift`` mode, with both clocks at 10 ns
and in phase. The table gives the tester budget that the chains are timed
against.

==============  ===========  ===========  ===========================
Port            Max delay    Min delay    Reference
==============  ===========  ===========  ===========================
``scan_in``     2.5 ns       0            input delay, both clocks
``scan_out``    2.5 ns       0            output delay, both clocks
``scan_en``     static       static       held at 1
``test_mode``   static       static       held at 1
==============  ===========  ===========  ===========================

15.4 Capture
------------

The capture cycle of a scan test runs with ``scan_en`` at 0 and
``test_mode`` at 1, at the tester's 100 MHz with both clocks in phase. It
has no mode of its own. In the RTL ``scan_en`` drives only the test enables
of the clock gates, and after insertion the SE pins of the scan flops, so
the D paths of capture are the functional ones. The kit's scan flop keeps an
unconditional setup and hold check on D beside the checks that depend on SE,
and the ``shift`` mode therefore times every D path as well as the chains.
The table lists which mode covers which part of capture.

=====================================  ==========================================
Paths at the capture edge              Timed by
=====================================  ==========================================
D paths inside clk_core or hclk        ``func`` at speed (setup and hold), and
                                       ``shift`` at 10 ns
D paths from hclk to clk_core and      ``shift`` only: setup against 10 ns and
back                                   hold with both trees in phase, since
                                       ``func`` bounds them for setup and has no
                                       hold check on them
Clock gate enables                     ``func`` at speed; in ``shift`` the gates
                                       are held open
At-speed capture (launch on capture)   not timed as a mode
=====================================  ==========================================

The layout keeps 10 ps of hold in hand on the D paths from hclk to
clk_core, as on the scan inputs into hclk registers (section 14). Sign-off
read the thinnest of them at +16.2 ps at FF in run 12, and the thinnest
hold of ``shift`` on a scan link inside clk_core, which ``func`` times as
well. Transition tests at 1.1 GHz are not planned, so launch on capture
across the two clocks is not timed.

16 Verification
===============

16.1 Testbench
--------------

The self-checking testbench is written from this specification and the
Sundew-OMB interface, independently of the RTL. A reference model
predicts the lines, responses and register values, and the checkers decode
every header field and every response. The table lists the runs.

=======================  =========================================================
Run                      Contents
=======================  =========================================================
``+test=workload``       sustained GRE full lines from 48 streams at one W beat
                         per cycle, ``mesh_awcache`` 0b01, throughput and activity
``+test=mixed``          random traffic of every type, early and late, narrow,
                         unaligned and zero-strobe beats, BREADY toggling
``+test=ordering``       doorbells behind new and many open lines, rewrites of one
                         address, other endpoints during a flush
``+test=timeout``        timeout bounds, rewrites of one line, many lines closing
                         together
``+test=credits``        CREDITS lowered and raised with lines in flight
``+test=errors``         every SLVERR and DECERR case, data dropped
``+test=registers``      every register, back-to-back AHB transfers with IDLE
                         between, bad sizes and addresses
``+test=allocation``     misses every cycle while lower entries are released,
                         full pool
``+test=core_reset``     core reset alone mid-burst, mid-line and during an AHB
                         transfer, from a random start state, first access after
``+test=ahb_reset``      AHB reset in every hclk cycle of a register write, first
                         transfer after
``+test=both_resets``    both resets together at the minimum length in traffic
=======================  =========================================================

The sustained run prints ``FIGURE ingress_gbps`` and ``FIGURE egress_gbps``
over its steady window, as 32 bytes times the W handshakes or the link beats
in the window, divided by its length. Its activity is the peak workload for
power. The models of section 16.2 run outside CI with ``make model``.

16.2 Protocol model check
-------------------------

Two Murphi models check the ordering and response rules at the smallest size
at which requests collide, which is two streams, two endpoints, two lines and
three slots. The message model treats a message that a state does not expect
as an error, and the pipeline model follows W2 cycle by cycle with its slot,
endpoint and dependency tables and only the stalls and bypasses stated here.
Both check data, order and deadlock.

The results of the last run are given in the table. Both found no error
with the rules of this specification.

============  ===================================  ===========  =======
Model         Size                                 States       Time
============  ===================================  ===========  =======
messages      2 streams, 2 endpoints, 2 lines,     3,357,359    95 s
              3 slots, 3 buffers, 1 credit
pipeline      1 stream, 2 endpoints, 2 lines,      518,832      110 s
              3 slots, 3 buffers
============  ===================================  ===========  =======

The message model found that a beat must not merge into a line of another
endpoint (M1 in the review table), which is why the merge compares the
endpoint (section 5). The pipeline model shows that candidates reloaded
only on a miss can leave a beat waiting in W2 for good, which is why both
candidates are refilled from the free search. What each model leaves out
is stated beside the models.

17 Release 1.1
==============

17.1 Region attribute LATE
--------------------------

Release 1.1 adds one function to release 1.0: ATTR bit 3 of each region
becomes LATE (Sundew-OMB interface, sections 2.4, 5.2 and 7). The reason is
ordering across bridges. The chip's eight bridges are not ordered with each
other, and a barrier waits only for responses, so a driver that must know
that its write to one root port has left the bridge before it writes through
another one needs a late response. With LATE, platform firmware gives it per
region, and the driver keeps the passing of nGRE and GRE lines that a
remapping to nGnRnE would cost.

Each region gains one flop, written and read with the other ATTR fields and
cleared by the core reset with them. At the region lookup in A1 (section 3.1)
the write's Bufferable flag becomes ``mesh_awcache[0]`` AND NOT the LATE of
the selected region, the lowest-numbered match. From there the write is
handled as a write with ``mesh_awcache[0]`` at 0: A2 sets its late flag when
its response is OKAY, its beats do not gather (section 5.1), and its response
entry waits for its lines (section 7). Nothing else changes, the early
response of 5 cycles included.

A write samples LATE once, at its lookup, with TYPE and the endpoint, and
keeps the value in its AW queue entry, its beats and its response entry.
The register write reaches the region table through the register bridge and
completes on AHB only after the core has applied it (section 9), so an AW
handshaken after its completion is looked up with the new value. An AW that
waits in A0 or A1 when the value changes takes the old or the new one. The
table gives the outcome for a write in flight.

==================================  ===========================================
Stage of the write when LATE        Outcome
changes
==================================  ===========================================
AW not yet looked up                answered as the new value asks
looked up, beats still arriving     answered as the value it sampled; its later
                                    beats gather or not by that value
beats all accepted, lines open or   answered as the value it sampled; a late
waiting for credits                 write still waits for its lines
response ready or issued            unchanged
==================================  ===========================================

Release 1.0 reads ATTR bit 3 as 0 and ignores writes to it.

17.2 Protocol models
--------------------

The models of section 16.2 need no change. The message model draws the kind
of every write freely among GRE early, nGRE late, nGnRE early and nGnRnE late,
and takes a late GRE write as an nGRE late one and a late nGnRE write as an
nGnRnE one, since late beats do not gather and the two types of each pair
order alike. A write of a region with LATE set is therefore one of the kinds
that the models already draw, in any mix and at any time, which covers LATE
changing under traffic. They were not run again for release 1.1.

17.3 Built as an ECO
--------------------

Release 1.1 is made on the routed database of release 1.0, before fill, and
no cell of release 1.0 moves. ``eco/`` holds the change as patches of the RTL,
the reference model, the testbench and the exception predictions, which make
applies to copies under ``build/eco1/src``; the checkout keeps release 1.0.
The patched RTL is synthesized as it stands, and its netlist is the reference
of the ECO's equivalence.

``scripts/eco_patch.py`` derives the change from the two synthesized
netlists. It gives every net a signature by simulating 16,384 random patterns
from the register outputs, macro outputs and input ports, with ``scan_en`` at
0, finds the registers whose next state differs and the new registers, and
builds the cone of each in the patched netlist against the routed netlist of
release 1.0: a net whose function the layout already has, or has inverted, is
taken from it, and every other gate is new. The equivalence of sign-off then
proves the result against the patched netlist, so a signature that matched by
chance would fail there. ``flow/eco1.tcl`` applies the patch, removes the
gates of release 1.0 that drive nothing afterwards, places the new cells in
free sites at the mean of their neighbours with every cell of release 1.0
locked, stitches each new register into a chain just ahead of the nearest
scan flop of its clock, routes the touched nets, repairs setup and hold in
both modes with the cells of release 1.0 held in place and size, fills the
rows and writes the views. The run record of release 1.1 gives the cells
that this takes.

The ECO also raises hold at FF to at least +10 ps in both modes at sign-off,
against +5.9 ps in release 1.0, since the kit has one RC set and hold inside
a block can read several picoseconds worse in flat timing at the top. The
repair aims at +14 ps, since sign-off read hold 2.1 to 2.5 ps below the
router's extraction on these layouts. Every other limit is release 1.0's.

18 Release 2.0, the 1.2 GHz grade
=================================

18.1 Targets
------------

Release 2.0 is release 1.1's function, LATE included, in release 1.0's
outline, pins, macro places and bump map, with clk_core at 833 ps
(1.2 GHz). It is a new layout from synthesis, not an ECO, and takes release
1.1's place on the chip. Every target of this specification holds as at
909 ps, and the shares of the period move with it. The table gives the
targets that change.

=================================  ====================  ====================
Target                             909 ps (1.0, 1.1)     833 ps (2.0)
=================================  ====================  ====================
clk_core period                    909 ps                833 ps
Mesh port budget (40%)             364 ps                333 ps
Link port budget (50%)             455 ps                417 ps
Scan data ports in ``func`` (50%)  455 ps                417 ps
Bounds between the clocks and on   909 ps                833 ps
``rst_core_n`` (one period)
Throughput in and out              at least 35.0 GB/s    at least 38.0 GB/s
Register file power estimate       1.6 and 0.9 mW        1.75 and 0.99 mW
Hold at FF, both modes             +10 ps (1.1 only)     at least +10 ps
=================================  ====================  ====================

Unchanged: the setup and hold uncertainties (27 and 8 ps for clk_core, 75 and
8 ps for hclk), hclk at 2,500 ps and ``shift`` at 10 ns, the AHB budget of
1,125 ps, the clk_core insertion of at most 350 ps at SS, the port registers
between 300 and 350 ps and within 5% of the period of the mean (42 ps), the
macro clock lead of section 14, SLVT at most 35% of cells with flops and clock
buffers in LVT or RVT, 16 scan chains within 10% of each other, the early
response within 6 cycles, signals on M1 to M7 and the static IR limit of 3%
per rail at 1.25 times the workload power. The register file estimates are
the 909 ps figures scaled by 909/833 and rounded up, because the workload
uses each macro in the same share of cycles.

The constraints are the project's own. ``constraints/func.sdc`` reads the
clk_core period from ``CLK_CORE_PERIOD`` (ps, 909 when unset) and derives every
clk_core budget from it as a share rounded to the picosecond, so the numbers
of releases 1.0 and 1.1 do not change. ``grade/grade.mk`` builds the grade in
its own build folder with the grade's period and the layout settings of
``grade/settings.tcl``, which are read after release 1.0's.

18.2 Port budgets
-----------------

The table shows what the port budgets leave inside the block at 833 ps,
after the setup uncertainty and about 25 ps of OCV, as section 12.3 counts
them.

=========  =========  ===========  ==============  =====================
Port       Period     Budget       Left inside     At 909 ps
=========  =========  ===========  ==============  =====================
``mesh_``  833 ps     333 ps       about 448 ps    about 493 ps
``rc_``    833 ps     417 ps       about 364 ps    about 402 ps
``ahb_``   2,500 ps   1,125 ps     about 1,275 ps  about 1,275 ps
=========  =========  ===========  ==============  =====================

Every output still leaves a flop at its edge and every wide input is
registered at the edge, so the mesh and link paths inside are one flop and
its wire to the pin, or the handshake logic of section 12.3. The longest of
them in release 1.0 was ``mesh_bready`` into the response unit, at +34.6 ps
of 909 ps; at 833 ps it has 45 ps less inside (31 ps less budget outside
and 76 ps less period), so it needs about 10 ps from placement or sizing.

18.3 Gather loop
----------------

Of the 833 ps period, the W2 decision keeps about 725 to 745 ps after 27 ps
of uncertainty, 5% OCV (about 42 ps) and the setup time of the slot flops,
which reads 20 to 40 ps at SS with the slews of a placed net. Section 12.4
estimated the loop at about 640 ps in a cluster about 50 um across; in the
RTL the loop also holds the buffer choice and the free list of the line
buffers, which W2 takes from. The trial
of run 14 placed it at 848.7 ps on its worst path, which ends in the count
of valid slots that only STATUS reads, with the closing marks, candidates and
buffer choice up to about 80 ps short and the response unit's done marks
51.2 ps short, with ideal clocks.

18.4 Line read
--------------

The register files have a typical view only, which every corner takes with a
10% derate on its delays (section 14): 218 ps from the read clock to the
data becomes 240 ps. The macro clock pins lead the registers by about 40 ps,
which the read path gains, so the 512-bit line has about 540 ps for its way
across the macro field to the packetizer at the east edge, after the
uncertainty and OCV. No line-read endpoint failed in the trial.

18.5 Levers
-----------

Each failing class is taken in this order, and the next lever is used only
where a report shows that the ones before cannot close it.

1. Placement: the gather slots, dependency matrix and decision as one
   cluster in the centre-west region (section 13.1), the port flops at their
   edges, and the channels of the macro field kept for the write registers.
2. Sizing on the paths that fail, at setup repair after the clock tree and on
   the routes.
3. SLVT cells on the failing paths, up to 35% of cells. An SLVT cell leaks
   about 7 times an RVT one at SS, so the share is counted in the run record
   with the leakage it adds.
4. Useful skew within the windows of section 14: a capturing register of the
   gather loop may be clocked later only while every register stays within
   350 ps and the port registers within 300 to 350 ps and 5% of the mean.
5. RTL, only where a report shows that the levers above cannot close a path,
   as a patch in ``grade/`` on top of release 1.1's, with a row in the design
   review. The candidate is the count of valid slots, which only STATUS reads
   and which can be taken a cycle later.

Section 14 asks placed timing within 5% of the period (41.65 ps) before the
first full pass. The grade's placement missed by 82.4 ps with ideal clocks
(run 14), and went on to the clock tree, whose repair times the clock gates'
early branches and the skew that the placed repair cannot see; the stage
after the tree met with +31.1 ps (run 15).

The clock tree of release 1.0 uses LVT buffers up to BUFx12. In the trial
its registers came out at 334.0 to 356.5 ps before any root buffer, over the
350 ps limit. The grade's tree takes BUFx16f at the upper levels and LVT or
RVT root delay buffers only; clock buffers stay LVT or RVT, which the own
threshold voltage check now checks for every clock tree buffer.

18.6 Hold
---------

Hold is repaired at its cause, cheaper fixes first, and the run record gives
the buffers and area of each class of endpoint (scan input of a chain link,
functional data input, macro input) and clock pair, from ``make
hold-classes``. In release 1.0, 2,656 of 3,415 hold buffers were on scan
inputs between clk_core registers, and release 1.1 added 3,001 more there.
Almost every scan link that needs a hold buffer joins registers behind
different clock gates, whose branches are clocked tens of picoseconds apart.
The grade's chains are therefore stitched so that, within bands of a fixed
height, the registers of one clock gate follow each other
(``scan_gate_band_um``, 20 um), which leaves fewer links between branches:
4,412 hold buffers at the tree stage without it, 1,015 with it (run 15).
Delay cells on the scan inputs alone (``scan_hold_delay_cell``) were tried
as the second fix: 2,255 hold cells of 169.1 um2 against 2,219 of
171.0 um2 without them, 1.1% less area for 36 more cells, so the grade does
not use them.
The grade's die and signal pins are copied from release 1.0's floorplan
(``floorplan_reference_def``), since its own pin placement from its own
netlist moved 843 of 867 pins. The macros keep their
clock lead, so their inputs need no hold buffers, and the routed repair keeps
14 ps in hand at every corner and mode, so that sign-off reads at least
+10 ps with its own extraction.

18.7 Power and IR
-----------------

The workload power grows with the clock: release 1.1's 29.86 mW at SS is
about 32.6 mW at 833 ps with the scaled register file estimates, leakage
apart. Static drop is linear in current, so release 1.1's 1.83% at 1.25 times
its power becomes about 2.0% from the same bumps, against the limit of 3%.
Sign-off takes the power from the workload run of the grade's bench
(section 18.8) on the routed netlist, with the register files at the locked
estimates, and the own IR maps take its instance power. Release 2.0.1's
sign-off (run 18) gave 32.97 mW at SS, 15.10 mW of it in the standard cells
(clock network 3.85 mW, leakage 0.67 mW) and 17.87 mW in the register
files, and a static drop of 1.14% on VDD and 1.50% on VSS at that power.
Before the bench was repaired, release 2.0 took a stand-in from the
workload of a copy of the bench with only its start-up mended, run on the
routed netlist in Verilator and timed at SS apart from sign-off: 33.17 mW
(run 15), 0.6% above sign-off's figure.

18.8 Throughput and the bench
-----------------------------

The block takes one beat per cycle, so 833 ps gives 38.42 GB/s in and out,
1.1% above the limit of 38.0 GB/s; the sustained run must keep 98.9% of its
cycles busy. Every run of the grade takes ``+period_ns=0.833``.

The grade's bench is release 1.1's with the patches of ``grade/``
(release 2.0.1), which make it run at any clk_core period. As locked,
release 1.1's bench failed 9 of the 12 runs at 833 ps (run 16), for these
faults:

* Start-up released the core reset after 20 clk_core cycles and went on to
  the registers while ``hresetn`` was still low. The AHB master marks a
  transfer that the AHB reset cuts off as done without a response, and the
  bench took it as an answer, with register writes' ERROR unread as well:
  at 909 ps the first read, and at 833 ps also the region and credit
  writes after it, so registers read 0 and the workload sent no line.
* The reset sweeps waited for the hclk edges to walk four phases of
  clk_core, which a ratio of 3.0012 does not do.
* In the both-resets sweep the core reset of 13 cycles outlasts the AHB
  reset of 4 hclk cycles at 833 ps, and the wait for the last cycle of
  ``hresetn`` low never ended; placed at the AHB reset's time, the core
  reset's edges also met clk_core edges.
* At 833 ps, three long background bursts held the reset point of
  ``late_core_reset`` back until every late write was answered.

The repaired bench waits for both resets to end, whichever ends last,
before the first register access; never takes a cut-off transfer as an
answer, and fails a register write or read that gets ERROR or no
response; sets the phase of each sweep by lengthening one low phase of
hclk by a delay computed from the two periods, at the point of the named
window nearest its middle whose hclk edges keep clear of clk_core edges and
of the bench's reset edges; places the both-resets sweep's core reset a
quarter clk_core cycle after a clk_core edge, in the hclk cycle before
``hresetn`` is sampled low; applies resets of at least the minimum length
at any period; and sends ``late_core_reset`` background writes of at most
five beats. The checks of the locked bench are all kept. Run 17 records
the repair by task, the runs at 909, 833 and 1,250 ps, the failures that
the repaired checks give on scratch copies of the RTL and of the bench,
and the same repair on the benches of releases 1.0 and 1.1 at 909 ps.
Its review is B1 to B6 of the Sundew-OMB design review (section "Release
2.0.1 bench review").

18.9 Sign-off time
------------------

Sign-off's timing audit searches the paths from and to every port, once
before the SDC's exceptions and once after, and its tool has a time-out of
60 minutes. At the grade each search from an input port takes about
twice as long as at release 1.0, because the grade's timing graph holds
10.6 million paths against 6.2 million: on the gates that select among the
44 gather slots, each with about 3,070 register start points at both
levels, the timer keeps 1,263 to 1,415 paths apart where release 1.0 keeps
397 to 437. The grade's audit of func at SS took 38.7 minutes with only the
timing group running, above half of the time-out by its own cost, and 44.8
minutes inside the whole sign-off of run 18 (run 19).

Release 2.0.2 therefore signs the grade off with ``patience = 2``, so that
every tool of its run has 120 minutes, with the reason beside the key, and
with six job slots rather than eight, so that fewer jobs run beside its two
audits at SS, which are the run's long pole. Releases 1.0 and 1.1, whose
audits take under 20 minutes alone, keep the default time-out and eight
slots. ``make signoff-times`` gives each check's end and each audit's start,
end and share of its time-out after ``make signoff``, and fails where an
audit ran past half of it. The layout, RTL, bench, constraints and limits
of release 2.0.1 are unchanged.

19 Release 2.1, spare cells in the grade's base
===============================================

Release 2.1 lays the 1.2 GHz grade (level ``sundew_omb_1200``) out again
with a pool of spare cells, so that a functional change found after the
masks are made can be made in metal alone. The spares are the one kind of
cell in the block that serves no function at tape-out: they stand for the
fixes that a respin of every layer would otherwise need. Everything else
of release 2.0 stays: the RTL, the bench and its run list, the locked
limits, release 1.0's die, pins, macro places, grid and bump map, and
release 1.1's outline and pins, which the grade's frozen table holds.
Releases 1.0 and 1.1 do not change, and release 2.0.2 is built from its
own commit. This section is the plan, written before the layout and
corrected by its review, rows S1 to S14 of the Sundew-OMB design review
(section "Release 2.1 spare pool review").

19.1 What a metal-only change of this block needs
--------------------------------------------------

A change after tape-out can only rewire cells that are already on the
die: no cell is added, moved, resized or swapped, and a base cell that
the change leaves without a load stays, with its inputs tied. The fixes
that this block's logic would need are of five kinds:

==========================  ====================================  ================================
Fix                         Example in this block                 Spare cells
==========================  ====================================  ================================
an enable or select term    a region bit gating a lookup, a       AND2, OR2, AO21, OA211, AO221,
                            valid qualified by a new condition    inverter
a state or counter bit      a status bit, a counter's clear or    flop, XOR2, AND2 or AO21
                            wrap term
a multiplexer               a read-back field, a new source for   AO22 and an inverter for the
                            a register                            select
a register bit with clock   a control bit written from the AHB    flop, AO22 hold multiplexer,
                            side                                  inverter, AND2 for the reset
an inversion                a polarity fixed                      inverter
==========================  ====================================  ================================

A register bit needs its hold multiplexer and its reset as well as its
flop, since the kit's scan flop has neither load enable nor reset and
every clk_core register is cleared by the synchronous core reset
(section 11.1): D is the reset ANDed with the AO22 of the write data and
Q. A new bit takes its reset from the nearest buffer of the core reset's
tree and its enable from the decode that it changes.

19.2 The pool
-------------

The pool is a set of complete clusters spread over the block, since a
metal-only change draws on the spares near the logic it changes. Each
cluster holds 17 spare cells, two register kits and the gates of the
other fixes, and 3 tie cells:

============  =====  =========  ====  ============================================
Cell          Drive  Threshold  Each  For
============  =====  =========  ====  ============================================
SDFHx1        x1     RVT        2     register or state bits, the grade's own
                                      flop and threshold
ICGx1         x1     RVT        1     clock gate of the two flops, enable tied
                                      high, as the grade's 204 gates
AO22x2        x2     LVT        2     hold multiplexer of each flop, or a
                                      multiplexer of the logic
AND2x2        x2     LVT        2     reset of each flop, or an enable term
INVx2         x2     LVT        3     multiplexer selects, inversions
AO21x2        x2     LVT        1     enable or select term
OA211x2       x2     LVT        1     three-term AND of an OR, enable terms
AO221x2       x2     LVT        1     three-term OR of ANDs, select terms
OR2x2         x2     LVT        1     select term
XOR2x2        x2     LVT        1     counter bit, polarity by select
BUFx4         x4     LVT        1     a long new net, or a fan-out split
BUFx2         x2     RVT        1     hold delay, as the grade's hold repair
TIELOx1       x1     LVT        2     ties the inputs that rest at 0
TIEHIx1       x1     LVT        1     ties the clock gate's enables and the
                                      AND2 inputs
============  =====  =========  ====  ============================================

The gates are x2 and LVT, since a change must meet 833 ps over a longer
wire than synthesis would give it (section 19.3), and LVT adds nothing to
the SLVT share (6.8% of the routed cells in release 2.0, limit 35%). A
cluster makes two register bits with reset and load enable, or one such
bit and a counter bit, together with a few terms of the other kinds; a
three-input OR or AND takes one cell (AO221 or OA211 with inputs tied).

With 64 clusters (section 19.3) and the eight hclk flops of section 19.4
the pool is 1,096 spare cells, 136 of them flops and 64 clock gates, and
192 tie cells. The spares are 1.95% of release 2.0's 56,102 routed cells
(taps and fill apart), and 2.30% with the ties. The figure follows from
the distance bound and the cluster's contents, not from a share: one
cluster is the least set that makes two register bits and one term of each
other kind, and the bound of section 19.3 needs about 64 clusters. The
layout run gives the final count, and the figures of this section scale
with it. Within 30 um of any point in open core lie about seven clusters,
14 register bits and some 50 gates, which is the size of change that this
pool is designed for. A change of release 1.1's size (16 register bits and
110 gates, 19 of them OA332) is beyond it: it would need about 20 clusters
and wires of up to about 50 um, and the ECO stage reports such a shortfall
by kind (section 19.8).

A cluster takes 2.435 um2 of spares and 0.131 um2 of ties, and the
eight hclk flops 2.9 um2, so the pool takes 167.1 um2: 1.7% of release
2.0's 9,554.5 um2 of standard cells after routing, and 0.82 points of
utilization, cell and macro area over core area as section 12.2 counts
it, which moves release 2.0's 53.89% to about 54.7%, inside 53% to 55%.

19.3 Clusters and the distance bound
------------------------------------

Every standard cell of the routed grade lies within 20 um (Manhattan,
between cell centres) of each kind of spare of a complete cluster. A
change then needs at most 40 um of new wire per spare, 20 um in and 20 um
out, about 6.9 fF at the signal wire's 0.173 fF per um. At SS with LVT
cells an x2 gate's delay grows by about 2.6 ps per fF and an x1 gate's by
about 5.1 ps per fF, so the spare's output wire costs it about 9 ps and
the wire into it costs an x1 driver about 18 ps, 27 ps in all, 3.2% of 833
ps. A bound of 15 um would cost 20 ps, but each cluster would then cover
450 um2 in place of 800 um2, so the pool would need nearly twice as many
clusters, over 3% of the cells.

The spare stage itself adds its own delay, 25 to 35 ps for an x2 LVT gate
at SS, and the extra load on the tapped net slows every path through its
driver by the same 18 ps. A fix that puts one stage into a path therefore
costs about 50 to 60 ps, which the grade's worst path (+37.5 ps,
``mesh_bready`` into the response unit, review row G7) does not have. The
layout run reports setup slack by unit, so that the paths that cannot take
a stage at 833 ps are known before a change is planned. A new term taps
the nearest point of the source net's wire, not its driver.

The clusters are placed by a script from the database after global
placement, not by hand:

- it queries the core area, the macros with their halos (2.5 um in the
  flow's settings, where section 13.2 gives the plan's 2 um), the pin-
  access side of each macro to 1 um beyond its halo, and the first row
  next to the west and east core edges where the port buffers stand;
  clusters keep out of these, and may stand in the macro channels and in
  the strips whose placement density is only limited;
- it cuts the placed standard cells, by recursive bisection at the median
  of their area along the longer side, into 48 groups of equal cell area,
  so that the clusters follow the logic: more in the gather and ordering
  field, the ingress and packetizer ends and the register bridge, where
  the cells are, and fewer where the field thins out;
- it puts each cluster's cells in a block of rows near its group's centre,
  moved to the nearest free space outside the keep-outs;
- it then measures the distance from every standard cell to the nearest
  spare of each kind and adds a cluster beside the farthest cell still
  beyond 20 um, at the centre of the uncovered cells around it, up to 24
  added clusters; it fails, listing the cells still beyond, if that does
  not cover them. The figures of section 19.2 are for 48 groups and 16
  added clusters.

The bound is measured again on the routed DEF, over every standard cell of
the final layout, clock and hold buffers included, by the project's layout
check (section 19.6).

19.4 Connections, clock and scan
--------------------------------

- Every spare input that is not on a clock or scan net is tied by a tie
  cell of its own cluster: the flops' D and the inputs of the gates to
  one of its two TIELO cells (at most 16 pins each), the clock gate's E
  and TE and the AND2 inputs to its TIEHI. Outputs other than the clock
  gate's are left open. A change cuts a tie's wire and wires the input to
  its net.
- The spare gates, the clock gates and the ties are set dont_touch, so
  that repair and resizing neither size nor remove them. The spare flops
  are not, since the tree builder then stops on them (the sign-off help's
  timing-closure notes). Their D is a tie and Q drives only the scan
  chain, so no repair reaches them; a list of the pool, with masters and
  places, is compared after every stage (section 19.6).
- The two flops of a cluster are clocked by its own clock gate, whose
  clock pin is on clk_core from the start, so the tree builder makes the
  gate a sink of the leaf nearest it. With its enables tied high it runs
  free, and its flops sit at the depth of the grade's gated flops, which
  are 89.2% of the clk_core flops: a path between a spare flop and a
  gated neighbour sees the skew that the tree gives gated branches, not
  the gap of a whole gate. A change needs no new clock branch, and may
  rewire the gate's enable. The layout run reports each spare flop's
  arrival beside its nearest gated flops at SS and FF. The spare flops
  are also registers in sign-off's mean clock arrival, from which the
  port registers are judged.
- The four clusters nearest the AHB slave and the register bridge hold
  two hclk flops each besides their clk_core pair, with no clock gate, as
  the hclk flops are ungated, so that a change on the fabric side, one
  more synchronizer stage included, can be made.
- The spare flops are in the scan chains, so that the block stays full
  scan and a changed register is scanned: the stitch takes them with the
  other flops of their clock gate's band, SI from the chain and SE from
  scan_en, and the base flow repairs their links' hold. The chains grow
  by 136 flops, 8 or 9 each, and stay within 10% of each other (855 to
  856 flops in release 2.0). In the clock-gating figures the 128 clk_core
  spare flops are gated flops behind 64 more gates, and the eight hclk
  spares are ungated, as the other hclk flops.
- Sign-off needs no entry for the spares (the sign-off help's timing-
  closure notes). Their outputs drive nothing but the chain and their
  data inputs are constant, so structure, equivalence and timing see no
  functional path through them. Gate-level runs start the spare flops
  unknown; they feed nothing, so no output is unknown by them.

19.5 Place in the flow and cost
-------------------------------

The pool is made in the placement stage of the grade only, after the
second global placement, as the sign-off help's notes advise: cells are
created and placed at their clusters, tied, marked dont_touch, legalized
and then fixed in place, so that the later legalizations of repair, clock
tree and hold repair keep each cluster whole. The scan stitch, which runs
after placement, then takes the spare flops. A file of its own,
``grade/spares.tcl``, read by the grade's build after
``grade/settings.tcl``, holds the pool and the global-route fix, so that
release 1.0's and 1.1's layouts do not change. The costs, which the
layout run measures and explains against release 2.0:

- clock tree: 64 more clock gates on clk_core and 8 more hclk sinks,
  spread over the core; insertion must stay at most 350 ps (312.0 to
  340.6 ps in release 2.0);
- setup: clusters fixed in the gather field take sites near the loop's
  cells; the loss in the gather loop's and the response unit's worst
  paths must stay within 5 ps of release 2.0's, or be explained by its
  cause;
- hold: none by the spares' data, which is constant; the scan links of
  the spare flops and the sites that the clusters take from hold buffers
  cost hold repair, so hold at FF must stay at or above the grade's +10
  ps goal (+13.4 ps in release 2.0), with the hold buffer count against
  release 2.0's 2,219;
- power: leakage of 1,288 cells, 64 free-running clock gates and the
  clock pins of 136 flops, estimated at about 0.1 mW of 32.97 mW;
- IR: in proportion to that power, about 0.01 points.

19.6 Checks of the pool
-----------------------

The project's layout check gains the pool on the routed DEF: the count of
each kind per cluster and in all, every spare input on its cluster's tie
or on its clock or scan net, no spare output loaded but the scan chain
and the clock gate's, and the distance from every standard cell to the
nearest spare of each kind within 20 um. It is first seen to fail on a
bad case, a DEF with one cluster taken out. The list of the pool is
compared with the database after placement, clock tree, hold repair and
route. The scan checks count the spare flops in their chains, the
clock-gating report counts their gates, and the SLVT share counts them as
cells. CI runs the pool check's bad case; ``make signoff`` runs the check
on the routed grade.

19.7 The global-route overflow over data macro 6
------------------------------------------------

Release 2.0's global route ends with one gcell edge one track over, at
110.0 um, 42.8 um over data macro 6, where the macro blocks M2 and M4 and
the end of a macro-grid M6 strap takes all but one M6 track (run 15,
section 3.5), and ``GRADE_OVERFLOW_LIMIT`` allows that one. Release 2.1
reads that gcell's capacity and demand per layer at global route, finds
which nets and which strap end take it, fixes it there in
``grade/spares.tcl``, and sets the limit back to 0, as release 1.0's.

19.8 Trying the pool, and the ECO stage
---------------------------------------

A metal-only change is made by a stage of its own, not by release 1.1's
ECO stage, which adds cells of any kind, repairs with new cells and
removes gates that drive nothing. The metal-only stage maps each gate of
the change to a spare of its kind, nearest first, reports a shortfall by
kind and the longest new wire, keeps every cell in place with the
abandoned ones tied, takes up only the touched nets' wires and routes
them again.

Before the release the pool is tried once on a copy of the routed
database with one scratch functional change that uses a register kit
(flop, hold multiplexer, reset and select inverter) and at least three
spare gates from the nearest clusters, one of them put into an existing
path. ``signoff run --only frozen`` with a scratch configuration whose
frozen table keeps ``base_layers`` against the routed database judges
that no cell and no base layer moved, the changed paths are timed at SS
and FF in both modes, and the run record gives the outcome and what it
taught the pool. The change is not released; its stage script stays in
the flow as the start of the next release's ECO stage, with no
functional change in the repository.
