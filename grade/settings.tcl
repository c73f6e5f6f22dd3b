# ==============================================================
# settings.tcl  Layout settings of the 1.2 GHz grade
# ==============================================================

# Read after flow/settings.tcl in the grade's build only; each line
# changes one of release 1.0's settings for the grade.

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
# The grade drops into release 1.0's place: its die and signal pins are
# those of release 1.0's floorplan, which make names in the environment.
if {![info exists ::env(LAYOUT_REFERENCE_DEF)] || $::env(LAYOUT_REFERENCE_DEF) eq ""} {
  error "the grade's settings need LAYOUT_REFERENCE_DEF, release 1.0's floorplan"
}
set floorplan_reference_def $::env(LAYOUT_REFERENCE_DEF)

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
# Nearly every scan link that needed a hold buffer in the first routed
# runs joined registers behind different clock gates (1,726 of 1,747).
# In bands of 20 um the registers of one gate follow each other.
set scan_gate_band_um    20

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# With release 1.0's tree the grade's clk_core registers came out at
# 334.0 to 356.5 ps, over the 350 ps insertion limit, before any root
# buffer (run 14). The larger LVT buffer at the upper levels shortens
# the tree; clock buffers stay LVT or RVT, at the root too.
set cts_buffers          {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set root_delay_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# The grade's sign-off target is +10 ps of hold at FF in both modes.
# The routed repair's margin is counted from the port reference register
# of its own session; the final reading, with the reference chosen again,
# put mesh input paths 2.3 ps lower, and sign-off's extraction reads up
# to 2 ps below the router's, so the repair keeps 16 ps in hand.
set eco_hold_margin_ps   16
