..
   ==============================================================
   19_audit_time.rst  Why the grade's timing audit takes twice as long
   ==============================================================

====================================================================
Run 19: the timing audit of each level, alone and inside the sign-off
====================================================================

1 What was run
==============

Sign-off's timing group (``corners``, ``parasitics``, ``slack``,
``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``)
re-times each level's final layout and, for each mode at SS, runs an
audit: OpenROAD with the SDC's exceptions held back, which searches the
paths from and to every port once before the exceptions and once after
them, and reads what each exception covers. Its tool has sign-off's
default time-out of 60 minutes.

On the final layouts of run 18 (a clean clone of commit 84fbba4, whose
final DEFs are release 1.0's, 1.1's and 2.0's), the timing group of each
level was run alone, each with its own output folder, the three side by
side at ``-j 4`` (22:00 to 22:45 UTC):

.. code-block:: text

   signoff run signoff/<level>.toml -j 4 --only timing --out <scratch>/t_<level>

While they ran, the length of each ``audit.tsv`` was sampled every 30
seconds, which shows where each audit spent its time, and the grade's
audit of func at SS was sampled for 40 s with ``perf record``. Then
``scripts/audit_cost.tcl`` read the same inputs as the audit of func at
SS (Liberty, database, SPEF, SDC), applied the SDC whole with the clocks
propagated and on-chip variation, and timed one path search from or to
each of a few ports, counted the paths that the timer holds, and found
where they sit. ``make signoff-times`` (``scripts/signoff_times.py``)
gives the start and end of each audit from its log's creation and last
write.

2 Times
=======

Minutes of each audit at SS, from start to end. The time-out is 60
minutes at every level.

.. code-block:: text

   level              timing group alone (run 19)   whole sign-off, -j 8 (run 18)   whole sign-off (the failing run)
                      func      shift               func      shift                 func
   1.0                19.9      17.1                18.1      16.0                  31
   1.1                19.8      17.8                18.0      16.0                  36
   2.0 (grade)        38.7      33.6                44.8      38.3                  stopped at 60

The timing group alone took 1,566 s for release 1.0, 1,560 s for release
1.1 and 2,713 s for the grade, each with every check passed and the same
figures as run 18 (grade: setup +37.5 ps, hold +13.4 ps). Alone, the
grade's audit of func at SS took 38.7 minutes: above half of its time-out
by its own cost. In run 18 it took 44.8 minutes beside the grade's other
checks, whose last job ended 22 minutes before it. In the failing run,
release 1.0's audit took 31 minutes against 18.1 in run 18, so that
machine ran these audits about 1.7 times slower; at that rate the grade's
would have needed about 76 minutes.

3 Where the audit spends its time
=================================

From the sampled ``audit.tsv`` rows, the audit of func at SS at each
level (seconds from its start; the first 2 minutes read the design,
source the SDC and list the data pins):

.. code-block:: text

   phase                                   release 1.0   grade
   port searches before the exceptions     483 s         967 s
   port searches after the exceptions      574 s         1,202 s

The mode shift at SS gives the same shares (453 and 453 s against 936
and 933 s). Both levels write 861 rows of port paths before the
exceptions and 862 after; their SDCs differ only in the period and in the
register that each port budget takes as its reference. The port searches are all the difference: each
takes about twice as long at the grade.

``perf`` on the grade's audit, in its searches after the exceptions
(7,960 samples): most of the time is in visiting path ends and matching
each path held there against the search's start point
(``VisitPathEnds::visitCheckEnd`` 8.1%, ``visitClkedPathEnds`` 7.7%,
``Search::exceptionTo`` 7.1%, ``GatedClk::isGatedClkEnable`` 5.0%,
``VertexPathIterator::findNext`` 3.7%, ``checkEdgeEnabled`` 3.1%,
``matchesFilter`` 2.7%), and in the database look-ups that they make
(``dbInst::getMaster`` 8.2%, ``dbITerm::getInst`` 6.6%,
``dbNetwork::staToDb`` 4.5%, ``dbNetwork::port`` 4.3%). The cost of a
search grows with the paths that the timer holds, not with the port's
own cone.

One search from each input port, both levels side by side
(``COST_MODE=ports``):

.. code-block:: text

   port              release 1.0   grade
   mesh_wdata[0]     0.93 s        2.93 s
   mesh_wdata[44]    0.90 s        1.88 s
   mesh_awaddr[3]    0.89 s        2.82 s
   mesh_awvalid      0.89 s        2.24 s
   mesh_bready       1.49 s        3.28 s
   ahb_haddr[0]      1.48 s        2.66 s
   ahb_hwdata[16]    0.89 s        1.79 s
   scan_in[3]        1.19 s        1.75 s
   rc_credit         0.89 s        1.76 s

A search to an output port takes 0.1 to 7 ms at both. The grade's
searches, run again with nothing else on the machine, took 1.76 to
4.54 s: what runs beside the audit is not what makes them slow.

4 What the timer holds
======================

.. code-block:: text

   after the SDC, func at SS                  release 1.0    grade
   tags                                       56,544         56,604
   clock infos                                27,394         27,424
   paths held (all pins)                      6,201,368      10,642,943
   pins holding 100 paths or more             16,713         20,403
   paths at those pins                        3,855,787      8,378,413
   pins holding 1,000 paths or more           0              2,162
   paths at those pins                        0              4,570,149

The extra paths sit on the gates that select among the 44 gather slots.
The 40 gates that hold the most paths (rise, max, at the output) are the
same kind at both levels, mostly AO32x1, each with 3,067 to 3,122
register start points: 2,904 in ``u_gather.g_slot``, 69 in
``u_axi_ingress.beat`` and 44 each in ``u_gather.slot_closing`` and
``slot_valid``. Release 1.0 keeps 397 to 437 paths at each of them, the
grade 1,263 to 1,415. With its clocks propagated the timer keeps arrivals
from different clock paths apart, so a gate holds as many paths as it
has distinct arrivals that it could not merge; at the grade, whose tree
and logic synthesis built for 833 ps, it merges about a third as many
of the slots' arrivals as at release 1.0. Why it merges fewer was not
traced further. The grade's netlist and layout are those of release 2.0
and do not change in this release.

5 What was changed
==================

- ``patience = 2`` in ``signoff/sundew_omb_1200.toml``, with the reason
  beside it: the grade's audit alone takes 38.7 minutes, above half of
  the 60-minute time-out. Every tool of the grade's sign-off now has 120
  minutes. Releases 1.0 and 1.1 keep the default: their audits alone take
  under 20 minutes, a third of it.
- The grade's sign-off runs at ``-j 6`` (``GRADE_SIGNOFF_JOBS`` in
  ``grade/grade.mk``), not 8: its two audits at SS are its long pole, and
  at ``-j 8`` its other checks ended 22 minutes before the audit of func
  at SS, which took 6 minutes longer beside them than alone. Two slots
  fewer put fewer jobs beside the audits.
- ``make signoff-times`` prints each check's end and each audit's start,
  end and share of its time-out, and fails where an audit ran past half
  of it (section 1). It fails on its bad case, and on run 18's folders it
  names the grade's two audits at patience 1 (75% and 64%).

The grade's bench builds (seven in a whole sign-off; the bench check's
took 3.5 minutes in run 18) run beside the audit's first 20 minutes.
They were not changed: the grade's bench patches and ``grade/design.json``
are unchanged in this release. Run 20 is the whole ``make signoff`` with
these changes.
