# ==============================================================
# exception_reach.tcl  Endpoints each timing exception changes, one mode
# ==============================================================

set mode     $::env(EXCEPTION_MODE)
set root     [pwd]
set commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
              set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc}

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------
# The clock gates' arc condition is left out of the Liberty, since with
# scan_en held at 1 the timer gives the flops behind them no clock.
source [file join [file dirname [info script]] open_gate_liberty.tcl]
foreach liberty $::env(EXCEPTION_LIBS) {
  read_liberty [open_gate_liberty $liberty $::env(EXCEPTION_LIBERTY_DIR)]
}

# --------------------------------------------------------------
# Design and mode
# --------------------------------------------------------------
read_verilog $::env(EXCEPTION_NETLIST)
link_design $::env(EXCEPTION_TOP)
if {$::env(EXCEPTION_SPEF) ne ""} {
  read_spef $::env(EXCEPTION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(EXCEPTION_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Exceptions as written
# --------------------------------------------------------------
# {site text} of each exception command in the files that the mode
# reads, a command over several lines joined into one.
proc written_exceptions {files} {
  set found {}
  foreach file $files {
    set channel [open $file]
    set number 0
    set command ""
    foreach line [split [read $channel] \n] {
      incr number
      if {$command eq ""} {
        if {[regexp {^\s*(#|$)} $line]} {
          continue
        }
        set first $number
      }
      append command [string trimright $line \\] " "
      if {[string index [string trimright $line] end] eq "\\" || ![info complete $command]} {
        continue
      }
      set text [regsub -all {\s+} [string trim $command] " "]
      set command ""
      if {[command_of $text] in $::commands} {
        lappend found [list [string map [list $::root/ {}] [file normalize $file]]:$first $text]
      }
    }
    close $channel
  }
  return $found
}

proc command_of {text} {
  lindex [regexp -inline {^\S+} $text] 0
}

# The command's words as the SDC gives them, queries evaluated
proc ::exception_words {args} {
  return $args
}

proc words_of {text} {
  uplevel #0 "::exception_words [regsub {^\S+} $text {}]"
}

# Path filter, side flags and plain values of an exception
proc parse {text} {
  set filter {}
  set flags {}
  set values {}
  set words [words_of $text]
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $words [incr at]]
    } elseif {$word eq "-comment"} {
      incr at
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  list $filter $flags $values
}

# --------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------
proc endpoints {args} {
  set pins {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    dict set pins [get_full_name [$end pin]] 1
  }
  lsort [dict keys $pins]
}

# Library pin name of an endpoint, or 'port'
proc pin_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  lindex [split $name /] end
}

# Endpoints whose paths a path exception changes. A false path has cut
# its own paths, so it is lifted while they are found.
proc reach {text} {
  lassign [parse $text] filter flags values
  set command [command_of $text]
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    error "$text: no measure for $command"
  }
  if {![llength $filter]} {
    error "$text: an exception with no -from, -through or -to is a blanket one"
  }
  if {$command eq "set_false_path"} {
    unset_path_exceptions {*}[lsearch -all -inline -regexp $flags {^-(setup|hold|rise|fall)$}] {*}$filter
    set pins [endpoints {*}$filter]
    uplevel #0 $text
  } else {
    set pins [endpoints {*}$filter]
  }
  return $pins
}

set exceptions [written_exceptions $::env(EXCEPTION_SCAN)]
if {![llength $exceptions]} {
  error "no exception found in $::env(EXCEPTION_SCAN)"
}

set timed [endpoints]
puts "$mode: [llength $timed] endpoints timed, [llength $exceptions] exceptions"

set rows {}
set listing {}
set notes {}
set paths {}
foreach exception $exceptions {
  lassign $exception site text
  if {[command_of $text] ne "set_case_analysis"} {
    dict set paths $site [reach $text]
  }
}

# Case analysis removes no path of its own. It is measured by the
# endpoints that lose their timing, and by the reach of the other
# exceptions without it.
foreach exception $exceptions {
  lassign $exception site text
  if {[command_of $text] ne "set_case_analysis"} {
    continue
  }
  lassign [parse $text] filter flags values
  if {[llength $values] != 2} {
    error "$text: expected a value and the objects"
  }
  unset_case_analysis [lindex $values 1]
  set without [endpoints]
  set lost {}
  foreach pin $timed {
    if {[lsearch -sorted $without $pin] < 0} {
      lappend lost $pin
    }
  }
  dict for {other pins} $paths {
    set count [llength [reach [lindex [lsearch -inline -index 0 $exceptions $other] 1]]]
    if {$count != [llength $pins]} {
      lappend notes "without $site, $other reaches $count endpoints ([llength $pins] with it)"
    }
  }
  uplevel #0 $text
  lappend rows [list $site $text untimed [llength $lost]]
  foreach pin $lost {
    lappend listing [list $site $pin]
  }
}

# Path exceptions, counted by the library pin they end at
foreach exception $exceptions {
  lassign $exception site text
  if {![dict exists $paths $site]} {
    continue
  }
  set kinds {}
  foreach pin [dict get $paths $site] {
    dict incr kinds [pin_kind $pin]
    lappend listing [list $site $pin]
  }
  if {![dict size $kinds]} {
    dict set kinds - 0
  }
  dict for {kind count} $kinds {
    lappend rows [list $site $text $kind $count]
  }
}

# Every exception is back in force as written
set again [endpoints]
if {$again ne $timed} {
  error "the timed endpoints changed from [llength $timed] to [llength $again] while exceptions were lifted"
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
set out [open $::env(EXCEPTION_OUT) w]
puts $out "# written by scripts/exception_reach.tcl"
puts $out "# mode $mode"
puts $out "# timed $mode [llength $timed]"
foreach note $notes {
  puts $out "# $note"
}
puts $out "mode\tsite\texception\tpin\tendpoints"
foreach row $rows {
  puts $out "$mode\t[join $row \t]"
}
close $out

set out [open $::env(EXCEPTION_ENDPOINTS) w]
foreach line $listing {
  puts $out [join $line \t]
}
close $out
puts "$mode: [llength $rows] rows written to $::env(EXCEPTION_OUT)"
