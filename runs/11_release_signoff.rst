..
   ==============================================================
   11_release_signoff.rst  make signoff from a clean checkout
   ==============================================================

================================================
Run 11: make signoff from a clean checkout
================================================

A fresh clone of commit c8cc7c1 ran ``make signoff SIGNOFF_ARGS=--record``
(38 minutes): synthesis, the layout to GDS, the hand-off views, the whole
sign-off, the nine own checks and the hand-off trial. Sign-off gave SIGNOFF
PASS (28 checks; frozen, antenna, rebuilt, levels and faults not
applicable, and record not compared because this run wrote
``runs/signoff.csv``). Eight own checks and the hand-off trial passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PASS sundew_omb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   own checks: 8 passed, 1 failed
   hand-off trial: passed

The failed own check was ``exception-report``. The stitch of this layout
has seven lockup latches, so each bound between the clocks takes seven
scan links, where the predictions gave six from the earlier stitch. The
predictions were renewed to seven (commit after c8cc7c1), and the check
then passed on the same layout (12 passed, 0 failed, 58,674 endpoints
timed and 27,734 excepted, as sign-off counts them). The whole run was not
repeated on that commit.

The table compares the figures with run 10.

==================================  ===================  ===================
Figure                              Run 10               Run 11
==================================  ===================  ===================
Setup, func, SS                     +40.3 ps             +34.6 ps
Hold, worst of modes and corners    +0.6 ps (shift FF)   +5.9 ps
Capture hold, wdata_hold[3] into    +0.6 ps              +23.1 ps
request_wdata[3], shift FF
clk_core registers at SS            305.3 to 347.0 ps    302.1 to 340.6 ps
Port registers at SS                307.7 to 335.8 ps    306.2 to 324.0 ps
Macro clock lead at FF              44.4 to 58.2 ps      44.0 to 56.2 ps
SLVT share                          4.7%                 5.1%
Cells at synthesis / placed         50,772 / 59,742      50,654 / 59,548
Workload power (SRAM estimated)     29.26 mW             29.58 mW
==================================  ===================  ===================

The capture path from hclk into clk_core is timed only in ``shift``. Run
10's thinnest hold (+0.6 ps) lay on it, because the routed repair kept its
extra shift margin only for paths captured by hclk. The margin now covers
these paths too, and the tree keeps equal room at both ends of the clock
window. An OpenROAD session on sign-off's FF parasitics, with the clock
gates' condition removed from the sequential Liberty as sign-off does,
reads +23.1 ps hold at FF and +9,738 ps setup at SS on this path.
