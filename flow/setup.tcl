# ==============================================================
# setup.tcl  Libraries, design load and parasitics per stage
# ==============================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
source $flow_dir/settings.tcl
# A speed grade changes some of these in a settings file of its own,
# read after release 1.0's.
if {[info exists ::env(LAYOUT_GRADE_SETTINGS)] && $::env(LAYOUT_GRADE_SETTINGS) ne ""} {
  source $::env(LAYOUT_GRADE_SETTINGS)
}

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------
# From the clock tree on, setup and hold are repaired at both corners
if {[info exists ::env(LAYOUT_LIBS_FAST)]} {
  define_corners slow fast
  foreach liberty $::env(LAYOUT_LIBS) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(LAYOUT_LIBS_FAST) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $::env(LAYOUT_LIBS) {
    read_liberty $liberty
  }
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
if {[info exists ::env(LAYOUT_IN)]} {
  read_db $::env(LAYOUT_IN).odb
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_lef $lef_dir/fakeregfile_32x46.lef
  read_verilog $::env(NETLIST)
  link_design sundew_omb
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# A constraint that matches nothing stops the flow. The clock tree stage
# reads the file again once the tree stands.
proc read_constraints {} {
  with_output_to_variable sdc_messages {
    read_sdc $::env(SDC_FUNC)
  }
  puts -nonewline $sdc_messages
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing).*$} $sdc_messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_constraints

# --------------------------------------------------------------
# Parasitics and layers
# --------------------------------------------------------------
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops grid
# analysis. The values are the extraction rules', in kilohms per micron of
# minimum-width wire, as for the layers below.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $flow_cells

# Tracks exist only from the floorplan on
if {[info exists ::env(LAYOUT_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# --------------------------------------------------------------
# Stage checks and output
# --------------------------------------------------------------
# An input port that drives nothing has no path to constrain; the timer
# lists it once its delay has a reference pin.
proc check_constrained {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints
  }
  if {![regexp {There (?:are|is) \d+ unconstrained endpoints?\.?\n((?: +\S+\n?)*)} $messages -> names]} {
    return
  }
  set open {}
  foreach name $names {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
        ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      puts "unloaded input $name is not timed"
      continue
    }
    lappend open $name
  }
  if {[llength $open]} {
    puts [join [lrange [split $messages \n] 0 20] \n]
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

# Cells added since the grid take their supplies from the rules stored with it
proc check_supplies {} {
  global_connect
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins unconnected, such as [lrange $floating 0 4]"
  }
}

# Every port that switches meets one buffer and nothing else
proc check_port_buffers {} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in $::unbuffered_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cells [$net getITerms]
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]])} {
      lappend bare [$port getName]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] ports meet more than one buffer, such as [lrange $bare 0 4]"
  }
}

# Markers of the router's own check, run afresh on the wires
proc count_violations {report} {
  detailed_route -check_only -output_drc $report
  set file    [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

proc save_stage {} {
  write_db  $::env(LAYOUT_OUT).odb
  write_def $::env(LAYOUT_OUT).def
}
