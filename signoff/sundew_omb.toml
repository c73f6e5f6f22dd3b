# ==============================================================
# sundew_omb.toml  Sign-off configuration of sundew_omb
# ==============================================================

# The bump map of the layout gives the supply landing points ([power] sources);
# the common file holds what both releases share.
include = ["signoff/sundew_omb.limits.toml", "signoff/sundew_omb.bumps.toml", "signoff/sundew_omb.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/sundew_omb.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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
# The die's area is a goal of the specification's limits. The core is
# 175.662 x 116.370 um inside the 177.822 x 118.530 um die.
[[goal]]
figure = "core_area_um2"
min    = 20437
max    = 20447

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
# The workload run's activity gives the power
[power]
workload = "test=workload"
