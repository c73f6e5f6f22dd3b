..
   ==============================================================
   17_bench_repair.rst  The grade's bench repaired for any period
   ==============================================================

==========================================================
Run 17: the grade's bench repaired for any clk_core period
==========================================================

1 What was run
==============

Release 2.0.1 repairs the grade's bench, which is release 1.1's bench
with the patches of ``grade/``: ``grade/bench.patch`` holds the changes
that also apply to release 1.0's bench, and ``grade/bench_late.patch``
those in release 1.1's LATE tests and in the bench's notes on them. Make
applies both after the patches of ``eco/`` to the grade's copy in
``build/g1200/src``; ``tb/``, ``model/`` and ``eco/`` are unchanged, so
releases 1.0 and 1.1 keep their bench. The RTL, the reference model and
the layout of release 2.0 are unchanged.

The record gives the faults with the lines of the logs that show them
(section 2), the patch by task (section 3), and the runs of ``make
grade-bench-repair`` on commit 84fbba4 (sections 4 to 6), which builds
each bench in Verilator 5.046 with the project's bench build command
(``BENCH_VERILATE``) and runs:

* ``make grade-bench-periods``: the grade's bench at 909, 833 and 1,250 ps;
* ``make grade-bench-catches``: each repaired check on a scratch copy of
  the RTL or of the bench that it must catch;
* ``make grade-bench-releases``: the same repair on copies of the benches
  of releases 1.0 and 1.1, on their RTL, at 909 ps, beside the locked
  benches.

Section 7 gives the repair's review, section 8 the synthesized cells of
releases 1.1 and 2.0 by kind (review row G18), and section 9 what stays
open. The sign-off of release 2.0 with the repaired bench is run 18.

2 The faults
============

2.1 In the locked bench at 833 ps (run 16)
------------------------------------------

Sign-off's bench check of run 16 ran the twelve entries of
``grade/design.json`` on the locked bench; nine failed. Their first
failure lines:

.. code-block:: text

   workload              FIGURE egress_gbps 0.00
                         BENCH FAIL: egress 0.00 GB/s is below 35.0
   registers,late_change BENCH FAIL: reset: register 0x000 reads 0x00000000, expected 0x00000010
   credits,late_full     BENCH FAIL: credits 40: 0 lines in flight, expected 40
   errors,late_response  BENCH FAIL: R1: late write to 0x000010040280 answered with its line held
   ordering              BENCH FAIL: FLUSH_COUNT of doorbells that met lines in slots: 1, expected 52
   timeout               BENCH FAIL: C4: 8 writes 100 cycles apart left as 0 lines, expected 3 to 5
   allocation            BENCH FAIL: slots: with 1 lines opened one at a time STATUS shows 0 in slots and 0 lines left
   core_reset,...        BENCH FAIL: no hclk edge at phase 0.375 of clk_core within 8 hclk cycles
   both_resets,...       BENCH FAIL: no hclk edge at phase 0.375 of clk_core within 8 hclk cycles
                         BENCH FAIL: watchdog: test both_resets,both_resets_handshake still running at 300000 ns

The first seven have one cause. ``start_run`` holds ``rst_core_n`` low for
20 clk_core cycles and ``hresetn`` for 8 hclk cycles, then calls
``wait_core_ready``, which issued its first read of CREDITS at once. At
833 ps the core reset ends at 16.1 ns and the AHB reset at 22.2 ns, so the
read and, in these runs, the first register writes of the test were
queued while ``hresetn`` was low. The AHB master's ``reset`` marks each
queued transfer aborted and done. ``reg_access`` returned such a transfer
to its caller as an answer without reading ``aborted``, with read data 0
and no error; ``reg_write`` did not read the error flag either. So the
registers that the tests had set kept their reset values (CREDITS read 0,
in place of 16, in the registers test, since its first read was cut off
too), and the workload's region write was lost, so that no line left. At
909 ps only the first read of ``wait_core_ready`` fell in the AHB reset,
and the bench took that cut-off read as the registers' answer that the
core was ready.

The two sweeps called ``align_to_core_phase``, which waited up to eight
hclk edges for one whose next edge lay in the quarter of a clk_core cycle
that the sweep names. At 909 ps the hclk edges walk four phases of
clk_core (ratio 2.75); at 833 ps the ratio is 3.0012, the edges stay at
one phase for hundreds of cycles, and every case failed the alignment.

2.2 Found in the course of the repair
-------------------------------------

With the start-up and the alignment repaired, three more faults showed
at 833 ps, each in a scratch run of the grade's bench before the patch
was final:

.. code-block:: text

   both_resets,...   BENCH FAIL: watchdog: test both_resets,both_resets_handshake still running at 300000 ns
   both_resets,...   BENCH FAIL: cycle 15509: core in reset but AWREADY 1 WREADY 1 BVALID 0 RC_VALID 0 RC_SOP 0
   core_reset,...    BENCH FAIL: late_core_reset: no late write outstanding at the reset

* The both-resets sweep held ``rst_core_n`` low for the core minimum in
  line and then waited for the last hclk cycle of ``hresetn`` low. At
  833 ps the core minimum is 13 cycles (10.83 ns) and the AHB minimum 4
  hclk cycles (10.0 ns), so ``hresetn`` had risen before the wait began,
  and the wait never ended. The locked bench met the same wait at 833 ps:
  its watchdog line above.
* With the release in a process of its own, the core reset still fell
  together with ``hresetn``, three quarters into an hclk cycle. At 833 ps
  and the second phase that moment lies 1 ps after a clk_core edge, and
  the release, 13 cycles later, lies on one too, so the reset
  synchronizer and the scoreboard took the edge in different cycles.
* ``late_core_reset`` cuts a GRE burst after its fifth beat and needs a
  late write unanswered at that moment. Its ten background writes drew
  bursts of 30, 69 and 31 beats ahead of the cut burst at 833 ps; they
  filled the line slots, and the twelve late lines, which are older, all
  left before the fifth beat was taken.

3 The patch by task
===================

The table lists each changed task of ``tb/sundew_omb_tb.sv`` with what it
checked or did before and after the patch. No check was removed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Task
     - Before
     - After
   * - clocks (initial blocks)
     - hclk of 2.5 ns from 0.3 ns; ``+period_ns`` taken as given
     - one low phase of hclk can be lengthened once by
       ``hclk_slip_ns``; ``hclk_rise_ns`` holds the latest rising edge;
       the period is rounded to whole picoseconds, as the clock makes
       it, and printed
   * - ``wait_core_ready``
     - up to 40 reads of CREDITS through ``reg_access``, starting at
       once; a read cut off by the AHB reset counted as OKAY; fails after
       40 ERRORs
     - waits until ``rst_core_n`` is high and no hclk cycle of
       ``hresetn`` low is left (fails after 400 hclk cycles); up to 40
       reads, each failing if cut off or never completed; fails after 40
       ERRORs. The AHB master still fails an ERROR outside the window
       after the core reset
   * - ``wait_transfer``
     - fails a transfer that does not complete within 400 hclk cycles
     - the same, and fails a transfer cut off by an AHB reset
   * - ``reg_access``
     - returns read data and error of the transfer, whatever its end
     - the same, with error set for a transfer cut off or never completed
   * - ``reg_write``
     - no check of the response
     - fails on ERROR or no response
   * - ``reg_read`` (and ``expect_register``)
     - no check of the response; compares the read data
     - fails on ERROR or no response; compares the read data
   * - ``align_to_core_phase``
     - waits up to 8 hclk edges for one whose next edge lies from
       ``low`` to ``low`` + 0.25 of clk_core after a clk_core edge; fails
       otherwise
     - at one hclk edge, lengthens the coming low phase by the delay,
       from the two periods, that puts the edge after the next at
       ``sweep_phase``; fails unless that edge lies in the same window,
       measured from the latest clk_core edge; records the phases and
       the distance kept
   * - ``edge_distance``, ``sweep_phase``, ``report_aligned_phases`` and
       the process that answers ``phase_request`` (new)
     - none
     - the phase nearest the window's middle whose hclk edges keep at
       least 1/16 of a cycle from clk_core edges and from phase 0.25,
       where the bench moves ``rst_core_n``, computed by a process of its
       own on request; each sweep prints its phases and distance
   * - ``test_core_reset_handshake``
     - cases, phases and checks of the interface's reset table
     - the same, with the phases and distance printed for each sweep
   * - ``test_both_resets_handshake``
     - ``rst_core_n`` and ``hresetn`` fall together; the core reset is
       released in line, then the test waits for the last cycle of
       ``hresetn`` low
     - ``rst_core_n`` falls at the latest quarter-cycle point of clk_core
       before ``hresetn`` falls, in the same hclk cycle, and is released
       by a background process (``release_core_reset_at``); cases and
       checks as before; phases printed
   * - ``test_core_reset``
     - core resets of 12 clk_core cycles; registers read right after the
       mid-burst reset
     - core resets of ``core_reset_minimum()`` cycles (12 at 909 ps, 13
       at 833 ps); ``wait_core_ready`` before those reads
   * - ``test_ahb_reset``
     - AHB resets of 5 hclk cycles
     - at least 5, and at least the AHB minimum (``ahb_reset_length()``)
   * - ``test_both_resets``
     - 12 clk_core and 5 hclk cycles
     - ``core_reset_minimum()`` and ``ahb_reset_length()``
   * - ``test_late_core_reset``
     - hclk phase counted from 0.3 ns; background ``busy_traffic(10)``
       with bursts of up to 80 beats
     - hclk phase from ``hclk_rise_ns``; ten background writes of up to
       five beats; the check that a late write is unanswered at each
       reset is kept

Sign-off builds the bench at -O1, and Verilator inlines every task of the
tests into the bench's main process, whose C++ file held 9.3 MB for release
1.1's bench and compiled in about 2 minutes. A first form of the repair,
with the phase search's loops unrolled into each sweep and the both-reset
sweep's release forked, grew that file to 29 MB, and continuous
integration's bench build had not ended after 30 minutes. In the final form
the phase search runs in a process of its own, with its loop bounds in
variables, and a background process releases the both-reset sweep's core
reset: 12.6 MB, which sign-off's bench check of run 18 built in about 3.5
minutes (verilation 17 s, then 3.1 minutes of C++ compilation by the times
of its files), with the same phases, outcomes, and cycle and transfer
counts as the first form in every run at 0.909, 0.833 and 1.25 ns.

At 909 ps the core and both-reset minimums and ``ahb_reset_length()``
equal the old fixed lengths, so only the start-up, the response checks
and the sweeps' phases differ there. The bench's notes (``tb/README.rst``
of the grade's copy) state the start-up, the response checks and the
sweeps' phases (sections 1 and 2.1) and give the results of section 4
(section 4.2).

4 Three periods
===============

``make grade-bench-periods`` built the grade's bench and ran the twelve
entries of ``grade/design.json`` at 0.909 and 0.833 ns, and the eleven
other than ``+test=workload`` at 1.25 ns, a period whose ratio to hclk is
2, where the edges of the two clocks keep one phase and one 32-byte beat a
cycle is 25.6 GB/s, below that entry's floor of 35.0 GB/s. First the run
table refused its six bad runs (a run that fails where it should pass, one
without a verdict, a crash, a missing line, a line that is not the first
failure, and a time-out). Every run passed, in 176 s:

.. code-block:: text

   clk_core 0.909 ns   12 of 12 runs as expected   FIGURE ingress_gbps 35.20, egress_gbps 35.20
   clk_core 0.833 ns   12 of 12 runs as expected   FIGURE ingress_gbps 38.42, egress_gbps 38.42
   clk_core 1.25 ns    11 of 11 runs as expected   (+test=workload left out)

The sweeps printed the phases that their transfers met and the least
distance, in clk_core cycles, from their hclk edges to a clk_core edge or
to the quarter-cycle point where ``rst_core_n`` moves; the core-reset and
both-reset sweeps met the same:

.. code-block:: text

   period     window 0.375 to 0.625     window 0.625 to 0.875     distance
   0.909 ns   0.579                     0.828                     0.078
   0.833 ns   0.499 to 0.501            0.750                     0.247 and 0.212
   1.25 ns    0.500                     0.750                     0.250

The outcomes by offset, the same for a write and a read, were these. At
0.909 ns they equal those of the locked bench on release 1.0 (the bench's
notes, section 4).

.. code-block:: text

   period     core reset sweep                            both-reset sweep
   0.909 ns   25 cases a phase: ERROR at 0 to 7, OKAY      11 cases a phase: cut off at 0 to 6, OKAY
              from 8                                      from 7; first read after them OKAY (44)
   0.833 ns   26 and 27 cases: ERROR at 0 to 8, OKAY      the same; first read after them ERROR (44),
              from 9                                      as the core reset of 13 cycles outlasts the
                                                          AHB reset of 4
   1.25 ns    20 and 21 cases: ERROR at 0 to 5, OKAY      the same; first read after them ERROR (44)
              from 6

The bench's notes (the grade's ``tb/README.rst``, section 4.2) give the
same table.

5 Catches
=========

``make grade-bench-catches`` ran each case of ``grade/catches/catches.tsv``:
a patch of ``grade/catches/`` applied to a copy of the grade's RTL or of the
grade's bench, the smallest entry that reaches it, and the line that the
run must print. Each entry also ran on the unmutated grade's bench, where
all ten passed, and, for the record, on the locked bench of release 1.1:
on its own copy of the RTL with the same patch for an RTL case, and
unchanged for a bench case. All 36 runs gave what was expected, in 453 s.
The ``hold_reset`` case, added in commit acf1d2f for review row B5, brought
the table to 40 runs; ``make grade-bench-catches`` on that commit gave 40
of 40 as expected, in 970 s beside the clean-checkout ``make signoff`` of
run 18.

.. code-block:: text

   case (mutation)                 entry, period                   repaired bench: the line required         locked bench, same input
   error_hold: the bridge answers  core_reset, 0.909 and 0.833     AHB: read 0x000 got ERROR, expected OKAY   FAIL (the same check, on
   ERROR 8 hclk cycles longer                                      (the start-up's first read)                read 0x000 and 0x004)
   after the core reset
   first_write: the bridge drops   smoke, 0.909 and 0.833          AHB: write 0x100 got ERROR, expected OKAY  PASS at both periods
   the first register write after
   each core reset with ERROR      core_reset_handshake, 0.833     register write 0x000 of 0x00000014 got     FAIL (no hclk edge at
                                                                   ERROR or no response                       phase 0.375)
   read_error: the error flag      registers, 0.909 and 0.833      register read 0x000 got ERROR or no        FAIL (read 0x00c size 2
   comes from writes only                                          response                                   got OKAY; at 0.833 the
                                                                                                              start-up fault)
   no_wait: the start-up's wait    smoke, 0.909 and 0.833          AHB read 0x000 cut off by an AHB reset:    PASS (unmutated)
   for both resets removed                                         no response
   no_slip: the hclk delay of a    core_reset_handshake, 0.833     hclk edge at phase 0.269 (0.160) of        FAIL (no hclk edge at
   sweep set to 0                  and 1.25                        clk_core, not from 0.375 to 0.625          phase 0.375)
   same_tick: rst_core_n falls     both_resets_handshake, 0.833    cycle 7712 (138): core in reset but        FAIL (no hclk edge at
   with hresetn, as before         and 1.25                        AWREADY 1 WREADY 1                         phase 0.375)
   hold_reset: start-up never      smoke, 0.909 and 0.833          resets still asserted 400 hclk cycles      PASS (unmutated)
   releases the core reset                                         into the wait for the registers

The first three cases are scratch copies of the RTL, the last four of the
bench. ``first_write`` is the fault that the start-up hid: the locked bench
passes it silently at both periods, since its first register write after
start-up falls within the window after the core reset in which ERROR is
allowed and ``reg_write`` did not read the response; the repaired bench
issues that write after the window, where the AHB master fails it, and
``reg_write`` fails it where it comes inside a test. In these cases the
new checks of ``reg_write`` and ``reg_read`` fail together with the AHB
master's check on the same transfer, not alone: a probe of the reset
entries at 0.909, 0.833 and 1.25 ns found no register write or read of the
tests inside a core reset's window once the tests wait for the registers,
so no scratch RTL was found that only they catch. In ``read_error``,
``reg_read``'s line follows the master's first failure.

6 Releases 1.0 and 1.1
======================

``make grade-bench-releases`` built four benches: release 1.0's locked
bench (``tb/`` on ``rtl/``) and its copy with ``grade/bench.patch``, and
release 1.1's locked bench (``build/eco1/src``) and its copy with both
patches, each on its release's RTL. Each ran every entry of its own design
file (``design.json``, ``eco/design.json``) at 909 ps. All 48 runs passed,
in 142 s, and the workload gave 35.20 GB/s in and out on all four. The
table gives each entry's core cycles and AHB transfers, locked to
repaired.

.. code-block:: text

   entry (1.0 / 1.1)                      release 1.0                          release 1.1
                                          core cycles        transfers         core cycles          transfers
    1 workload                            5655 -> 5677 +22   10 -> 11          5655 -> 5677 +22     10 -> 11
    2 mixed, seed 1                       6854 -> 6876 +22   74 -> 75          6854 -> 6876 +22     74 -> 75
    3 mixed, seed 2                       5754 -> 5787 +33   74 -> 75          5754 -> 5787 +33     74 -> 75
    4 ordering                            6436 -> 6447 +11   84 -> 85          6436 -> 6447 +11     84 -> 85
    5 timeout                             4035 -> 4035 +0    79 -> 80          4035 -> 4035 +0      79 -> 80
    6 credits / credits,late_full         3584 -> 3606 +22   72 -> 73          6689 -> 6711 +22     147 -> 148
    7 errors / errors,late_response       2184 -> 2206 +22   68 -> 69          6106 -> 6128 +22     179 -> 180
    8 registers / registers,late_change   8969 -> 8969 +0    387 -> 388        16414 -> 16381 -33   512 -> 513
    9 allocation                          9409 -> 9431 +22   113 -> 114        9409 -> 9431 +22     113 -> 114
   10 core_reset,... (+ late_core_reset)  42382 -> 42465 +83 1862 -> 1864      47558 -> 47531 -27   2071 -> 2073
   11 ahb_reset (+ late_ahb_reset)        3254 -> 3265 +11   117 -> 118        7723 -> 7723 +0      231 -> 233
   12 both_resets,...                     25457 -> 25482 +25 1022 -> 1023      25457 -> 25482 +25   1022 -> 1023

Every entry gains one AHB transfer, the start-up read of CREDITS that the
locked bench issued in the AHB reset and took as an answer. Entry 10
gains a second, the read of ``wait_core_ready`` that ``test_core_reset``
now makes before reading the registers after its mid-burst reset. The
core cycles move by the two to three hclk cycles that start-up now waits,
and by the longer or later resets of section 3.

Release 1.1's entry 11 gains a second transfer in ``late_ahb_reset``'s
sweep of an AHB reset in each hclk cycle of an ATTR write (0x110). A probe
(a ``$display`` of each transfer's end or cut-off in the AHB master of
scratch copies of both release 1.1 benches, not kept) gave the same
sequence of transfers in both runs but for the start-up read and this
write. The sweep's ATTR writes took 6 or 7 hclk cycles from the address
phase, as the write's clock-domain crossing meets the phase of clk_core,
and the repaired bench reaches the sweep 10 to 12.5 ns later, which moves
that phase (12.5 ns is 13.75 clk_core cycles). In the round that resets in
cycle 6, the write took 7 cycles with the locked bench and was cut off in
its last cycle; with the repair it took 6 and ended before the reset, so it
counts as a transfer where the cut-off write did not. Both benches read
back the same values in every round (``ONNNNNNNN``) and both cut a write
off in its last cycle in some round (cycle 6 of 7 in the locked bench,
cycle 5 of 6 with the repair), so the sweep reaches the same cases.

A probe of the locked bench's AHB master (a ``$display`` in a scratch
copy, not kept) showed what the start-up fault had done to the register
writes. At 909 ps the cut-off read ends at 19.675 ns and no write is cut
off: the first write, to 0x100, starts at 22.175 ns, 4.58 ns after the
core reset ends and within the window in which the registers may answer
ERROR, and gets OKAY from this RTL. At 833 ps five writes (region 0's,
0x100 to 0x110, or 0x220 to 0x230 in the workload) are cut off at
19.675 ns with no failure; the smoke test still passes, and the workload
fails with egress 0.00 GB/s (section 2.1).

So the start-up fault hid nothing in the sign-offs of releases 1.0 and
1.1: at their period no write was lost, every run passes with the repair,
and the figures are unchanged. It would have hidden an RTL that answers
ERROR inside that window and drops the write, as the ``first_write`` case
of section 5 shows.

7 Review
========

The repair was reviewed from the requirements, the interface document,
the locked bench and the patch alone, by reading each changed task
against the old one and by running the repaired bench at 31 clk_core
periods from 0.6 to 1.6 ns. Its six findings are B1 to B6 of the
Sundew-OMB design review (section "Release 2.0.1 bench review"), each
fixed in the patch of this run: phases on clock and reset edges at 909 ps
and 1.0 ns (B1), drift at a period of no whole number of picoseconds
(B2), the narrower background traffic of ``late_core_reset`` (B3, kept),
cut-off transfers waited for outside ``reg_access`` (B4), an unbounded
wait (B5), and resets below the minimum length at some periods (B6).
With the findings fixed, the twelve entries were run again on the final
patch, apart from ``make``, at 18 more periods: all passed at 0.6, 0.625,
0.65, 0.667, 0.7, 0.714, 0.7143, 0.75, 0.8, 0.8333 and 0.9091 ns, and at
1.0, 1.111, 1.1111, 1.2, 1.4, 1.5 and 1.6 ns only the workload entry
failed, on its floor of 35.0 GB/s. Those runs are not kept.

8 Synthesized cells by kind
===========================

Release 2.0's synthesis has 2,515 fewer cells than release 1.1's (48,201
against 50,716) and 32.2 um2 less cell area, since the same logic is
mapped into fewer and larger cells. ``make cell-kinds`` counts the
synthesized netlists of runs 12, 13 and 16 by kind and flavour, with the
area of the slow Liberty files; the table gives its rows for releases 1.1
and 2.0.

.. code-block:: text

   kind                  Vt   1.1 cells   1.1 um2   2.0 cells   2.0 um2   diff cells   diff um2
   macros                -           11    2228.7          11    2228.7          +0       +0.0
   flops                 all     13,688    3993.6      13,688    3993.7          +0       +0.1
   flops, async clear    all          2       0.8           2       0.8          +0       +0.0
   clock gates           R          238      62.5         238      62.5          +0       +0.0
   tie cells             L            2       0.1           2       0.1          +0       +0.0
   inverters             all      9,072     403.2       6,676     303.9      -2,396      -99.3
   buffers               all        149      23.8         209      31.7         +60       +7.9
   NAND                  all        223      19.6         264      23.6         +41       +4.1
   NOR                   all      1,747     152.8       4,189     366.7      +2,442     +213.8
   AND                   all      6,626     612.1       4,475     434.7      -2,151     -177.4
   OR                    all      2,094     205.3       1,745     167.1        -349      -38.2
   XOR, XNOR             all      2,577     413.3       2,370     380.1        -207      -33.2
   AOI, OAI              all        919     121.7         993     131.4         +74       +9.7
   AO, OA                all     13,046    1666.4      13,049    1750.2          +3      +83.8
   majority              all         60       7.9          19       2.5         -41       -5.4
   half and full adders  all        273      55.7         282      57.6          +9       +1.8
   standard cells        R       44,289    6944.8      40,152    6791.7      -4,137     -153.2
   standard cells        L        4,311     604.9       6,173     750.4      +1,862     +145.5
   standard cells        SL       2,116     188.9       1,876     164.3        -240      -24.6
   standard cells        all     50,716    7738.6      48,201    7706.4      -2,515      -32.2

Flops, clock gates, macros and adders are unchanged. Each of the 1,936
bits of the ordering table's 44 x 44 dependency matrix is, at 909 ps, an
inverter on the flop's QN, an AO32 and an AND2 for the synchronous reset,
all RVT; at 833 ps it is an OA33 that reads QN directly and a NOR2, which
removes 1,936 cells (0.2479 against 0.2333 um2 a bit). The response unit's
32 x 32 matrix of older entries takes the same two forms, with 389 bits in
the three-cell form at 909 ps and 2 at 833 ps, which removes 387 more; the
other 192 are spread over other units. By kind that is 2,396 fewer
inverters, 2,151 fewer AND and 2,442 more NOR gates, and OA33 in place of
AO32, which is why AO and OA area rose by 83.8 um2.

Synthesis was repeated in a scratch folder with three more seeds at each
period (the project's synthesis script with only a seed added). Cells were
49,902 to 50,716 at 909 ps and 48,127 to 48,912 at 833 ps. Every 909 ps
build used the three-cell form in the ordering matrix and every 833 ps
build the two-cell form; the older matrix and the threshold mix (SLVT 3.9
to 11.7% of cells at 833 ps) vary with the seed, and area does not follow
the period. About 1,800 of the 2,515 cells therefore follow the period,
and the rest is the draw. No log or report shows why the shorter period
selects the two-cell form: the stage files of both syntheses are equal up
to the word stage, where only an 86-bit read of the AW queue is kept as a
word at 833 ps, and from there every stage differs in names.

9 Open
======

* ``late_core_reset`` sends background writes of at most five beats, so
  long bursts no longer precede its resets (review row B3); long bursts
  cut by a core reset remain in ``core_reset``.
* The new response checks of ``reg_write`` and ``reg_read`` were seen to
  fail only together with the AHB master's check on the same transfer; no
  scratch RTL was found that they alone catch (section 5).
* At 909 ps the sweeps run at phases 0.579 and 0.828 of clk_core, where
  the locked bench met 0.47 and 0.72 (from the clocks' start times and
  periods); the outcomes by offset are the same (section 4).
* The runs at periods other than 0.909, 0.833 and 1.25 ns (section 7) are
  not part of ``make grade-bench-repair``.
* ``make grade-bench-repair`` took 13 minutes on this machine, with the
  clean-checkout ``make signoff`` of run 18 running beside it.
