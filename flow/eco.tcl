# ==============================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block      [ord::get_db_block]
set report_dir $::env(LAYOUT_REPORTS)
file mkdir $report_dir

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------
# The stages before time the func mode alone. Shift mode joins here, with
# both clocks in phase, so that hold on the scan paths is repaired too.
set_mode func
read_constraints
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LAYOUT_LIBS)
define_scene shift_fast -mode shift -liberty $::env(LAYOUT_LIBS_FAST)
set_mode shift
set_propagated_clock [all_clocks]

# Sign-off counts the scan inputs from a clk_core register of its own
# choice, which came out up to 6 ps earlier than the one chosen here, so
# hold into the hclk registers keeps more in hand in this mode, on top
# of the 8 ps of the constraints. The capture paths of the register
# bridge from hclk into clk_core, which only this mode holds, get the
# same margin.
set_clock_uncertainty -hold [expr {8 + $shift_hold_margin_ps}] [get_clocks hclk]
set_clock_uncertainty -hold [expr {8 + $shift_hold_margin_ps}] -from [get_clocks hclk] -to [get_clocks clk_core]
set_mode func

# --------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------
# Hold buffers go only where an end misses, since the routed clock
# arrivals are the final ones.
set before [llength [$block getInsts]]
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing \
  -rounds       3 \
  -setup_margin $eco_setup_margin_ps \
  -hold_margin  $eco_hold_margin_ps \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args  [list -slew_margin $repair_slew_margin] \
  -hold_args    {-hold_missed_only} \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0]
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

set violations [count_violations $report_dir/9_eco_check.rpt]
puts "routing: $violations violations"
if {$violations > 0} {
  error "$violations routing violations after the repair"
}
check_placement -verbose
check_supplies
save_stage

# --------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_OUT).spef
read_spef $::env(LAYOUT_OUT).spef
read_constraints
set_propagated_clock [all_clocks]
report_clocks
source [file join [file dirname [info script]] timing_report.tcl]
check_constrained
