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
# Outline fixed at RTL freeze
# ------------------------------------------------------------
# The die's area is a goal of the specification's limits. The core is
# 175.662 x 116.370 um inside the 177.822 x 118.530 um die.
[[goal]]
figure = "core_area_um2"
min    = 20437
max    = 20447
