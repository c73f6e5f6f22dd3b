# ==============================================================
# eco1.tcl  Release 1.1: functional ECO on the routed 1.0 database
# ==============================================================

# The start is release 1.0's routed database before fill. The patch of
# scripts/eco_patch.py adds the change's cells and rewires its endpoints;
# no cell of 1.0 moves. New cells take free sites near their logic, new
# registers join the scan chains, touched nets are routed again, and
# setup and hold are repaired in both modes with every 1.0 cell held.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $::env(LAYOUT_REPORTS)
set work_dir   $::env(ECO_WORK)
file mkdir $report_dir $work_dir

# Hold aim of the repair, in ps: sign-off read hold about 2 ps below
# this extraction in release 1.0, and the ECO's target there is 10 ps.
set eco1_hold_margin_ps 14
# Setup aim of the repair, in ps: only the new cells can change, and the
# change's lookup cone lies on 1.0's busiest stage.
set eco1_setup_margin_ps 15

proc is_fill {inst} {
  foreach pattern $::fill_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------
# Start record
# --------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    error "the start database holds fill ([$inst getName]); the ECO starts before fill"
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: start has [dict size $start_cells] cells"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------
# As in the 1.0 ECO stage: shift joins with both clocks in phase, and
# the hclk captures keep the extra shift margin.
set_mode func
read_constraints
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LAYOUT_LIBS)
define_scene shift_fast -mode shift -liberty $::env(LAYOUT_LIBS_FAST)
set_mode shift
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {8 + $shift_hold_margin_ps}] [get_clocks hclk]
set_clock_uncertainty -hold [expr {8 + $shift_hold_margin_ps}] -from [get_clocks hclk] -to [get_clocks clk_core]
set_mode func

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------
write_verilog $work_dir/start.v
exec {*}$::env(ECO_PATCH) --layout $work_dir/start.v --patch $work_dir/patch.tcl \
  --report $work_dir/change.tsv >@ stdout 2>@ stderr

set new_cells     {}
set new_registers {}
set touched_nets  [dict create]
set old_nets      [dict create]

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master kind} {
  set view [[ord::get_db] findMaster $master]
  if {$view eq "NULL"} {
    error "patch cell $name: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "patch cell $name exists already"
  }
  odb::dbInst_create $::block $view $name
  lappend ::new_cells $name
  if {$kind eq "register"} {
    lappend ::new_registers $name
  }
}

proc eco_connect {net inst pin} {
  set n [$::block findNet $net]
  set i [$::block findInst $inst]
  if {$n eq "NULL" || $i eq "NULL"} {
    error "patch connects $net to $inst/$pin, which the database lacks"
  }
  set iterm [$i findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch connects $inst/$pin, a pin that [[$i getMaster] getName] lacks"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "patch connects $inst/$pin, which is connected already"
  }
  $iterm connect $n
  dict set ::touched_nets $net 1
}

proc eco_disconnect {inst pin} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "patch disconnects $inst/$pin, which is not connected"
  }
  dict set ::old_nets [$net getName] 1
  dict set ::touched_nets [$net getName] 1
  $iterm disconnect
}

global_route -start_incremental
source $work_dir/patch.tcl
puts "eco: patch made [llength $new_cells] cells, [llength $new_registers] of them registers"
set file [open $work_dir/added.txt w]
puts $file [join [lmap name $new_cells {string map {\\ {}} $name}] \n]
close $file

# --------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------
# Gates of the old cones that now drive nothing go, with their nets.
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue [dict keys $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
        set others [expr {$others + [loads_of [$iterm getNet]]}]
      }
    }
    if {$others == 0} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
          dict set touched_nets [[$iterm getNet] getName] 1
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells of 1.0 drive nothing now and are removed"
set file [open $work_dir/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# --------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it shares nets
# with; the cells of 1.0 are locked while the new ones are legalized.
proc placed_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set o [$other getInst]
      if {$o eq $inst || [$o getPlacementStatus] eq "NONE" || [$o getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$o getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

set unplaced $new_cells
for {set round 0} {[llength $unplaced] && $round < 20} {incr round} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    lassign [placed_neighbours $inst] xs ys
    if {![llength $xs]} {
      lappend left $name
      continue
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour, such as [lrange $unplaced 0 4]"
}

proc hold_start_cells {status} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}

hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
# A new register goes into the chain just ahead of the nearest scan
# flop of its clock whose scan input comes from another scan flop of
# that clock, through buffers at most; it takes over that flop's scan
# input and passes its own output on.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc scan_source {iterm} {
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $new_registers} {
    lappend scan_flops $inst
  }
}

set taken {}
set stitched {}
foreach name $new_registers {
  set inst  [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set root  [clock_root $clock]
  if {$root eq ""} {
    error "the clock of $name comes from no port"
  }
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other $scan_flops {
    if {[$other getName] in $taken} {
      continue
    }
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    if {[clock_root [[$other findITerm CLK] getNet]] ne $root} {
      continue
    }
    set source [scan_source [$other findITerm SI]]
    if {$source eq "" || [clock_root [[$source findITerm CLK] getNet]] ne $root} {
      continue
    }
    set best $other
    break
  }
  if {$best eq ""} {
    error "no scan flop of clock $root takes $name into a chain"
  }
  set next_in [$best findITerm SI]
  set chain_net [$next_in getNet]
  $next_in disconnect
  [$inst findITerm SI] connect $chain_net
  $next_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect $scan_enable
  dict set touched_nets [$chain_net getName] 1
  dict set touched_nets [[[$inst findITerm QN] getNet] getName] 1
  dict set touched_nets [$scan_enable getName] 1
  dict set touched_nets [$clock getName] 1
  lappend taken [$best getName]
  lappend stitched "$name -> [$best getName]"
}
puts "eco: [llength $stitched] new registers stitched"
set file [open $work_dir/stitched.txt w]
puts $file [join $stitched \n]
close $file

global_connect
check_supplies

# --------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: wires of $rerouted touched nets taken up"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/eco1_route_violations.rpt \
  -verbose              1

# --------------------------------------------------------------
# Timing repair with 1.0 held
# --------------------------------------------------------------
# Cells of 1.0 neither move nor change size; repair adds buffers in free
# sites only. The repair itself is the router's, in the hook that
# ECO_REPAIR_HOOK names.
set held {}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
hold_start_cells LOCKED

set before [llength [$block getInsts]]
source $::env(ECO_REPAIR_HOOK)
routed_repair $eco1_setup_margin_ps $eco1_hold_margin_ps \
  [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  [list -slew_margin $repair_slew_margin] \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0]
puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
hold_start_cells PLACED
foreach inst $held {
  $inst setDoNotTouch 0
}

# --------------------------------------------------------------
# Start cells unchanged
# --------------------------------------------------------------
set moved {}
set resized {}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
puts "eco: [llength $moved] cells of 1.0 moved, [llength $resized] resized"
if {[llength $moved] || [llength $resized]} {
  error "cells of 1.0 changed place or size, such as [lrange [concat $moved $resized] 0 4]"
}

set violations [count_violations $report_dir/eco1_check.rpt]
puts "routing: $violations violations"
if {$violations > 0} {
  error "$violations routing violations after the ECO"
}
check_placement -verbose
write_db  $::env(LAYOUT_OUT)_prefill.odb
write_def $::env(LAYOUT_OUT)_prefill.def

# --------------------------------------------------------------
# Fill and output
# --------------------------------------------------------------
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_port_buffers

set violations [count_violations $report_dir/eco1_finish_violations.rpt]
puts "routing: $violations violations after fill"
if {$violations > 0} {
  error "$violations routing violations after fill"
}

save_stage
write_verilog -remove_cells $fill_cells $::env(LAYOUT_OUT).v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_OUT).spef
read_spef $::env(LAYOUT_OUT).spef
read_constraints
set_propagated_clock [all_clocks]
report_clocks
source [file join [file dirname [info script]] timing_report.tcl]
check_constrained
