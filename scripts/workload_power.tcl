# ==============================================================
# workload_power.tcl  Instance power of a layout from a VCD
# ==============================================================

package require json

# --------------------------------------------------------------
# Layout at the slow corner
# --------------------------------------------------------------
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
puts $parasitics
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]} {
  error "no count of unannotated drivers in the parasitic report"
}

# --------------------------------------------------------------
# Activity
# --------------------------------------------------------------
# The timer's own count: every pin of the leaf instances and every
# port, supply pins left out, against those that the VCD annotated.
proc annotation {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp -line {^unannotated +(\d+)$} $text -> unannotated]} {
    error "no count of unannotated pins in the activity report"
  }
  set annotated 0
  regexp -line {^vcd +(\d+)$} $text -> annotated
  return [list $annotated [expr {$annotated + $unannotated}]]
}

proc enough {counts} {
  lassign $counts annotated pins
  expr {$pins > 0 && $annotated >= $::env(POWER_MIN_ANNOTATED) * $pins}
}

# Bad case: read at the bench's scope, the VCD names the ports alone
read_vcd -scope $::env(POWER_BAD_SCOPE) $::env(POWER_VCD)
set counts [annotation]
if {[enough $counts]} {
  error "the VCD read at scope $::env(POWER_BAD_SCOPE) annotates [lindex $counts 0] of [lindex $counts 1] pins, so the check passed its bad case"
}
puts "activity check fails its bad case: scope $::env(POWER_BAD_SCOPE) annotates [lindex $counts 0] of [lindex $counts 1] pins"

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
lassign [annotation] vcd_pins pins
set annotated_fraction [expr {double($vcd_pins) / $pins}]
if {![enough [list $vcd_pins $pins]]} {
  error [format "the VCD annotates %d of %d pins (%.2f %%), fewer than %.0f %%" $vcd_pins $pins \
    [expr {$annotated_fraction * 100}] [expr {$::env(POWER_MIN_ANNOTATED) * 100}]]
}

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------
report_power

# The activity that the power was taken with, on every connected signal
# pin of the cells: from the VCD, or a clock's own where the tree is not
# gated. The timer does not carry the VCD's activity through the
# register files' clock-to-output arcs, so their read-data outputs and
# the inputs on those nets count as missed here.
set used   0
set signal 0
set missed {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] ni {input output} || ![llength [get_nets -quiet -of_objects $pin]]} {
    continue
  }
  incr signal
  if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
    incr used
  } elseif {[llength $missed] < 10} {
    lappend missed [get_full_name $pin]
  }
}
puts "activity used on $used of $signal connected signal pins, missed on [join $missed {, }]"
if {![enough [list $used $signal]]} {
  error [format "the power was taken with activity on %d of %d connected signal pins (%.2f %%)" $used $signal \
    [expr {100.0 * $used / $signal}]]
}

# Groups and instance rows
sta::redirect_string_begin
report_power -format json -digits 6
set groups [json::json2dict [sta::redirect_string_end]]

set table   [open $::env(POWER_TABLE).part w]
set rows    0
set summed  {0.0 0.0 0.0 0.0}
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set powers [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$powers] \t]
  set summed [lmap sum $summed power $powers { expr {$sum + $power} }]
  incr rows
}
close $table

# The rows must add up to the design's total
set total_w [dict get $groups Total total]
if {abs([lindex $summed 3] - $total_w) > 1e-3 * $total_w} {
  error "the instance rows add up to [lindex $summed 3] W, the design to $total_w W"
}

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
proc milliwatts {group kind} {
  format %.3f [expr {[dict get $::groups $group $kind] * 1e3}]
}

# Register files: the limits' estimates, kept out of the table
if {![llength $::env(POWER_MACRO_MW)]} {
  error "no register file estimates"
}
set macro_mw 0.0
foreach {master milliwatts} $::env(POWER_MACRO_MW) {
  set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
  if {!$count} {
    error "the layout has no instance of $master"
  }
  set macro_mw [expr {$macro_mw + $count * $milliwatts}]
}

set summary [open $::env(POWER_SUMMARY) w]
puts $summary "window         $::env(POWER_WINDOW)"
puts $summary "activity       $::env(POWER_VCD), scope $::env(POWER_SCOPE)"
puts $summary "parasitics     $::env(POWER_SPEF), $unannotated_drivers drivers unannotated"
puts $summary [format "annotated      %d of %d pins (%.2f %%)" $vcd_pins $pins [expr {$annotated_fraction * 100}]]
puts $summary [format "activity used  %d of %d connected signal pins (%.2f %%)" $used $signal [expr {100.0 * $used / $signal}]]
puts $summary "instances      $rows"
puts $summary [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Total} {
  puts $summary [format "%-14s %10s %10s %10s %10s" $group [milliwatts $group internal] [milliwatts $group switching] \
    [milliwatts $group leakage] [milliwatts $group total]]
}
puts $summary [format "register file estimates %.3f mW, total with them %.3f mW" $macro_mw \
  [expr {$total_w * 1e3 + $macro_mw}]]
close $summary
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)
