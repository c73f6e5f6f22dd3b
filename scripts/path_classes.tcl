# ==============================================================
# path_classes.tcl  Failing setup endpoints by class
# ==============================================================

# Sorts every clk_core and hclk endpoint with negative setup slack in
# the functional mode at the slow corner into one class, by the first
# rule that its worst path meets:
#   mesh      the path starts or ends at a mesh_ port
#   link      the path starts or ends at an rc_ port
#   gather    W2 loop: ends in the gather slots, the order table or the
#             free list of the line buffers, which W2 takes from, and
#             starts in the slots, the order table or the AXI ingress,
#             which holds the beat in W2
#   line      the line read: starts at a line-buffer register file and
#             ends in the packetizer. Its endpoints may have a worse path
#             from elsewhere, so the line read is also timed on its own,
#             through the read data pins of the line-buffer register files,
#             and printed as the row line-read.
#   response  ends in the response unit
#   bridge    starts or ends in the AHB slave, register bridge or CSR
#   other     anything else
# Environment: the layout stage (LAYOUT_IN, read by flow/setup.tcl),
# CLASSES_PARASITICS (placement, global_route or a SPEF file),
# CLASSES_OUT (a TSV of the endpoints; the summary and the worst path of
# each class go beside it, as .txt and .rpt), and CLASSES_SLACK_MAX in ps
# (0 when unset: failing endpoints only; higher to see the worst of each
# class on a layout that meets timing).

# A routed stage is timed with its clock tree, a placed one with ideal
# clocks as its own stage timed it
set parasitics $::env(CLASSES_PARASITICS)
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow setup.tcl]
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

switch -- $parasitics {
  placement    { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default      { read_spef $parasitics }
}

set classes {mesh link gather line response bridge other}

proc path_class {start end start_is_macro} {
  foreach name [list $start $end] {
    if {[string match mesh_* $name]} { return mesh }
  }
  foreach name [list $start $end] {
    if {[string match rc_* $name]} { return link }
  }
  set end_gather [expr {[string match u_gather.* $end] || [string match u_order_table.* $end] ||
                        [string match u_line_buffer.buffer_free* $end]}]
  if {$end_gather && ([string match u_gather.* $start] || [string match u_order_table.* $start] ||
                      [string match u_axi_ingress.* $start])} {
    return gather
  }
  if {$start_is_macro && [string match u_line_buffer.* $start] && [string match u_packetizer.* $end]} {
    return line
  }
  if {[string match u_response.* $end]} { return response }
  foreach name [list $start $end] {
    foreach unit {u_ahb_slave. u_reg_bridge. u_csr.} {
      if {[string match $unit* $name]} { return bridge }
    }
  }
  return other
}

set slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] ? $::env(CLASSES_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(CLASSES_OUT) w]
puts $out "class\tslack_ps\tendpoint\tstartpoint"
foreach class $classes {
  set count($class) 0
  set total($class) 0.0
}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_is_macro 0
  if {![get_property $start is_port]} {
    set start_is_macro [get_property [get_property $start instance] is_macro]
  }
  set class [path_class $start_name $end_name $start_is_macro]
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start_name $end_name]
  }
  puts $out [format "%s\t%.2f\t%s\t%s" $class $slack $end_name $start_name]
}
close $out

set base [file rootname $::env(CLASSES_OUT)]
set summary [open $base.txt w]
puts $summary "endpoints with setup slack under $slack_max ps"
puts $summary [format "%-9s %9s %12s %14s  %s" class endpoints "worst ps" "total ps" "worst path"]
set all 0
foreach class $classes {
  incr all $count($class)
  if {$count($class)} {
    lassign $worst($class) slack start end
    puts $summary [format "%-9s %9d %12.2f %14.1f  %s -> %s" $class $count($class) $slack $total($class) $start $end]
  } else {
    puts $summary [format "%-9s %9d %12s %14s" $class 0 - -]
  }
}
puts $summary [format "%-9s %9d" all $all]

# The line read on its own, through the read data of the line buffer
set read_pins {}
foreach cell [get_cells *u_macro] {
  if {[string match u_line_buffer.* [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend read_pins $pin
    }
  }
}
if {![llength $read_pins]} {
  error "no read data pins of line-buffer register files found"
}
set reads [find_timing_paths -path_delay max -through $read_pins -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
if {[llength $reads]} {
  set worst_read [lindex [lsort -real -index 0 [lmap path_end $reads {
    list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
  }]] 0]
  lassign $worst_read slack start end
  puts $summary [format "%-9s %9d %12.2f %14s  %s -> %s" line-read [llength $reads] $slack - $start $end]
  set worst(line-read) $worst_read
  set count(line-read) [llength $reads]
  lappend classes line-read
} else {
  puts $summary [format "%-9s %9d %12s %14s" line-read 0 - -]
}
close $summary

set report [open $base.rpt w]
close $report
foreach class $classes {
  if {!$count($class)} { continue }
  lassign $worst($class) slack start end
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -format full_clock_expanded
  }
  set report [open $base.rpt a]
  puts $report "## class $class, worst of $count($class) endpoints with setup slack under $slack_max ps"
  puts $report $text
  close $report
}

set summary [open $base.txt]
puts [read $summary]
close $summary
