========================
Sundew-OMB design review
========================

The plan of Sundew-OMB was reviewed before design work by working concrete
cases through it, and it was corrected for every fault that could be shown.
Findings R1 to R13 come from that review, C1 to C5 from a second reading of
the corrected plan, and M1 to M3 from the model check of the ordering
protocol. The table gives each finding with its failing case, its severity,
the fix now in the specification, and the test or run that covers it.

===  ==============================================  ========  ======================================  ==============================
ID   Failing case                                    Severity  Fix                                     Covered by
===  ==============================================  ========  ======================================  ==============================
R1   Bit 1 of AWCACHE clear forced a late response,  serious   Bit 0 (Bufferable) clear forces a late  ``+test=mixed``,
     but it is clear on every Device write, so no              response and bit 1 set gets SLVERR, on  ``+test=workload``,
     write was answered early.                                 ``mesh_awcache[1:0]``.                  ``+test=errors``
R2   A doorbell one cycle behind a new GRE line of   serious   The flush is decided in W2 from the     ``+test=ordering``, pipeline
     its endpoint read a count of 0 in W1, skipped             endpoint compares against the live      model
     the flush and left before the data.                       slot registers, and no count is kept
                                                               per endpoint, so no W1 read can be
                                                               stale.
R3   An nR write held in W2 until its endpoint's     serious   The nR write is written and answered    ``+test=ordering``, message
     lines had closed missed the 6-cycle early                 at once, and only its line waits        model
     response (about 50 cycles behind 48 lines) and            behind the marked lines.
     stopped every endpoint.
R4   One free slot and buffer chosen a cycle ahead   serious   Two candidates for each pool, selected  ``+test=allocation``,
     gave two back-to-back misses the same entry,              by the miss.                            allocation assertion
     and stalling instead held a run of new lines
     to 23.5 GB/s.
R5   The header fields need 69 bits, and ``rc_hdr``  moderate  ``rc_hdr[68:0]``.                       link checker in every run
     had 64.
R6   After a core reset alone, the rest of a burst   serious   The mesh port logic and the link        ``+test=core_reset``,
     joined the next AW, a one-beat line stayed at             partner are in the core reset domain    ``+test=both_resets``
     the root complex, and a cleared credit count              and are reset with it.
     could overrun the receiver.
R7   With ``hresetn`` resynchronized, a transfer in  serious   ``hresetn`` is the synchronous reset    ``+test=ahb_reset``
     the first hclk cycle after reset got OKAY                 of the hclk flops, timed as an AHB
     while the slave was still in reset, so a write            input.
     was lost.
R8   A flop behind a clock gate that opens only on   moderate  Every clock gate is enabled while its   ``+test=core_reset`` from a
     activity kept an endpoint count through a core            domain is in reset.                     random start state
     reset, and the next doorbell to that endpoint
     waited forever.
R9   A credit counter loaded only at reset ignored   moderate  Lines in flight are counted, and a      ``+test=credits``
     a new CREDITS, and one reloaded on a write                line starts only below CREDITS.
     overran the receiver.
R10  Four 28 um macros in one column need 112 um     serious   Four columns of two macros, about 62    floorplan run and floorplan
     plus halos, in an outline about 117 um high.              um high, in two facing pairs.           check
R11  A registered BREADY let one response be taken   serious   Outputs come straight from flops, and   ``+test=mixed``,
     twice, and HREADYOUT loaded at the address                inputs pass their handshake logic       ``+test=registers``
     edge put a wait state on IDLE transfers.                  before the first flop.
R12  Port registers clocked at 250 ps changed mesh   moderate  Mesh and link port registers are        ``make clock-check`` at SS
     outputs inside the hold window of the                     clocked between 300 and 350 ps.         and FF, run 09
     neighbour, whose tree is 350 ps.
R13  The macros' input hold of 63 ps with            moderate  The macro clock pins are clocked about  ``make clock-check`` (lead at
     uncertainty, against about 30 ps from a nearby            40 ps ahead of W3.                      FF), sign-off hold, run 09
     W3 flop, needed about 1,700 hold buffers in
     the channels.
C1   With buffers 5 and 9 free, 5 the candidate and  serious   The free search excludes both           ``+test=allocation``
     buffer 2 just released, the search after a                candidates in use, for slots and
     miss gave 5 as the next candidate, so the                 buffers.
     following miss took buffer 5 again.
C2   A stream rewrote its own closing GRE line, the  serious   Lines of one line address leave in the  ``+test=timeout``,
     new line filled and closed first, and because             order of their first beats.             ``+test=ordering``
     R lines could pass R lines the device could
     keep the old data.
C3   An AHB reset during a register write cleared    serious   The holding registers have no reset     ``+test=ahb_reset``
     the hclk address and data registers before the            and are loaded only for a new
     core had taken them, and a live register was              transfer.
     corrupted.
C4   A line rewritten every 100 cycles with a        serious   The age counts from the line's first    ``+test=timeout``
     200-cycle timeout was never sent, because                 beat.
     every merge restarted its age.
C5   A beat waiting in W2 for a flush held up beats  serious   Later beats to the flushing endpoint    ``+test=ordering``
     to other endpoints, and their early responses             open new lines behind the nR line, and
     missed 6 cycles.                                          W2 waits only for a slot or a buffer.
M1   A GRE burst carried its start endpoint into     serious   A beat merges only into a line of its   ``+test=ordering``, message
     the next line, and a later beat of the same               own endpoint, and a line carries one    model
     stream to that line with the other endpoint               endpoint.
     merged into it, so its bytes left ahead of a
     doorbell of their endpoint and under the
     wrong header.
M2   After a miss took the last free slot or         serious   An empty candidate register is loaded   pipeline model,
     buffer, candidates that move only on a miss               from the free search without waiting    ``+test=allocation``
     were never reloaded, and no later miss was                for a miss.
     accepted although entries were freed.
M3   An endpoint count read in W1 and corrected      moderate  The flush is decided from the live      pipeline model,
     only for the line opened ahead of it missed               slot registers in W2, which is exact.   ``+test=ordering``
     slots leaving meanwhile, so FLUSH_COUNT
     counted a flush with nothing to flush.
===  ==============================================  ========  ======================================  ==============================

The review also worked through the following and found them to hold. The
gather loop is estimated at about 640 ps against about 820 ps available, in a
cluster about 50 um across. The line buffers and the descriptor queue suffice
at full occupancy with the link stalled. Each macro takes at most one write per
cycle, a line is read at least two edges after its last write, and the macro
read path meets timing. The pin counts fit each edge, and M6 has the capacity
for the buses that cross the macro columns. The IR limit of 2.4% at the
measured power follows from 3% at 1.25 times that power, in which the macro
power is an estimate. Sixteen chains of
about 830 flops meet the scan target, and the SLVT share stays within its
limit. The throughput limit of 35.0 GB/s is 0.6% below the peak of 35.2 GB/s,
so one lost cycle in 176 fails it.

Release 1.1 change review
=========================

The change of release 1.1, the region attribute LATE (Sundew-OMB
specification, section 17), was reviewed in the same way by working
concrete cases through it from the requirements and the change alone:
a late GRE write against an open line of its stream and address, LATE
changed under traffic, each reset alone with late writes in flight, and
the response unit's 32 entries all late under zero credits. The table
gives findings L1 to L20 with the same columns. The review found no
deadlock with all 32 entries late, provided credits return. Where the fix
is "none needed", the design of release 1.0 already gives the outcome,
and the datasheet now states it for LATE.

===  ==============================================  ========  ======================================  ==============================
ID   Failing case                                    Severity  Fix                                     Covered by
===  ==============================================  ========  ======================================  ==============================
L1   The requirements tie the early response to the  moderate  The change redefines the early class    ``late_response``: each type
     region's type, and E regions answer within 6              for release 1.1: the 6-cycle bound      with LATE clear (5 cycles) and
     cycles, but a GRE region with LATE set answers            holds for OKAY writes of regions other  set
     late.                                                     than nGnRnE with LATE clear and
                                                               ``mesh_awcache[0]`` set (interface
                                                               2.4, 5.2).
L2   A late write of one ID delays an early write    moderate  None needed: responses keep AW order    ``late_response``,
     of the same ID behind it past 6 cycles.                   per ID only, and the bound already      ``late_full``: early writes
                                                               excludes an older outstanding response  wait only behind late writes
                                                               of the same ID (interface 2.4); other   of their own ID
                                                               IDs pass.
L3   A gathering line could take an early beat       serious   None needed: a non-gathering beat       ``late_response``: a late beat
     younger than a late line queued behind it at              closes the open gathering line of its   closing an open gathering
     the same address, so older bytes would reach              address (interface 3.4), so a later     line; ``late_change``
     the device last.                                          early beat opens a new line behind the
                                                               late one. Stated for LATE in interface
                                                               section 7.
L4   The closing of a gathering line that a late     moderate  None needed: the late beat closes that  ``late_response``
     line waits behind was not stated, so the late             line at once (interface 3.4), and it
     response could wait for the timeout.                      leaves ahead of the late line.
L5   An early beat could merge into a line that a    moderate  None needed: beats of a non-gathering   ``late_change``: writes taken
     late write opened, holding the late response              write form lines of their own and no    as early and late around each
     for the timeout.                                          gathering beat merges into them         change
                                                               (interface 3.4, 7).
L6   Whether late beats open one line per write or   moderate  Per write, as for ``mesh_awcache[0]``   ``late_response``: line counts
     per beat was not defined.                                 at 0: the beats of one late write in    of GRE writes with LATE clear
                                                               one line form one line (interface       and set
                                                               3.4); separate writes open separate
                                                               lines. FIXED bursts get SLVERR.
L7   An AW after the AHB write's end could be        moderate  None needed: the AHB data phase of a    ``late_change``: held probe
     looked up before the core applies it and take             register write ends only after the      write after each change
     the old LATE.                                             core has applied it (specification 9,   answered as the new value
                                                               17.1).
L8   Setting LATE does not cover early writes        moderate  Stated in interface 5.2, with STATUS    not covered by a run; the
     looked up before it, whose lines may still be             bit 16 as the way to wait for the       datasheet states it
     open.                                                     bridge to drain.
L9   The reset of the new flop was not shown.        moderate  LATE is a field of the region entry,    ``late_core_reset``: ATTR
                                                               which the core reset clears whole.      reads 0 after the reset;
                                                                                                       ``registers``
L10  An ATTR write cut by a core reset could be      moderate  None needed: the outcome of interface   ``core_reset_handshake``
     applied to a reset table, or the access could             section 6 holds for every register,     (release 1.0),
     be answered while the core is in reset.                   and no write is applied after the       ``late_core_reset``
                                                               reset.
L11  An ATTR write cut by an AHB reset could apply   moderate  None needed: the bridge's held data     ``ahb_reset`` (release 1.0),
     a mix of old and new fields, or the first                 has no reset and the write is applied   ``late_ahb_reset``: reset in
     access after it could take a stale                        whole or not at all (interface 6).      every hclk cycle of an ATTR
     acknowledge.                                                                                      write that changes LATE
L12  If the Bufferable flag fed a header bit or a    minor     None needed: the flag feeds only the    ``late_response``: headers
     counter, LATE would change what the link or               late flag; the header type is the       checked by the model
     the counters show.                                        region's TYPE.
L13  The delay from the last line's beat 1 to        minor     Specification 3.3 gives 2 cycles; the   every run: the model checks
     BVALID of a late write was not given.                     interface keeps the bound as a later    late responses against the
                                                               cycle.                                  link; 2 cycles measured
L14  An error found after the lookup would leave     minor     None needed: every error is decided at  ``errors`` (release 1.0)
     the response class unclear.                               the lookup (interface 2.2), and
                                                               errored writes are answered early.
L15  LATE has no effect on nGnRnE regions or where   none      Stated in interface 5.2.                ``late_response``: nGnRnE
     a lower region overlaps, yet reads back 1.                                                        region with LATE set and clear
L16  What a late write of zero-strobe beats waits    minor     None needed: every accepted beat goes   ``mixed``: zero-strobe beats,
     for was not stated.                                       into exactly one line (interface 3.4),  early and late
                                                               so zero-strobe beats open lines and
                                                               the response waits for them.
L17  The LATE term lengthens the lookup path in A1.  minor     None needed: the lookup is registered   sign-off slack: this path is
                                                               in A1; the term joins the region        the worst setup path of
                                                               select there.                           release 1.1 (run record 13)
L18  Firmware that wrote 1 to reserved bit 3 on      minor     Release 1.0 ignores the bit and reads   ``late_response``: ATTR bit 3
     release 1.0 now sets LATE.                                it as 0, so software tells the          read back
                                                               releases apart by writing and reading
                                                               it (interface 5.2).
L19  Late entries hold response entries until their  minor     None needed: interface section 7        ``late_full``: 35 late writes
     lines leave, which slows AW acceptance for                states the 35 writes without a          outstanding under zero
     every region.                                             response for all regions.               credits, then drained
L20  The change needs its datasheet text, model      minor     Interface 2.4, 5.2 and 7,               this review, ``make signoff``
     statement and tests.                                      specification 17, eco patches of the    of release 1.1
                                                               bench and model.
===  ==============================================  ========  ======================================  ==============================

Release 2.0 grade review
========================

The plan of release 2.0, the 1.2 GHz grade (Sundew-OMB specification,
section 18), was reviewed from the requirements, that section and the
trial of run 14 alone, by working concrete cases through it:
``mesh_bready`` into the response unit with 333 ps outside, the gather
loop with all 44 slots open, the 512-bit line read across the macro field
to the east edge, hold at FF with more SLVT cells, IR at the higher power
from the same bumps, and the port-register window with another tree. The
table gives findings G1 to G18 with the same columns; the figures in the
fix column are those of run 15, the grade's closure (layout of commit
ec51352) and its sign-off (commit 43231a5).

===  ==============================================  ========  ======================================  ==============================
ID   Failing case                                    Severity  Fix                                     Covered by
===  ==============================================  ========  ======================================  ==============================
G1   The W2 loop missed by up to 82 ps at placement  serious   Closed without an RTL change. The       run 15 classes by stage;
     (run 14), and the plan's levers named no gain             repair after the clock tree, with       sign-off slack of run 15
     for it; useful skew cannot help slot-to-slot              propagated clocks, took the loop to
     paths, and the buffer choice and free list lie            +31.1 ps on the router's extraction
     in the loop.                                              (run 15); section 18.3 now counts the
                                                               buffer choice and free list in the
                                                               loop.
G2   Synthesis met its estimate by 3.2 ps and        moderate  None needed at the final figures: no    run 15, sign-off slack of run
     placement then lost about 85 ps; the loop                 tighter synthesis target, no            15
     start beat[301] drives 29 loads and the slot              duplicated register, flops keep LVT or
     flop's setup reads 39.7 ps.                               RVT.
G3   Section 14 asks placed timing within 5% of the  moderate  Stated in section 18.5: the grade went  run 14, run 15
     period (41.65 ps) before the first full pass;             on to the tree with the placed miss,
     the grade placed at -82.4 ps.                             since the placed repair times ideal
                                                               clocks; after the tree the stage met
                                                               with +31.1 ps.
G4   Run 14 gave the tree's two builds in one        serious   Record corrected: the second build was  run 15 step 1; own clock check
     sentence, which read as the second being                  30 ps later and over 350 ps. BUFx16f
     earlier; the larger buffer was chosen on the              at the upper levels was chosen by
     first build's figure.                                     trial: 307.0 to 346.5 ps at placement
                                                               against 334.0 to 356.5.
G5   Macro inputs need 63 ps of hold with the        serious   The lead stays at 40 ps plus 12 ps for  own clock check (lead at FF);
     uncertainty; a 30 ps lead with a 30 ps W3 path            routing; the routed lead at FF is 44.9  sign-off hold of run 15
     gives -3 ps, below the +10 ps target.                     to 58.5 ps and every macro pin meets
                                                               hold in sign-off's +13.4 ps at FF.
G6   The locked bench fails 9 of 12 runs at 833 ps   serious   Release 2.0.1 repairs the grade's       make grade-bench-repair; the
     (start-up before hresetn, sweep phases), so               bench (section 18.8, B1 to B6): the     sign-off of release 2.0.1
     throughput, coverage, mutants, gate runs,                 start-up waits for both resets, a
     power and IR are not judged by sign-off.                  cut-off transfer is no answer, and the
                                                               sweeps set their phase by a computed
                                                               delay. Sign-off judges all of them.
G7   mesh_bready into the response unit had +34.6    moderate  Closed by the repair after the tree:    sign-off slack of run 15
     ps at 909 ps; at 833 ps the estimate is -10 ps            +37.5 ps at SS in sign-off, the
     with the capture register at the mean, worse              grade's worst path, with the port
     if early.                                                 registers 320.9 to 339.6 ps.
G8   The response unit's done marks missed by 51.2   moderate  Closed by the repair after the tree:    run 15 classes
     ps and the W queue counters by 59.6 ps at                 response +34.7 ps, other classes +32.2
     placement, with no lever named.                           ps on the router's extraction; no
                                                               placement change.
G9   The line read estimate (about 540 ps) was       moderate  The macro's own derate replaces the 5%  run 15 classes (line-read row)
     untested, and the derates' combination                    cell derate on its arcs; the line read
     unstated.                                                 has +495.5 ps on the routed layout.
G10  More SLVT speeds short paths at FF and hold     moderate  SLVT ended at 6.8%; hold +13.4 ps at    sign-off slack of run 15; make
     buffers on loop endpoints cost setup.                     FF with setup +37.5 ps at SS; hold      hold-classes
                                                               buffers counted by class.
G11  The hold plan gave no count, area or            moderate  Hold buffers 2,219 (171.0 um2) against  run 15; own scan and layout
     utilization, and band stitching could                     6,835 in release 1.1; chains 855 to     checks
     unbalance the chains.                                     856 flops; utilization 53.9% placed.
G12  IR at the higher power was scaled, leakage      moderate  IR maps from the grade's own routed     sign-off power and IR of
     left out, and the activity rests on the                   power: sign-off's workload power of     release 2.0.1; own ir-maps
     failing bench.                                            the repaired bench, leakage at the
                                                               final Vt mix.
G13  The port window of 5% is 41.65 ps, and the 305  moderate  Sign-off holds 41.65 ps itself (port    sign-off clocks of run 15; own
     ps floor came from release 1.0's routed shift.            skew 15.6 ps at SS); the routed port    clock check
                                                               registers lie at 320.9 to 339.6 ps,
                                                               20.9 ps above the window's floor.
G14  The neighbours' budgets shrink with the period  moderate  The locked limits give the budgets as   integration notes section 12
     (mesh 364 to 333 ps, link 455 to 417 ps).                 shares of the period; the integration
                                                               notes state the grade's numbers for
                                                               the chip.
G15  The Vt rule named flops and clock buffers, but  minor     vt-check also fails on an SLVT clock    own vt-check (964 clock
     only flops and clock gates were checked; the              tree buffer; the grade's root buffers   buffers, none SLVT)
     root delay buffers could be SLVT.                         are LVT or RVT only.
G16  Section 18.8 said 38.4 GB/s is 0.1% above the   minor     Corrected, with the busy share of       spec section 18.8
     limit; it is 1.1%.                                        98.9%.
G17  0.9 mW x 909/833 is 0.982 mW, not 0.99 mW.      minor     None: the limits round the estimates    locked limits
                                                               up, as section 18.1 now says.
G18  Synthesis gave fewer cells at the tighter       minor     Explained, no change: each bit of the   make cell-kinds; run 17,
     clock (48,201 against 50,716).                            ordering table's 44 x 44 dependency     section 8
                                                               matrix is an inverter, AO32 and AND2
                                                               at 909 ps and an OA33 and NOR2 at 833
                                                               ps (1,936 cells), the response unit's
                                                               matrix likewise (387); area -32.2 um2.
===  ==============================================  ========  ======================================  ==============================

Release 2.0.1 bench review
==========================

The repair of the grade's bench in release 2.0.1 (Sundew-OMB
specification, section 18.8) was reviewed from the requirements, the
interface document, the locked bench and the repair alone: each changed
task was read against the old one for a check that the repair weakens or
a case that it no longer reaches, and the repaired bench was run at 31
clk_core periods from 0.6 to 1.6 ns, with scratch copies that print when
events of the two clocks and the resets meet. The table gives findings B1
to B6 with the same columns; each fix is in the repair as run 17 records
it.

===  ==============================================  ========  ======================================  ==============================
ID   Failing case                                    Severity  Fix                                     Covered by
===  ==============================================  ========  ======================================  ==============================
B1   The sweeps put their transfers' hclk edge at    moderate  The phase is the point of the window    run 17, section 4: phases and
     0.5 or 0.75 of clk_core. At 909 ps and 1.0 ns             nearest its middle whose hclk edges     their distance at each period
     the later hclk edges of a case then met                   keep at least 1/16 of a cycle from
     clk_core edges and the quarter-cycle point                clk_core edges and from the quarter
     where ``rst_core_n`` moves: at 909 ps the core            point; each sweep prints the distance
     reset fell 1 ps before the hclk edge that                 that its transfers kept.
     divides two rows of the interface's reset
     table (k = 2 and k = 13), so which row a case
     tested rested on rounding and on the order of
     processes.
B2   At a period of no whole number of picoseconds   moderate  The period is rounded to whole          run 17, section 7: twelve runs
     (0.8333 ns) the clock, which takes whole                  picoseconds when it is read, and        at 0.8333 and 0.9091 ns
     picoseconds, drifted from the phases that the             printed; the phase check measures from
     bench computes (104 of 108 aligned edges off              the latest clk_core edge.
     by more than 0.02 of a cycle), the phase check
     used the same formula and passed, and
     ``late_ahb_reset`` failed ("AW not presented
     in the first clk_core cycle").
B3   ``late_core_reset`` no longer sends background  minor     Kept. Long bursts ahead of the cut      ``+test=core_reset,...``:
     bursts of 8 to 80 beats.                                  burst fill the line slots, and the      late writes unanswered at each
                                                               older late lines must leave before its  reset (printed)
                                                               fifth beat is taken, so the case
                                                               cannot be reached with them; long
                                                               bursts cut by a core reset stay in
                                                               ``core_reset``.
B4   Callers that push a transfer and wait for it    minor     ``wait_transfer`` fails on a transfer   run 17, section 5 (case
     directly (region programming, the register                cut off by an AHB reset; no caller of   ``no_wait``)
     test's bursts, C2, the sweeps' length                     it expects one, and the reset tests
     measurements, the first read after both                   that do count their outcomes without
     resets, the ATTR read after a core reset)                 it. Region programming fails on any
     did not notice a cut-off transfer.                        of its five writes that gets ERROR or
                                                               is cut off.
B5   ``wait_core_ready`` could wait without bound    minor     It fails after 400 hclk cycles.         run 17, section 5 (case
     for a reset that never ends.                                                                      ``hold_reset``)
B6   Older reset tests applied resets shorter than   minor     They take ``core_reset_minimum()`` and  reset runs of run 17 at every
     the minimum at some periods: 12 clk_core                  at least the AHB minimum, and wait for  period
     cycles is 9.996 ns at 833 ps, below 4 hclk                the registers before reading them
     cycles, and 5 hclk cycles is below 12                     after the mid-burst reset.
     clk_core cycles above 1.042 ns; a read right
     after the mid-burst core reset did not wait
     for the registers.
===  ==============================================  ========  ======================================  ==============================

Release 2.1 spare pool review
=============================

The plan of release 2.1 (Sundew-OMB specification, section 19) was
reviewed before any layout run from the requirements and the
specification alone, for faults in the spare pool, its placement, clock,
scan, hold and power, and in a later metal-only change made with it. The
table gives findings S1 to S14 with the same columns. Each fix is in
section 19 as corrected. The runs and checks that cover them belong to
release 2.1's layout, which has not been run yet, so every row is open
until its run is recorded.

===  ==============================================  ========  ======================================  ==============================
ID   Failing case                                    Severity  Fix                                     Covered by
===  ==============================================  ========  ======================================  ==============================
S1   The pool was set beside release 1.1's change    serious   The pool is sized by recipes: seven     the trial ECO; a mapping of
     (126 cells), but counted by kind that change              clusters within 30 um make 14 register  release 1.1's change onto the
     needs about 20 clusters (19 OA332, 16 register            bits and about 50 gates; three-input    routed pool, by kind and wire
     bits) and wires of about 50 um, three times               terms take AO221 or OA211; the ECO      length
     the bound.                                                stage reports a shortfall by kind
                                                               (section 19.2).
S2   A register bit made of a spare flop alone has   serious   Each cluster holds two register kits:   the trial ECO's register kit,
     no reset and no hold path, since the kit's                flop, AO22 hold multiplexer, inverter   timed and run through the
     scan flop has neither; it would start unknown             and AND2 for the reset, which comes     reset tests on the changed
     and fail the reset runs.                                  from the nearest core reset buffer      netlist
                                                               (section 19.1).
S3   The 20 ps of wire left out the spare stage's    serious   The bound is 20 um; the budget counts   the layout run's slack by
     own delay and the tapped driver's slower                  wire, stage and tapped driver, 50 to    unit; the trial ECO's stage
     paths; one more stage and the wire do not fit             60 ps; setup slack by unit is reported  put into an existing path
     the worst path's +37.5 ps.                                so that paths that cannot take a stage
                                                               are known (section 19.3).
S4   Free-running flops on ungated leaves would be   serious   The two flops of a cluster sit behind   the layout run's spare flop
     a gate's delay early against their gated                  their own clock gate with E and TE      arrivals beside their gated
     neighbours, so a new path into a gated flop               tied high, at the gated flops' depth;   neighbours at SS and FF; hold
     could miss hold; a clock gate with its enables            a BUFx2 for hold is in each cluster     at FF of the trial
     tied high does run free.                                  (section 19.4).
S5   Keeping clusters out of the pin strips could    serious   Clusters may stand in the channels and  the pool check on the routed
     leave the macro channels' registers beyond 15             the density-limited strips; at most 24  grade in make signoff, with
     um, and the loop that adds clusters had no                are added, then the script fails with   the clusters added and the
     end; the bound was checked only after global              the cells beyond; the bound is          worst distance in the run
     placement.                                                measured again on the routed DEF        record
                                                               (sections 19.3, 19.6).
S6   Release 1.1's ECO stage adds cells of any kind  serious   A metal-only stage of its own maps      the trial ECO with sign-off's
     and removes gates that drive nothing, so it               gates to spares by kind and distance,   frozen check against the
     would neither keep to the pool nor keep the               adds and moves nothing, and ties the    routed database
     abandoned cells, and it would delete spare                abandoned cells (section 19.8).
     flops.
S7   A trial of one flop and three gates judged by   moderate  The trial uses a register kit and       the trial's run record
     the frozen check alone would pass with the                three gates, one put into an existing
     faults of S2 to S4 in place.                              path, and times the changed paths at
                                                               SS and FF in both modes (section
                                                               19.8).
S8   Spare flops outside the chains would leave a    moderate  The spare flops are stitched with       the scan checks and the shift
     used spare unscanned, against full scan.                  their clock gate's band; the chains     run of the routed grade
                                                               grow by 8 or 9 flops each and stay
                                                               within 10% (section 19.4).
S9   All spare flops were on clk_core, so no fix on  moderate  The four clusters nearest the AHB       the crossings check of the
     the fabric side, such as a synchronizer stage,            slave and register bridge hold two      routed grade; the pool check's
     could be made.                                            hclk flops each (section 19.4).         counts by clock
S10  Spare flops are not dont_touch, and a lost or   moderate  The pool's list, with masters and       that comparison in the layout
     changed spare would be found only when a                  places, is compared with the database   run, failing on any difference
     change reaches for it.                                    after placement, clock tree, hold
                                                               repair and route (section 19.6).
S11  Clusters fixed in the gather field take sites   moderate  Setup loss in the worst paths must      the run record's before-and-
     from the loop's cells and hold buffers and                stay within 5 ps of release 2.0's or    after table against release
     could undo its closure.                                   be explained, and hold at or above +10  2.0.1
                                                               ps with the hold buffer count beside
                                                               release 2.0's (section 19.5).
S12  The own checks and CI were not said to see the  moderate  Section 19.6 lists how the layout,      CI; the own checks of make
     pool, and CI's layout steps stop before it is             scan, clock-gating and threshold        signoff
     made.                                                     checks count spares; CI runs the pool
                                                               check's bad case and make signoff its
                                                               routed check.
S13  Some figures did not add up: utilization was    minor     The figures are given with their base:  the run record's counts and
     counted on the wrong base, the share left out             1.95% of routed cells, 2.30% with       areas from the routed layout
     the ties, and the halo differed from section              ties, 0.82 points of utilization as
     13.2.                                                     section 12.2 counts it, the halo from
                                                               the flow's settings (section 19.2).
S14  The requirements ask that every cell serve the  minor     Section 19 gives the reason for the     a build of release 2.0.2 from
     function, and putting the pool in the grade's             pool; grade/spares.tcl holds it, and    its commit, as the README says
     settings would change how release 2.0 builds.             release 2.0.2 is built from its own
                                                               commit (section 19.5).
===  ==============================================  ========  ======================================  ==============================
