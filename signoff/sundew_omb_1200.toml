# ==============================================================
# sundew_omb_1200.toml  Sign-off configuration of release 2.0
# ==============================================================

# Release 2.0 is the 1.2 GHz grade of release 1.1: the same RTL (the
# patches of eco/ and any of grade/) and bench, laid out anew from
# synthesis with clk_core at 833 ps, in the outline, pins and bump map
# of releases 1.0 and 1.1. Every bench run takes the grade's period.
include = ["signoff/sundew_omb_1200.limits.toml", "signoff/sundew_omb.bumps.toml", "signoff/sundew_omb.common.toml"]
design  = "grade/design.json"

# Every tool of this level's run has twice the default time-out, for the
# timing audit's own cost. At 833 ps synthesis gave the grade wider
# register fan-in than release 1.0: its timing graph holds 10.6 million
# paths against 6.2 million, 2,162 pins hold 1,000 or more each (release
# 1.0 has none), and each input port's search of the audit takes 1.8 to
# 4.5 s against 0.9 to 1.5 s. The audit of func at SS took 38.7 minutes
# with the timing group run alone (run 19), above half of the 60-minute
# time-out, and 46 minutes inside the whole sign-off of run 18. Twice the
# time-out keeps the audit within half of it.
patience = 2

[files]
synth = "build/g1200/synth/sundew_omb.v"
def   = "build/g1200/layout/final.def"
gds   = "build/g1200/layout/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# The constraints take the grade's clk_core period of 833 ps, from which
# they derive every clk_core budget.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan data ports are idle in functional mode and are held there
# to half a clk_core period, so that every endpoint stays timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ------------------------------------------------------------
# Outline of releases 1.0 and 1.1
# ------------------------------------------------------------
# Release 1.0's core area: 175.662 x 116.370 um inside the die.
[[goal]]
figure = "core_area_um2"
min    = 20437
max    = 20447

# ------------------------------------------------------------
# Drop-in
# ------------------------------------------------------------
# The grade takes release 1.1's place on the chip, so its outline, ports,
# pins and their order are those of release 1.1's final layout.
[frozen]
start  = "build/eco1/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 drops into release 1.1's place: same outline, ports and pin shapes, new placement and routing"

# Hold at FF in both modes, as release 1.1 holds it
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# The workload run's activity gives the power
[power]
workload = "+test=workload +period_ns=0.833"
