====================
Sundew-OMB interface
====================

1 Ports
=======

1.1 Conventions
---------------

Every port of ``sundew_omb`` is sampled or launched at the rising edge of its
clock. A budget is the external delay, input delay for an input and output
delay for an output, counted from the mean arrival of the clock at the
block's registers (macros and clock gates left out), with a minimum of 0.
The port registers are clocked within 5% of the period of that mean.
Every output comes straight from a flop. The control outputs have the
reset values given in the table. The data outputs
(``mesh_bid``, ``mesh_bresp``, ``rc_data``, ``rc_be``, ``rc_hdr`` and
``ahb_hrdata``) are undefined while their valid is low. A valid/ready pair
transfers when both are high at an edge.

1.2 Port list
-------------

The table lists every port. Edge is the side of the block on which the port
lies.

=================  =====  ===  ========  =====  ============  ===========================================
Name               Width  Dir  Clock     Edge   Budget        Function
=================  =====  ===  ========  =====  ============  ===========================================
``clk_core``       1      in             north                core clock, 909 ps
``rst_core_n``     1      in   none      north  asynchronous  core reset, active low
``hclk``           1      in             north                fabric clock, 2,500 ps, asynchronous
``hresetn``        1      in   hclk      north  1,125 ps      AHB reset, active low, released on hclk
``mesh_awvalid``   1      in   clk_core  west   364 ps        AW valid
``mesh_awready``   1      out  clk_core  west   364 ps        AW ready, 0 in reset
``mesh_awid``      12     in   clk_core  west   364 ps        AXI ID, used as the stream ID
``mesh_awaddr``    48     in   clk_core  west   364 ps        start address in bytes
``mesh_awlen``     8      in   clk_core  west   364 ps        number of beats minus 1
``mesh_awsize``    3      in   clk_core  west   364 ps        beat size, 2^AWSIZE bytes
``mesh_awburst``   2      in   clk_core  west   364 ps        burst type, INCR (0b01) accepted
``mesh_awcache``   2      in   clk_core  west   364 ps        AWCACHE bit 1 Modifiable, bit 0 Bufferable
``mesh_wvalid``    1      in   clk_core  west   364 ps        W valid
``mesh_wready``    1      out  clk_core  west   364 ps        W ready, 0 in reset
``mesh_wdata``     256    in   clk_core  west   364 ps        write data, lane l on bits 8l+7 to 8l
``mesh_wstrb``     32     in   clk_core  west   364 ps        write strobes, one per lane
``mesh_bvalid``    1      out  clk_core  west   364 ps        B valid, 0 in reset
``mesh_bready``    1      in   clk_core  west   364 ps        B ready
``mesh_bid``       12     out  clk_core  west   364 ps        ID of the response
``mesh_bresp``     2      out  clk_core  west   364 ps        OKAY 0b00, SLVERR 0b10, DECERR 0b11
``rc_valid``       1      out  clk_core  east   455 ps        link beat valid, 0 in reset
``rc_sop``         1      out  clk_core  east   455 ps        first beat of a line, 0 while rc_valid is 0
``rc_data``        256    out  clk_core  east   455 ps        half of a line
``rc_be``          32     out  clk_core  east   455 ps        byte enables of the beat
``rc_hdr``         69     out  clk_core  east   455 ps        line header, valid with rc_sop
``rc_credit``      1      in   clk_core  east   455 ps        one line returned per cycle high
``ahb_hsel``       1      in   hclk      north  1,125 ps      slave select
``ahb_haddr``      12     in   hclk      north  1,125 ps      byte address of the register
``ahb_htrans``     2      in   hclk      north  1,125 ps      transfer type
``ahb_hwrite``     1      in   hclk      north  1,125 ps      1 for a write
``ahb_hsize``      3      in   hclk      north  1,125 ps      transfer size, word (0b010) accepted
``ahb_hwdata``     32     in   hclk      north  1,125 ps      write data, in the data phase
``ahb_hready``     1      in   hclk      north  1,125 ps      bus ready, end of the previous data phase
``ahb_hreadyout``  1      out  hclk      north  1,125 ps      slave ready, 1 in reset
``ahb_hrdata``     32     out  hclk      north  1,125 ps      read data
``ahb_hresp``      1      out  hclk      north  1,125 ps      1 for ERROR, 0 in reset
``scan_en``        1      in   none      north  static        scan enable, 0 in func, 1 in shift
``test_mode``      1      in   none      north  static        test mode, 0 in func, 1 in shift
``scan_in``        16     in   both      north  2.5 ns        chain inputs, timed in shift only
``scan_out``       16     out  both      north  2.5 ns        chain outputs, timed in shift only
=================  =====  ===  ========  =====  ============  ===========================================

The mesh neighbour's WLAST, AWLOCK, AWPROT, AWQOS, AWREGION, AWCACHE bits 3
and 2 and its user signals are not connected. The last beat of a write is beat
AWLEN of its transaction, so WLAST carries no information that the design
needs. The mesh drivers and loads are ``BUFx2_ASAP7_75t_R`` with 2 fF, the
link's with 8 fF and the AHB port's with 2 fF. The ``scan_out`` ports are 0 in
the RTL and are driven by the last flop of each chain after stitching, so in
functional mode their value has no meaning and is not checked.

2 Mesh write port
=================

2.1 Accepted writes
-------------------

The mesh port is an AXI4 write slave. Data beats of one write follow each
other, and writes follow the order of their AWs, without interleaving. A W
beat may arrive before its AW and then waits for it. Either ready may be low in
any cycle, and the mesh must hold its valid and payload until the transfer.

2.2 Checks
----------

Each AW is checked when it is looked up. A write that fails a check gets the
response in the table, in the order of the rows. Its W beats are accepted and
dropped, so no byte of it reaches the link.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Response
   * - ``mesh_awburst`` is not INCR (0b01)
     - SLVERR
   * - ``mesh_awsize`` is greater than 5
     - SLVERR
   * - ``mesh_awcache[1]`` is 1 (a Normal-memory write)
     - SLVERR
   * - the burst crosses a 4 KB boundary
     - SLVERR
   * - no valid region matches the start address (section 5.2)
     - DECERR

With S the start address and N = 2^AWSIZE, the burst crosses a 4 KB boundary
when the last byte, (S rounded down to a multiple of N) + (AWLEN + 1) x N - 1,
has other address bits 47 to 12 than S.

2.3 Beats and strobes
---------------------

Beat 0 of a write is at the start address S, and beat i (i from 1 to AWLEN) is
at (S rounded down to a multiple of N) + i x N. The active lanes of a beat at
address A run from lane A[4:0] to the last lane of its N-byte container. The
effective strobe of a lane is its ``mesh_wstrb`` bit when the lane is active
and 0 otherwise, and only effective strobes write. A beat belongs to line
A[47:6] and to half A[5] of that line. A beat with no effective strobe is an
ordinary beat that writes nothing, and it can open a line that carries no
byte.

2.4 Write responses
-------------------

Every accepted AW receives exactly one response with its own ID. The write is
answered late when its region is of type nGnRnE or ``mesh_awcache[0]`` is 0,
and early otherwise. In release 1.1 a write is also answered late when its
region has LATE set (section 5.2); release 1.0 has no LATE bit. An errored
write is answered like an early write, whatever its region.

An early response is issued once the write's last beat has been accepted by
the gather stage, when its data is committed to a line. A late response is
issued only after the second beat of every line of the write has been on the
link, so its BVALID rises in a later cycle than the last such beat.

Responses of one ID leave in the order of their AWs. Responses of different
IDs may leave in any order. ``mesh_bvalid``, ``mesh_bid`` and ``mesh_bresp``
hold until ``mesh_bready`` is sampled high, and a response is never repeated.

The early-response bound is the following. BVALID of an early or errored write
is high no later than 6 clk_core cycles after the cycle in which its last W
beat was handshaken, provided that all of these hold:

* its AW was handshaken in the same cycle as its first W beat or earlier,
* at most 31 other writes are outstanding (AW handshaken, response not yet
  taken) when its AW is handshaken,
* no older response of the same ID is outstanding,
* no other response waits for the B channel, and BVALID is low or BREADY high
  in every cycle from the handshake on,
* no beat waits in the gather stage for a slot or a buffer in that time, which
  holds while fewer than 44 lines are in slots and fewer than 64 lines hold a
  buffer.

3 Root-complex link
===================

3.1 Line format
---------------

Each line is sent as two beats on consecutive cycles. The link has no ready,
so the partner accepts every beat. The table gives the two beats of a line
that starts in cycle n.

=====  ==========  ========  =======================  ===============  ==========
Cycle  rc_valid    rc_sop    rc_data bits 8b+7 to 8b  rc_be            rc_hdr
=====  ==========  ========  =======================  ===============  ==========
n      1           1         line byte b              mask bits 31:0   header
n+1    1           0         line byte 32+b           mask bits 63:32  undefined
=====  ==========  ========  =======================  ===============  ==========

The next line can start in cycle n+2. Bit b of the mask is 1 when line byte b
was written. A data byte whose ``rc_be`` bit is 0 is undefined, and a line may
have no byte enable set.

3.2 Header
----------

The header is valid only in the cycle of ``rc_sop``. The table gives its
fields.

=========  ===================================================================
Bits       Field
=========  ===================================================================
41:0       line address, address bits 47 to 6
53:42      stream ID, the AXI ID of the writes in the line
59:54      endpoint
66:60      byte count, 0 to 64, the number of ``rc_be`` bits set in both beats
68:67      region type, 0 nGnRnE, 1 nGnRE, 2 nGRE, 3 GRE
=========  ===================================================================

3.3 Credits
-----------

``rc_credit`` is sampled at every clk_core edge, and each cycle in which it is
high returns one line. The design counts lines in flight, up at each
``rc_sop`` and down at each returned line, and a credit returned while no line
is in flight is ignored. A credit in the cycle of an ``rc_sop`` counts after
it. A line starts only while the count is below the CREDITS register. A credit
returned in cycle c lets a line that waits only for that credit start with
``rc_sop`` in cycle c+4 at the latest. With CREDITS at 16, the link stays at
one line every two cycles when the partner returns each credit within 28
cycles of the cycle of its line's ``rc_sop``.

3.4 Lines
---------

Outside a core reset, every accepted beat of a write without error goes into
exactly one line on the link. A line carries the bytes of one stream ID, one
line address and one endpoint, with the type of its first beat. Its byte
enables are the union of the effective strobes of the beats in it, and each
byte holds the value of the last beat in it that wrote the byte. The first
beat of a line is the earliest beat in it.

The beats of a non-gathering write that fall into one line form one line of
their own. The beats of gathering writes of one stream and endpoint to one
line address go into one line until that line closes. The closing rules are
those of the Sundew-OMB specification (section 5.4). A beat of another stream
or another endpoint, or a non-gathering beat, to the same line address always
closes it, and so does an nGnRnE or nGnRE beat to its endpoint. A line closes
when both halves have been written by beats with all 32 effective strobes set,
so a full line filled by two full-width beats always leaves alone.

The timeout is counted in ticks of 16 clk_core cycles, with T the value of
GATHER_TIMEOUT. A gathering beat that is handshaken less than 16 x (T - 1)
cycles after the first beat of an open line of its stream, endpoint and
address merges into that line, if no other rule has closed it and neither beat
waited in the ingress stages. The line's ``rc_sop`` comes no later than
16 x T + 24 cycles after its first beat was handshaken, when no line waits
ahead of it and a credit is free. Whether a beat between these bounds merges
is free. With T at 0 a gathering line takes only its first beat, except that
the next W beat may also merge. While lines that timed out earlier wait to
close, one per cycle, a line can take further beats.

3.5 Order of lines
------------------

Lines leave in the order of their first beats, with these exceptions. Lines of
different endpoints and different line addresses may leave in any order. Two
lines of one endpoint, both of type nGRE or GRE and of different line
addresses, may leave in either order. Lines of one line address always leave
in the order of their first beats, whatever their stream and type.

4 Register port
===============

The register port is an AHB-Lite slave on hclk. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at an edge, which
ends its address phase. NONSEQ and SEQ transfers are handled alike. An IDLE or
BUSY transfer, or a cycle without ``ahb_hsel``, gets an OKAY response with no
wait state.

A transfer is valid when ``ahb_hsize`` is 0b010 (a word), ``ahb_haddr[1:0]``
is 0 and the address is mapped (section 5.1). Every other transfer gets an
ERROR response. The ERROR response takes two cycles, the first with
``ahb_hresp`` high and ``ahb_hreadyout`` low, the second with both high. A
transfer with another size or alignment gets it at once, in the first cycle
of its data phase.

A transfer of the right size and alignment passes to the core and inserts wait
states. It completes, with OKAY or, at an unmapped address, with ERROR, no
later than the 16th cycle of its data phase, also directly after another
transfer, while the core is out of reset. A write takes ``ahb_hwdata`` in its
data phase and is applied before the transfer completes. A read returns the
register in the cycle in which ``ahb_hreadyout`` rises. A write to a read-only
register or field is ignored and gets OKAY. While the AHB side sees the core
in reset, every valid transfer gets ERROR.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide at byte offsets of ``ahb_haddr``. Access RW is
read and write, RO is read only, and RC is read, with a write of any value
clearing the register to 0 (a read does not change it). Bits not listed read 0
and ignore writes. The table gives the map.

=============  ==============  ======  =====  =====  ========================================================================
Offset         Name            Access  Bits   Reset  Function
=============  ==============  ======  =====  =====  ========================================================================
0x000          CREDITS         RW      5:0    16     line credit limit (section 3.3)
0x004          GATHER_TIMEOUT  RW      7:0    16     gather timeout in ticks of 16 cycles (section 3.4)
0x008          STATUS          RO      6:0    0      lines in flight (section 3.3), a returned line taken off one cycle late
0x008          STATUS          RO      13:8   0      lines in slots, 0 to 44
0x008          STATUS          RO      16     1      core datapath idle
0x010          AW_COUNT        RC      31:0   0      AW handshakes, errored writes included
0x014          BEAT_COUNT      RC      31:0   0      W handshakes, errored writes included
0x018          LINE_COUNT      RC      31:0   0      lines sent, counted at rc_sop
0x01C          ERROR_COUNT     RC      31:0   0      SLVERR and DECERR responses taken
0x020          FLUSH_COUNT     RC      31:0   0      flushes (section 5.3)
0x024          TIMEOUT_COUNT   RC      31:0   0      gathering lines closed by the timeout
0x100 + 0x20n  BASE_LO         RW      31:12  0      region n base, address bits 31 to 12
0x104 + 0x20n  BASE_HI         RW      15:0   0      region n base, address bits 47 to 32
0x108 + 0x20n  LIMIT_LO        RW      31:12  0      region n limit (inclusive), bits 31 to 12
0x10C + 0x20n  LIMIT_HI        RW      15:0   0      region n limit, address bits 47 to 32
0x110 + 0x20n  ATTR            RW      0      0      VALID
0x110 + 0x20n  ATTR            RW      2:1    0      TYPE, 0 nGnRnE, 1 nGnRE, 2 nGRE, 3 GRE
0x110 + 0x20n  ATTR            RW      3      0      LATE, release 1.1 only (section 5.2)
0x110 + 0x20n  ATTR            RW      13:8   0      EP_BASE, first endpoint of the region
0x110 + 0x20n  ATTR            RW      18:16  0      EP_BITS, address bits that select the endpoint
0x110 + 0x20n  ATTR            RW      29:24  0      EP_SHIFT, lowest of those address bits
=============  ==============  ======  =====  =====  ========================================================================

Region n, from 0 to 15, occupies 0x100 + 0x20n to 0x11C + 0x20n. Every other
offset is unmapped, among them 0x00C, 0x028 to 0x0FC, 0x114 + 0x20n to
0x11C + 0x20n and 0x300 to 0xFFC.

5.2 Regions
-----------

A start address S matches region n when its VALID is 1 and BASE <= S[47:12]
<= LIMIT, with BASE and LIMIT the 36-bit values of its registers. A region
whose BASE exceeds its LIMIT matches nothing. When several regions match, the
lowest n wins. Every beat of a write uses the region and endpoint of its start
address. The endpoint is

   (EP_BASE + ((S >> EP_SHIFT) AND (2^EP_BITS - 1))) modulo 64,

so EP_BITS values 6 and 7 select the same endpoints, and an EP_SHIFT above 47
selects EP_BASE alone.

Release 1.1 adds LATE, ATTR bit 3. A write whose start address matches a
region with LATE set is answered late, as a write with ``mesh_awcache[0]`` at 0
is (section 2.4): its response waits until beat 1 of every line that its beats
opened has been on the link, and its beats never gather, so they open lines of
their own. The region's TYPE still decides the order of its lines (section
3.5) and the type in their headers. LATE changes nothing for a region of type
nGnRnE, for an errored write, or for a region that a lower-numbered region
overlaps, since the lowest matching region gives every attribute. With LATE
at 0 a region behaves as in release 1.0, the early-response bound included.
Release 1.0 reads ATTR bit 3 as 0 and ignores a 1 written to it, so software
can tell the releases apart by writing LATE and reading it back.

A write takes LATE from its region at the region lookup, together with TYPE
and the endpoint, and keeps it to its response. VALID, TYPE and LATE lie in one
register, so one write changes them together. Section 7 gives the outcome for
writes in flight when LATE changes. Setting LATE does not make earlier writes
late: a write looked up before the change keeps an early response, and its
lines may still be open or waiting for a credit after later late writes have
been answered. Software that needs every earlier write of the region to have
left waits for their lines as well, for example by reading STATUS until
bit 16 is 1, which it is only once no write and no line is held in the block.

5.3 Counters and status
-----------------------

The counters are 32 bits wide and wrap. A read returns a value that lies
between the count at the edge that ends the transfer's address phase and the
count at its completion, and STATUS is sampled in the same way. A clearing
write may count the events between its address phase and its completion before
or after the clear, and counts every later event from 0.

STATUS bit 16 is 1 when no AW or W beat is held in the ingress stages, no slot
is valid, the close queue and the descriptor queue are empty, no line is being
sent, and no response entry is in use. The lines in flight do not affect it.

FLUSH_COUNT counts every nGnRnE or nGnRE beat that opens a line while another
line of its endpoint is in a slot, open or closing but not yet in the close
queue. A write of several lines can therefore count more than once.

A line is counted by TIMEOUT_COUNT when the timeout closes it while it is not
already closing. Whether a line is counted when another rule closes it in the
same cycle is free.

6 Resets
========

Each of ``rst_core_n`` and ``hresetn`` must be held low for at least the
minimum length of the Sundew-OMB specification (section 11.2), 12 clk_core
cycles and 4 hclk cycles, which 11 ns meets. Both clocks run during either
reset. hclk may stop between transfers while neither reset is asserted. The
table gives what the ports do during and after each reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Behaviour at the ports
   * - core, during
     - ``mesh_awready``, ``mesh_wready``, ``mesh_bvalid``, ``rc_valid`` and
       ``rc_sop`` are 0, and the mesh inputs and ``rc_credit`` are ignored.
       Every slot, line, queue, response, count and register is cleared to its
       reset value, and no line is sent. Every valid AHB transfer gets ERROR.
   * - core, after
     - ``mesh_awready`` and ``mesh_wready`` rise no later than 7 clk_core
       cycles after ``rst_core_n`` rises, and an AW or W presented at once is
       taken then. An AHB transfer whose address phase ends no later than 5
       hclk cycles after ``rst_core_n`` rises gets either ERROR or its normal
       response. Later transfers complete normally.
   * - AHB, during
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and transfers are ignored.
       The mesh and link ports go on as before, and the registers keep their
       values.
   * - AHB, after
     - a transfer whose address phase is in the first hclk cycle after
       ``hresetn`` rises gets wait states until the register handshake is
       idle, and completes normally within the bound of section 4.

The mesh and link partners are in the core reset domain and are reset with
``rst_core_n``, so a burst or a line cut short by a core reset is discarded on
both sides.

A register transfer that meets a reset of the minimum length ends as the next
table gives. The table counts hclk edges from the edge that ends the
transfer's address phase (edge 0). For a core reset alone the time is that of
the fall of ``rst_core_n``. For both resets together it is the first edge at
which ``hresetn`` is sampled low, and ``rst_core_n`` falls in the hclk cycle
before that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Reset asserted
     - Response of the transfer
     - Registers after the reset
   * - core, before edge 1
     - ERROR
     - every register at its reset value
   * - core, from edge 1 until ``ahb_hreadyout`` rises to end the data phase
     - ERROR or OKAY. OKAY is given only when the core had finished the
       transfer before the reset, and a read with OKAY returns the value that
       the register held before the reset.
     - every register at its reset value, also after a write with OKAY
   * - core, after ``ahb_hreadyout`` has risen
     - OKAY, as without the reset
     - every register at its reset value
   * - both, at or before the edge that ends the data phase
     - none, because the AHB reset ends the transfer
     - every register at its reset value
   * - both, after the edge that ends the data phase
     - OKAY, as without the resets
     - every register at its reset value

In every case a response, where the transfer gets one, comes no later than the
16th cycle of its data phase. A write is never applied after the reset, and
later transfers behave as the first table of this section gives. The AHB reset
alone is covered in section 7.

7 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - same line from two streams
     - The later stream's beat opens a new line and closes the earlier
       stream's line. The lines leave in the order of their first beats, so
       the later writer's bytes reach the link last. A third beat of the
       first stream opens a third line.
   * - same line, same stream, gathering
     - Beats merge into one line while it is open, and a byte written twice
       carries the later value. A non-gathering beat to that line opens its
       own line, which leaves after the gathering line.
   * - doorbell behind gathered lines
     - An nGnRnE or nGnRE beat closes every open line of its endpoint, also
       a line opened by the beat directly ahead of it. It counts as a flush when
       a line of its endpoint is in a slot (section 5.3).
       It is answered as its type asks, and its line leaves after every line
       of the endpoint with an earlier first beat.
   * - beats during a flush
     - Later beats to the flushing endpoint open new lines that leave after
       the doorbell's line. Beats to other endpoints are not delayed, and
       their lines may leave before the flush ends.
   * - timeout against a merging beat
     - A beat that reaches the gather stage in the cycle in which the timeout
       closes its line either merges into it or opens a new line behind it.
       Which one is free, and the bytes keep their order.
   * - full pool
     - When no slot or buffer is free, the beat waits in the gather stage and
       ``mesh_wready`` falls. When every slot holds a line and none is
       closing, the open gathering line with the greatest age is closed. No
       data is lost. Which line is chosen is not visible beyond the ordering
       rules.
   * - writes without a response
     - Up to 35 AWs are accepted without a response taken, 32 with a response
       entry and 3 waiting in the AW stages for one. ``mesh_awready`` then
       stays low until a response is taken.
   * - credits exhausted
     - No line starts. Closed lines wait in the queues, then the gather stage
       and ``mesh_wready`` back up. Early responses of beats already
       accepted are still issued, and late responses wait for their lines.
   * - region write with traffic in flight
     - An AW handshaken after the write completes uses the new value. An AW
       handshaken earlier uses the old or the new value, and all beats of one
       AW use the same one. Lines already open keep their endpoint and type.
       The fields of a region are written one register at a time, so an AW
       can meet a mix of old and new fields unless VALID is cleared first.
   * - LATE written with writes of its region in flight (release 1.1)
     - As for any region write: an AW handshaken after the write completes is
       answered as the new value asks, an earlier AW as the old or the new
       one, and the whole write, every beat and its response, as one value.
       A write taken as late is answered after its lines have left, even when
       LATE is cleared before that; a write taken as early is answered early,
       and its beats keep gathering, even when LATE is set before its last
       beat. A late beat to the line address of an open gathering line closes
       that line and opens its own, which leaves after it (section 3.4); a
       gathering beat never merges into a line that a late beat opened.
   * - CREDITS write with lines in flight
     - From the completion of the write, a line starts only while the lines
       in flight are fewer than the new value. Before it, either value
       applies. Lines already sent are not affected.
   * - GATHER_TIMEOUT write with open lines
     - The new value applies to every open gathering line, with its age kept,
       from a cycle between the address phase and the completion of the
       write. Lowering it can close many lines together.
   * - counter read or clear during events
     - As in section 5.3.
   * - core reset in mid-burst or mid-line
     - The burst, its response and every line not yet fully sent are lost.
       The mesh and link partners are reset too, so beat 0 of a line without
       its beat 1 is discarded by the partner.
   * - core reset during an AHB transfer
     - The transfer completes with ERROR, or with OKAY only when the core had
       finished it first. Either way every register holds its reset value
       after the reset. Section 6 gives the outcome by the time of the reset.
   * - AHB reset during a register write
     - The write is applied completely or not at all, so the register holds
       either its old or its new value. Other registers do not change.
   * - AHB reset during a read
     - The read has no effect on any register.
   * - both resets together
     - Each side is cleared as above. A transfer in progress ends as section 6
       gives, and the first accesses after release behave as in section 6.
   * - back-to-back AHB transfers
     - A transfer whose address phase ends the data phase of the one ahead is
       taken and completes normally after it. An IDLE transfer between them
       gets OKAY with no wait state.
   * - BREADY toggling
     - Each response is given once and held until taken.
   * - responses of different IDs
     - Their order is free, and no ID waits without end while others are
       answered. Responses of one ID keep their AW order, also between early,
       late and errored writes.
   * - narrow and unaligned beats
     - Only the effective strobes of section 2.3 write. A gathering line
       filled by narrow beats is not full and closes by another rule.
   * - zero-strobe beats
     - Such a beat is answered normally and can open a line with no byte
       enable set and a byte count of 0. An nGnRnE or nGnRE beat without
       strobes still closes the open lines of its endpoint.
   * - 4 KB crossing
     - SLVERR, with the data dropped (section 2.2).
   * - errors
     - An errored write opens no line, closes no line and counts in
       AW_COUNT, BEAT_COUNT and ERROR_COUNT.
   * - W before AW
     - The beat waits for its AW. The early-response bound does not apply to
       that write.
