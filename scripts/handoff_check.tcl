# ==============================================================
# handoff_check.tcl  Hand-off views timed in a plain sta session
# ==============================================================

# Only the hand-off folder and the kit's Liberty are read, as an
# integrator would. Any error ends the session with exit status 1.

set view_dir $::env(TRIAL_VIEWS)
set mode     $::env(TRIAL_MODE)
set corner   $::env(TRIAL_CORNER)
set output   $::env(TRIAL_OUT)

proc report_to {channel args} {
  sta::redirect_string_begin
  {*}$args
  set text [sta::redirect_string_end]
  puts $channel [string trimright $text]
  return $text
}

# Flat figures of the paths behind one input and one output port, in
# the terms of the timing model's arcs: the setup or hold need at the
# input from the clock port, and clock port to output.
proc model_figures {channel input output} {
  foreach side {max min} {
    set end [lindex [find_timing_paths -from [get_ports $input] -path_delay $side] 0]
    set start [[[$end path] start_path] arrival]
    set data [expr {[$end data_arrival_time] - $start}]
    if {$side eq "max"} {
      set need [expr {$data + [$end margin] - [$end target_clk_delay]}]
    } else {
      set need [expr {[$end target_clk_delay] + [$end margin] - $data}]
    }
    puts $channel [format "model_arc input %s %s %.3f clock_slew %.3f data_slew %.3f" $input \
      [dict get {max setup min hold} $side] [sta::time_sta_ui $need] \
      [get_property [get_ports clk_core] slew_[dict get {max min min max} $side]_rise] \
      [get_property [get_ports $input] slew_${side}_rise]]
    report_to $channel report_checks -from [get_ports $input] -path_delay $side \
      -format full_clock_expanded -fields {slew cap} -digits 3

    set end [lindex [find_timing_paths -to [get_ports $output] -path_delay $side] 0]
    puts $channel [format "model_arc output %s %s %.3f clock_slew %.3f" $output $side \
      [sta::time_sta_ui [$end data_arrival_time]] [get_property [get_ports clk_core] slew_${side}_rise]]
    report_to $channel report_checks -to [get_ports $output] -path_delay $side \
      -format full_clock_expanded -fields {slew cap} -digits 3
  }

  set text [report_to $channel report_net -digits 4 $input]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for $input"
  }
  puts $channel [format "model_cap %s %.4f" $input [expr {$high eq "" ? $low : $high}]]
}

if {[catch {

  # --------------------------------------------------------------
  # Views
  # --------------------------------------------------------------
  foreach liberty $::env(TRIAL_LIBS) {
    read_liberty $liberty
  }
  read_verilog $view_dir/sundew_omb.v
  link_design sundew_omb
  read_spef $view_dir/sundew_omb_$corner.spef
  read_sdc $view_dir/sdc/${mode}_$corner.sdc
  set_propagated_clock [all_clocks]

  set channel [open $output.part w]
  puts $channel "# sta [sta::version], mode $mode, corner $corner"
  puts $channel "# views [file normalize $view_dir]"
  foreach liberty $::env(TRIAL_LIBS) {
    puts $channel "# liberty $liberty"
  }

  # --------------------------------------------------------------
  # Parasitics and worst slack
  # --------------------------------------------------------------
  report_to $channel report_parasitic_annotation -report_unannotated

  # A register whose clock pin sees no rising clock edge is timed by no
  # check at all, and its paths are missing from the slacks below.
  set registers 0
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    incr registers
    sta::redirect_string_begin
    report_arrival $pin
    if {![regexp {\(\S+ \^\) r [-0-9.]+:} [sta::redirect_string_end]]} {
      incr unclocked
    }
  }
  puts $channel "registers $registers without a rising clock edge $unclocked"
  report_to $channel report_worst_slack -max -digits 2
  report_to $channel report_worst_slack -min -digits 2
  report_to $channel report_tns -digits 2
  report_to $channel report_checks -path_delay max -format full_clock_expanded -digits 2
  report_to $channel report_checks -path_delay min -format full_clock_expanded -digits 2

  # --------------------------------------------------------------
  # Port paths for the Liberty comparison
  # --------------------------------------------------------------
  # The models are written in functional mode
  if {$mode eq "func"} {
    model_figures $channel $::env(TRIAL_INPUT_PORT) $::env(TRIAL_OUTPUT_PORT)
  }

  close $channel
  file rename -force $output.part $output

} message]} {
  puts "handoff check $mode $corner: $message"
  exit 1
}
puts "handoff check $mode $corner written to $output"
