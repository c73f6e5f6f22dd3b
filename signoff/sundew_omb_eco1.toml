# ==============================================================
# sundew_omb_eco1.toml  Sign-off configuration of release 1.1
# ==============================================================

# Release 1.1 is release 1.0 with the region attribute LATE, made as a
# functional ECO on 1.0's routed database. It keeps 1.0's bump map and
# shared settings, and takes the patched RTL and bench of eco/.
include = ["signoff/sundew_omb_eco1.limits.toml", "signoff/sundew_omb.bumps.toml", "signoff/sundew_omb.common.toml"]
design  = "eco/design.json"

# The patched RTL synthesized as it stands is the reference of the
# ECO's equivalence; the layout is the ECO's.
[files]
synth = "build/eco1/synth/sundew_omb.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# The constraints take release 1.0's clk_core period of 909 ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan data ports are idle in functional mode and are held there
# to half a clk_core period, so that every endpoint stays timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------
[[goal]]
figure = "core_area_um2"
min    = 20437
max    = 20447

# ------------------------------------------------------------
# ECO
# ------------------------------------------------------------
# The start is release 1.0's routed database before fill (stage 9_eco
# of flow/flow.mk), so that fill is not counted as change.
[frozen]
start  = "build/layout/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0: new cells take free sites, no cell of 1.0 moves"
# The gates of 1.0 that formed ATTR bit 3 of the register read data and
# the bufferable bit of the AW lookup, replaced by the patch's gates and
# removed once they drove nothing (flow/eco1.tcl, removed.txt).
except = ["_060493_", "_061746_", "_061747_", "_061748_", "_061749_", "_061750_", "_061751_", "_061752_", "_061753_", "_061754_", "_061755_", "_061756_", "_061757_", "_061758_", "_061759_", "_061760_", "_061761_", "_061762_", "_061763_", "_061764_"]

# The ECO's own targets. The counts are those the run record derives:
# 126 cells of the change (110 gates and 16 scan flops) and 3,424 cells
# of setup and hold repair added, 20 gates of 1.0 removed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 3550

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# The workload run's activity gives the power
[power]
workload = "test=workload"
