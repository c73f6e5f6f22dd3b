# ==============================================================
# handoff_sdc.tcl  Standalone hand-off SDC of one mode and corner
# ==============================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef
set corner   $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output   $::env(HANDOFF_SDC_OUT)
source $flow_dir/settings.tcl

# --------------------------------------------------------------
# Routed design at one corner
# --------------------------------------------------------------
# The clock gates' arc condition is left out of this session's Liberty,
# so that with scan_en held at 1 the flops behind the gates keep their
# clock and count in the mean arrivals below.
source [file join [file dirname [info script]] open_gate_liberty.tcl]
define_corners $corner
foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner [open_gate_liberty $liberty $::env(HANDOFF_LIBERTY_DIR)]
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_32x46.lef
read_def $::env(HANDOFF_DEF)
read_spef -corner $corner $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Reference arrivals
# --------------------------------------------------------------
# An input delay with a reference pin starts from the clock's late
# arrival at that pin for max paths and its early arrival for min
# paths; an output delay ends there. The numbers below give the same
# times from the ideal edge.
proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $::corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc reference {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [lindex $words $at+1]
  lassign [rise_arrival $pin $clock] early late
  return [dict create clock $clock pin [get_full_name $pin] early $early late $late \
            mean [mean_clock_arrival $clock]]
}

# --------------------------------------------------------------
# Constraint text
# --------------------------------------------------------------
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The included file's banner is left out, the rest is copied in place
proc expand {path} {
  set lines {}
  set in_banner 1
  foreach line [split [string trimright [read_text $path]] \n] {
    if {$in_banner && [regexp {^#} $line]} {
      continue
    }
    set in_banner 0
    if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$} $line -> name]} {
      lappend lines "# ---- from [file tail $path]: $name ----"
      lappend lines {*}[expand [file join [file dirname $path] $name]]
      lappend lines "# ---- end of $name ----"
      continue
    }
    lappend lines $line
  }
  return $lines
}

proc format_ps {value} {
  format %.2f $value
}

# Loads of scan_en through its buffer tree, by cell, pin and polarity
proc scan_enable_loads {} {
  set loads {}
  set todo [list [list [get_nets scan_en] 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        set out [get_pins -of_objects $cell -filter "direction == output"]
        lappend todo [list [get_nets -of_objects $out] [expr {$inverted ^ [string match INV* $master]}]]
      } else {
        dict incr loads "[regsub {x[0-9p]+_ASAP7_75t_\w+$} $master {}]/[get_property $pin lib_pin_name] inverted $inverted"
      }
    }
  }
  return $loads
}

# The tester's scan_en is held on the scan flops' SE pins rather than on
# the port: a constant on a clock gate's SE makes a timer that reads the
# kit's Liberty drop the gate's rising clock arc, which leaves every flop
# behind a gate unclocked. This holds only while the scan flops and the
# clock gates are all that scan_en drives, and none through an inversion.
set scan_enable_port {set_case_analysis 1 [get_ports scan_en]}
set scan_enable_pins {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
proc scan_enable_text {} {
  set loads [scan_enable_loads]
  set flops 0
  set gates 0
  dict for {load count} $loads {
    switch -- $load {
      "SDFH/SE inverted 0" { incr flops $count }
      "ICG/SE inverted 0" { incr gates $count }
      default { error "scan_en reaches $load ($count pins); only scan flops and clock gates are expected" }
    }
  }
  set pins [llength [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]]
  if {$pins != $flops || $flops == 0} {
    error "scan_en reaches $flops scan flop SE pins, the filter selects $pins"
  }
  return [list \
    "# The tester holds scan_en at 1. It drives the SE pins of" \
    "# $flops scan flops and $gates clock gates, each without inversion, and is" \
    "# held here on the flops' SE pins. On the gates' SE pins a constant 1" \
    "# makes a timer that reads the kit's Liberty drop the gate's rising" \
    "# clock arc (its falling arc carries the condition (ENA) + (!ENA * SE))," \
    "# and the flops behind the gates lose their clock. The gates are open" \
    "# with SE at 1 either way; their SE pins are left as unconstrained" \
    "# endpoints, since scan_en has no input delay." \
    $::scan_enable_pins]
}

# The clk_core period and its shares: the constraints' own code that
# sets them runs here, and each use is replaced by its value, so that the
# hand-off file holds numbers only.
proc resolve_period {line} {
  if {![info exists ::clk_core_period]} {
    return $line
  }
  while {[regexp {\[clk_core_share ([0-9.]+)\]} $line whole share]} {
    set line [string map [list $whole [clk_core_share $share]] $line]
  }
  string map [list {$clk_core_period} $::clk_core_period] $line
}

set commands {}
set pending {}
foreach line [expand $mode_sdc] {
  set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
  if {[info complete $pending]} {
    lappend commands $pending
    set pending {}
  }
}
if {$pending ne ""} {
  error "$mode_sdc ends inside a command: $pending"
}

set references {}
set body {}
set arrival_script_seen 0
foreach line $commands {
  if {[regexp {^(if \{\[info exists ::env\(CLK_CORE_PERIOD\)\]\}|if \{!\[string is integer -strict \$clk_core_period\]|proc clk_core_share )} $line]} {
    uplevel #0 $line
    if {[string match "proc *" $line]} {
      lappend body "# clk_core period $::clk_core_period ps; its shares below are resolved to ps"
    }
    continue
  }
  set line [resolve_period $line]
  if {[regexp {^source\s+(\S+/sdc\.tcl)\s*$} $line -> arrival_script]} {
    set arrival_script_seen 1
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set ref [reference $clock]
    dict set references $name $ref
    lappend body \
      "# The $clock port delays count from the ideal $clock edge at the ports." \
      "# Each is the budget of the block plus (input) or minus (output) the" \
      "# propagated $clock arrival at the reference register below, late for" \
      "# -max and early for -min. The reference is the register nearest the" \
      "# mean arrival of the $clock registers at $corner, to which the block's" \
      "# budgets are referenced (macros and clock gates left out)." \
      "#   reference register  [dict get $ref pin]" \
      "#   late arrival        [format_ps [dict get $ref late]] ps" \
      "#   early arrival       [format_ps [dict get $ref early]] ps" \
      "#   mean of registers   [format_ps [dict get $ref mean]] ps" \
      ""
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line -> command name side budget targets]} {
    if {![dict exists $references $name]} {
      error "\$$name is used before it is set: $line"
    }
    set ref [dict get $references $name]
    set arrival [dict get $ref [expr {$side eq "max" ? "late" : "early"}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format_ps [expr {$budget + $sign * $arrival}]]
    lappend body [format "%-16s -clock %s -%s %8s %s" $command [dict get $ref clock] $side $value $targets]
    continue
  }
  if {[string trim $line] eq $scan_enable_port} {
    lappend body {*}[scan_enable_text]
    continue
  }
  if {![regexp {^\s*#} $line] && [regexp {\$|at_mean_arrival|mean_clock_arrival|\msource\M} $line]} {
    error "cannot resolve this line of $mode_sdc: $line"
  }
  lappend body $line
}
if {!$arrival_script_seen || ![dict size $references]} {
  error "$mode_sdc names no port budget against a mean clock arrival"
}

# The port delays hold only with the routed tree's latencies
set last [lindex [lsearch -all -regexp $body {^(create_clock|set_clock_uncertainty)\s}] end]
if {$last eq ""} {
  error "$mode_sdc creates no clock"
}
set body [linsert $body [expr {$last + 1}] "" \
  "# The port delays below count on the routed tree's latencies." \
  "set_propagated_clock \[all_clocks\]"]

# --------------------------------------------------------------
# Output
# --------------------------------------------------------------
set mode [file rootname [file tail $mode_sdc]]
set name [file tail $output]
set title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
set release "# Release sundew_omb $::env(HANDOFF_RELEASE)"
set rule "# [string repeat = 62]"
set header [list $rule "# $name  $title of sundew_omb at $corner, standalone" $rule \
  "# Generated by scripts/handoff_sdc.tcl from [file tail $mode_sdc] and the routed layout." \
  $release \
  "# The port delays hold for $corner with clocks propagated through the" \
  "# routed tree, and come from the hand-off netlist and the $corner SPEF." \
  "" \
  "# Units of the ASAP7 Liberty; the timer warns if its library differs" \
  "set_units -time ps -capacitance fF" \
  ""]

set channel [open $output.part w]
puts $channel [join [concat $header $body] \n]
close $channel
file rename -force $output.part $output

# --------------------------------------------------------------
# Timing with the project's constraints
# --------------------------------------------------------------
# Worst setup and hold of this session, for the trial to compare with
if {[info exists ::env(HANDOFF_SLACK_OUT)]} {
  set channel [open $::env(HANDOFF_SLACK_OUT) w]
  puts $channel "mode\tcorner\tsetup_ps\thold_ps"
  puts $channel [format "%s\t%s\t%.2f\t%.2f" $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $channel
}
puts "$name written"
dict for {name ref} $references {
  puts "reference $name: [dict get $ref clock] at [dict get $ref pin], early [format_ps [dict get $ref early]] late [format_ps [dict get $ref late]] mean [format_ps [dict get $ref mean]] ps"
}
