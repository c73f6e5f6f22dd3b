# ==============================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock root port of a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {CLK A}} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no clock port found for [$inst getName]"
}

# Removes a net that drives nothing, with its driver and what feeds only that
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# --------------------------------------------------------------
# Scan flops by place and clock
# --------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y [clock_root $inst]]
  }
}
set flop_count [llength $flops]

# Clock gate of a flop, or none where the clock reaches it ungated
proc clock_gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# With scan_gate_band_um above 0, a run is cut into bands of that height,
# and in each band the flops behind one clock gate follow each other, so
# that fewer chain links join registers of different gated branches, whose
# clocks arrive apart. Gated groups come first, ungated flops last, each
# in the run's direction. At 0 the run keeps its order by height alone.
proc gate_bands {run decreasing} {
  if {$::scan_gate_band_um <= 0} {
    return $run
  }
  set band [expr {round($::scan_gate_band_um * [$::block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $run {
    set y    [lindex $flop 2]
    set gate [clock_gate_of [lindex $flop 0]]
    set slot [expr {$y / $band}]
    if {$decreasing} {
      set slot [expr {-$slot}]
      set y    [expr {-$y}]
    }
    lappend keyed [list $slot [expr {$gate eq "" ? "~" : $gate}] $y $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}
set domains {}
foreach flop $flops {
  dict incr domains [lindex $flop 3]
}
puts "scan stitch: $flop_count flops, by clock: $domains"

# A synchronizer's first stage may feed only its second stage, so it ends
# neither a chain nor the run of hclk flops before a lockup latch. Such a
# tail trades places with the nearest flop before it that is no first stage.
proc tail_not_first_stage {order} {
  set tail [lindex $order end]
  if {$tail eq "" || ![matches_any [[lindex $tail 0] getName] $::scan_no_chain_end]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    if {![matches_any [[lindex $candidate 0] getName] $::scan_no_chain_end]} {
      return [lreplace [lreplace $order end end $candidate] $index $index $tail]
    }
  }
  error "scan stitch: every flop of a run is a synchronizer's first stage"
}

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
# Sixteen strips of equal flop count, west to east. Each chain runs down
# the west half of its strip and back up the east half, so it starts and
# ends near its own pins on the north edge. Flops of hclk go first, so a
# chain crosses clocks at most once, from hclk to clk_core.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $scan_chain_count}]
  set last  [expr {(($chain + 1) * $flop_count) / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set down  [gate_bands [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] 1]
  set up    [gate_bands [lsort -integer -increasing -index 2 [lrange $strip $half end]] 0]
  set fabric {}
  set core   {}
  foreach flop [concat $down $up] {
    if {[lindex $flop 3] eq "clk_core"} {
      lappend core $flop
    } else {
      lappend fabric $flop
    }
  }
  lappend chains [concat [tail_not_first_stage $fabric] [tail_not_first_stage $core]]
}

# Chains go to the scan ports in the west-to-east order of their scan_in pins
proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend ports [list $chain [pin_x "$scan_in_port\[$chain\]"]]
}
set ports [lsort -integer -index 1 $ports]

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set lengths {}
foreach order $chains port $ports {
  set index     [lindex $port 0]
  set in_term   [$block findBTerm "$scan_in_port\[$index\]"]
  set out_term  [$block findBTerm "$scan_out_port\[$index\]"]
  set net       [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }
  set previous_clock ""
  set previous_inst  NULL
  foreach flop $order {
    lassign $flop inst x y clock
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      [$lockup findITerm D]   connect $net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation [expr {$x - [$lockup_master getWidth]}] [[$inst getBBox] yMin]
      $lockup setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $net
    set net            [output_net $inst QN]
    set previous_clock $clock
    set previous_inst  $inst
  }

  # The scan output was tied low in the netlist: drop the tie and its
  # port buffer, and drive the port from the chain's last flop.
  set tied [$out_term getNet]
  $out_term disconnect
  remove_dead $tied
  $out_term connect $net
  lappend lengths [llength $order]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chain lengths $lengths, longest $longest, shortest $shortest"
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "scan chains out of balance: longest $longest, shortest $shortest"
}
check_constrained
check_supplies

save_stage
