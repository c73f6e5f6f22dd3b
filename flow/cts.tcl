# ==============================================================
# cts.tcl  Clock trees, register file clocks, repair at two corners
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_report.tcl]

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------
# Every port that switches meets a buffer and nothing else, so that its
# load and drive stay the same whatever repair does behind it. Clock
# ports get their trees, and ports held by case analysis stay as they are.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# An input that already had a repeater keeps it beside other loads; such
# a port gets a buffer of its own in front of all of them. An input that
# the logic never reads (ahb_htrans[0]) gets none. Repair would take out
# port buffers that gain it nothing, so they are kept.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $unbuffered_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[$port getIoType] eq "INPUT" && [llength $loads]} {
    if {[llength $loads] > 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name input_[$port getName] -net_name input_[$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
detailed_placement

# --------------------------------------------------------------
# Register files off the tree
# --------------------------------------------------------------
# The tree builder would balance the register files on a tree of their
# own, well ahead of the registers. Their clock pins are taken off here
# and hung on the register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
    lappend macros $inst
  }
}
puts "clock tree: [llength $macros] register files taken off clk_core"

# --------------------------------------------------------------
# Trees
# --------------------------------------------------------------
# The platform prices clock wires at the signal layers' mean; the tree
# runs on M5 and above, with under half the resistance.
set_wire_rc -clock -layer $cts_wire_layer

proc build_trees {} {
  clock_tree_synthesis \
    -buf_list  $::cts_buffers \
    -root_buf  $::cts_root_buffer \
    -max_skew  $::cts_max_skew_ps \
    -max_slew  $::cts_max_slew_ps
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
build_trees

# Synthesis gives every clock gate the smallest size, which cannot drive
# the leaf buffers of a large branch with a sharp edge. Gates are sized up
# until the pins they drive meet the tree's slew, the trees are built
# again around the new sizes, and the gates are checked once more.
proc size_clock_gates {} {
  set resized 0
  for {set pass 0} {$pass < [llength $::clock_gate_sizes]} {incr pass} {
    set slow_gates 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(ICGx[0-9a-zA-Z]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavor]} {
        continue
      }
      set slew [worst_load_slew [[$inst findITerm GCLK] getNet]]
      set next [lindex $::clock_gate_sizes [expr {[lsearch $::clock_gate_sizes $size] + 1}]]
      if {$slew > $::cts_max_slew_ps && $next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster ${next}_$flavor]
        incr slow_gates
      }
    }
    if {$slow_gates == 0} {
      break
    }
    incr resized $slow_gates
    estimate_parasitics -placement
  }
  puts "clock tree: $resized clock gate resizes"
}
size_clock_gates
build_trees
size_clock_gates

# --------------------------------------------------------------
# Register file clocks
# --------------------------------------------------------------
# The register files take their inputs 50 ps after the edge (55 ps with
# the derate), and a nearby W3 register changes them about 30 ps after
# its own at the fast corner. Each macro is clocked macro_clock_lead_ps
# ahead of the registers that feed it at that corner, so its inputs need
# no hold buffers; at the slow corner the lead grows with the delays.
# Routed, the lead came out 10 to 15 ps shorter than the placement
# estimate, so the target starts that much earlier. A buffer beside the
# macro is fed from a second buffer at a tap of the ungated tree that is
# early enough, and more buffers follow until the target is reached. The
# register files are hung before the root buffers are chosen, since a tap
# makes every register below it later.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend tree_nets [list $net [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
    }
  }
}
puts "clock tree: [llength $tree_nets] ungated nets of clk_core to hang register files on"

set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_index  0
foreach inst $macros {
  set feeders [feeding_registers $inst]
  set target  [expr {[mean_arrival $feeders fast] - $macro_clock_lead_ps - $macro_route_loss_ps}]
  set pin     [get_pins "[$inst getName]/wclk"]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y

  # Own buffer beside the clock pins, in the row outside the halo
  set box     [$inst getBBox]
  set halo    [expr {round($macro_halo_um * $dbu)}]
  set outside [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo - [$macro_master getWidth]}]
  set name    clk_macro_$macro_index
  set buffer  [odb::dbInst_create $block $macro_master ${name}_buffer]
  set clock   [odb::dbNet_create $block $name]
  $clock setSigType CLOCK
  [$buffer findITerm Y] connect $clock
  [$inst findITerm rclk] connect $clock
  [$inst findITerm wclk] connect $clock
  $buffer setLocation $outside $pin_y
  $buffer setPlacementStatus PLACED

  # A second buffer sits at the tap and drives the way to the first, so
  # that the tree net takes one input and no long wire, which would make
  # every register below the tap later.
  set feeder [odb::dbInst_create $block $macro_master ${name}_tap]
  set feed   [odb::dbNet_create $block ${name}_feed]
  $feed setSigType CLOCK
  [$feeder findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  $feeder setPlacementStatus PLACED
  set input [$feeder findITerm A]

  # Taps early enough for one buffer, ranked by how near they come to the
  # target, with distance counted as delay. Of the first few tried, the
  # one that comes nearest the target with a sharp edge wins, or the
  # nearest if none is sharp; buffers added below make up one too early.
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net driver x y
    set time [arrival_at $driver fast]
    if {$time eq "" || $time > $target - 2 * $macro_buffer_ps} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {$target - 2 * $macro_buffer_ps - $time + $distance * $macro_tap_ps_per_um}] $net $x $y]
  }
  if {![llength $ranked]} {
    error "clock tree: no ungated clk_core net is early enough for [$inst getName]"
  }
  set sharp {}
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 15] {
    lassign $candidate rank tap x y
    $feeder setLocation $x $y
    $input connect $tap
    estimate_parasitics -placement
    set miss [expr {abs([arrival_at $pin fast] - $target)}]
    set slew [expr {max([worst_load_slew $tap], [worst_load_slew $feed], [worst_load_slew $clock])}]
    $input disconnect
    lappend tried [list $miss $tap $x $y]
    if {$slew <= $clock_slew_limit_ps} {
      lappend sharp [list $miss $tap $x $y]
    }
  }
  lassign [lindex [lsort -real -index 0 [expr {[llength $sharp] ? $sharp : $tried}]] 0] miss tap x y
  $feeder setLocation $x $y
  $input connect $tap
  estimate_parasitics -placement
  set arrival [arrival_at $pin fast]
  set stages 1
  set added  {}
  while {$arrival < $target - $macro_tolerance_ps && $stages < 8} {
    lappend added [insert_buffer -net $name -buffer_cell $macro_clock_buffer \
      -buffer_name ${name}_delay_$stages -net_name ${name}_delay_$stages]
    incr stages
    estimate_parasitics -placement
    set arrival [arrival_at $pin fast]
  }
  set_dont_touch [get_cells ${name}_buffer]
  set_dont_touch [get_cells ${name}_tap]
  foreach extra $added {
    set_dont_touch $extra
  }
  puts [format "clock tree: %-44s %d buffers from %-26s %6.1f ps at fast, target %6.1f ps" \
    [$inst getName] [expr {$stages + 1}] [$tap getName] $arrival $target]
  incr macro_index
}
estimate_parasitics -placement

# --------------------------------------------------------------
# Insertion delay
# --------------------------------------------------------------
# The mesh and link partners build their trees to 350 ps, and the port
# registers must be clocked between 300 and 350 ps at the slow corner so
# that neither side's hold rests on a tree it cannot see, while no
# register may be later than 350 ps. The tree comes out shorter, so
# buffers at its root lift every sink alike. Their sizes are chosen to
# leave the same room at both ends: between the earliest port register
# and the window's floor, and between the latest register and its top.
set registers [register_clock_pins clk_core]
set ports     [port_register_pins]
lassign $core_window_ps window_floor window_top

proc window_room {} {
  set port_min [tcl::mathfunc::min {*}[arrivals $::ports slow]]
  set latest   [tcl::mathfunc::max {*}[arrivals $::registers slow]]
  return [expr {min($port_min - $::window_floor, $::window_top - $latest)}]
}

set root_net [[$block findBTerm clk_core] getNet]
set room     [window_room]
set root_buffers {}
puts [format "clock tree: %.1f ps of room in the window without root buffers" $room]
for {set added 0} {$added < 12} {incr added} {
  set buffer [insert_buffer -net [$root_net getName] -buffer_cell [lindex $root_delay_buffers 0] \
    -buffer_name clk_core_delay_$added -net_name clk_core_delay_$added]
  set inst [$block findInst [get_full_name $buffer]]
  set best {}
  foreach size $root_delay_buffers {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set size_room [window_room]
    if {![llength $best] || $size_room > [lindex $best 0]} {
      set best [list $size_room $size]
    }
  }

  # A buffer that gains no room is taken out again
  if {[lindex $best 0] <= $room} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads  {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  lappend root_buffers $buffer
  estimate_parasitics -placement
  set room     [lindex $best 0]
  set root_net [[$inst findITerm Y] getNet]
  puts [format "clock tree: root buffer %d is %s, %.1f ps of room in the window" [expr {$added + 1}] [lindex $best 1] $room]
}
foreach buffer $root_buffers {
  set_dont_touch $buffer
}
if {$room < 0} {
  error "clock tree: the port registers or the latest register lie outside $core_window_ps ps"
}
set insertion [mean_arrival $registers slow]
puts "clock tree: clk_core registers at slow [spread [arrivals $registers slow]]"
puts "clock tree: mesh and link registers at slow [spread [arrivals $ports slow]]"

# In shift mode hclk and clk_core run in phase, and the register bridge
# passes data between them. hclk is lifted to just under clk_core, so
# that these paths hold in both directions.
set fabric    [register_clock_pins hclk]
set target    [expr {$insertion - $hclk_lag_ps}]
set hclk_mean [mean_arrival $fabric slow hclk]
set hclk_net  [[$block findBTerm hclk] getNet]
set added     0
while {$hclk_mean + $root_step_ps / 2.0 < $target} {
  set buffer [insert_buffer -net [$hclk_net getName] -buffer_cell $hclk_delay_buffer \
    -buffer_name hclk_delay_$added -net_name hclk_delay_$added]
  set_dont_touch $buffer
  incr added
  estimate_parasitics -placement
  set hclk_mean [mean_arrival $fabric slow hclk]
  if {$added >= 24} {
    error "clock tree: 24 buffers leave hclk at $hclk_mean ps"
  }
}
puts [format "clock tree: %d hclk delay buffers, hclk mean insertion %.1f ps" $added $hclk_mean]

# --------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------
# Port delays count from the mean arrival at the registers, which the
# constraints find once the tree is marked built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------
estimate_parasitics -placement

# scan_en is a case-analysis constant in func, which repair would skip;
# the larger clock gates load it more. Sign-off's extraction read up to
# 10% more slew on that tree than the flow's, hence the margin.
repair_design -case_ports -slew_margin $repair_slew_margin
repair_timing -setup -skip_remap -setup_margin $setup_margin_ps
set before [llength [$block getInsts]]

# With scan_hold_delay_cell set, scan inputs that miss hold get delay
# cells of that kind first, a round at a time, since no functional path
# runs through them; the repair below then serves the other ends.
if {$scan_hold_delay_cell ne ""} {
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set missing {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [get_pins "[$inst getName]/SI"]
        if {[get_property $pin slack_min] < $hold_margin_ps} {
          lappend missing $pin
        }
      }
    }
    if {![llength $missing]} {
      break
    }
    foreach pin $missing {
      insert_buffer -load_pins [list $pin] -buffer_cell $scan_hold_delay_cell \
        -buffer_name scan_hold_$padded -net_name scan_hold_$padded
      incr padded
    }
    estimate_parasitics -placement
  }
  puts "repair: $padded delay cells on scan inputs"
}
repair_timing -hold -hold_margin $hold_margin_ps
puts "repair: [expr {[llength [$block getInsts]] - $before}] hold buffers"
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
estimate_parasitics -placement
report_clocks
source [file join [file dirname [info script]] timing_report.tcl]
check_constrained
check_supplies
check_port_buffers

save_stage
