# ==============================================================
# grt.tcl  Global route, repair on the routes, antennas
# ==============================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block      [ord::get_db_block]
set report_dir $::env(LAYOUT_REPORTS)
file mkdir $report_dir
set_propagated_clock [all_clocks]
# Cells have no pins above M4, so the upper layers keep fewer tracks in
# reserve
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------
# Routes and repair
# --------------------------------------------------------------
# The router writes the report only where edges are over capacity, so it
# starts empty
set congestion $report_dir/8_grt_congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

# The reference register of the port delays is chosen again on the
# routed estimate, nearest the mean arrival as the routes give it
read_constraints
set_propagated_clock [all_clocks]

# The tree builder moves clock gates beside their registers, up to 60 um
# from where placement buffered their test enable. The timer gives nets
# behind a case-analysis constant no slew, so scan_en is freed while slew
# is repaired again on the routes.
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -case_ports -slew_margin $repair_slew_margin
detailed_placement
global_route -end_incremental
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "repair: [expr {[llength [$block getInsts]] - $before}] cells added for slew on the routes"

# Setup is repaired on the routes only where it misses, and the design
# is routed again. Hold is left to the routed design: the route estimate
# puts clock wires some 20 ps later and wider apart than extraction
# finds them, and hold buffers added for that skew were seen to be
# needless.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -skip_remap -setup_margin $grt_setup_margin_ps
  detailed_placement
  global_route -end_incremental
  close [open $congestion w]
  global_route -congestion_report_file $congestion -verbose
  estimate_parasitics -global_routing
}
check_placement -verbose

# Any overflow stops the stage, also one that keeps within free tracks,
# unless the run names a higher limit
set report   [open $congestion]
set overflow [regexp -all {violation type:} [read $report]]
close $report
set allowed  [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
puts "routing: $overflow gcell edges over capacity, $allowed allowed"
if {$overflow > $allowed} {
  error "global route ends with $overflow gcell edges over capacity, see $congestion"
}

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no
# diode cell, so the check finds nothing there; it stays so that a
# violation on another kit stops the flow here.
set antennas [check_antennas -report_file $report_dir/8_grt_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
report_clocks
source [file join [file dirname [info script]] timing_report.tcl]
check_constrained
check_supplies

write_guides $::env(LAYOUT_OUT).guide
save_stage
