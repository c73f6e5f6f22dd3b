# ==============================================================
# settings.tcl  Layout settings of the 1.2 GHz grade
# ==============================================================

# Read after flow/settings.tcl in the grade's build only; each line
# changes one of release 1.0's settings for the grade.

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# With release 1.0's LVT tree the grade's clk_core registers came out at
# 334.0 to 356.5 ps, over the 350 ps insertion limit, before any root
# buffer (trial, clock tree stage). SLVT buffers give a tree of 262.5 to
# 286.8 ps, which the root buffers then lift into the window.
set cts_buffers          {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer      BUFx24_ASAP7_75t_SL

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# The grade's sign-off target is +10 ps of hold at FF in both modes.
# Sign-off's extraction reads hold up to 2 ps below the routed repair's,
# so the routed repair keeps 14 ps in hand.
set eco_hold_margin_ps   14
