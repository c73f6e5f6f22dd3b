# ==============================================================
# eco_paths.tcl  Worst paths through an ECO's cells, one corner
# ==============================================================

# Reads a routed netlist with sign-off's parasitics of one corner and the
# functional constraints, and reports the worst setup and hold path
# through the cells that the ECO added, into its new registers, and from
# a named input port. A report section that finds no path fails the run.

set corner $::env(PATHS_CORNER)
foreach liberty $::env(PATHS_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PATHS_OUT) w]
puts $out "# worst paths at $corner, from scripts/eco_paths.tcl"
puts $out "# netlist $::env(PATHS_NETLIST)"
puts $out "# parasitics $::env(PATHS_SPEF)"

proc section {title args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path for '$title'"
  }
  puts $::out "\n## $title"
  puts $::out [format "slack %.2f ps" [get_property [lindex $paths 0] slack]]
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
  set text [sta::redirect_string_end]
  if {![string match *Startpoint* $text]} {
    error "no path report for '$title'"
  }
  puts $::out $text
}

# Cells and registers of the patch, as the ECO script named them
set cells {}
set registers {}
if {$::env(PATHS_ADDED) ne ""} {
  set file [open $::env(PATHS_ADDED)]
  foreach name [split [read $file] \n] {
    if {$name eq ""} {
      continue
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} {
      error "patch cell $name is not in the netlist"
    }
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend registers $cell
    } else {
      lappend cells $cell
    }
  }
  close $file
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs  [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  if {$::env(PATHS_CHECK) eq "max"} {
    section "setup through the patch's gates" -path_delay max -through $outputs
    section "setup into the patch's registers" -path_delay max -to $inputs
  } else {
    section "hold through the patch's gates" -path_delay min -through $outputs
    section "hold into the patch's registers" -path_delay min -to $inputs
  }
}

foreach port $::env(PATHS_FROM) {
  section "$::env(PATHS_CHECK) from $port" -path_delay $::env(PATHS_CHECK) -from [get_ports $port]
}
close $out
