# ==============================================================
# func.sdc  Functional mode constraints of sundew_omb
# ==============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# The clk_core period is release 1.0's 909 ps unless the environment
# names another speed grade's (CLK_CORE_PERIOD, in ps). Every clk_core
# budget below is a share of it, rounded to the picosecond.
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD)
} else {
  set clk_core_period 909
}
if {![string is integer -strict $clk_core_period] || $clk_core_period <= 0} {
  error "CLK_CORE_PERIOD must be a whole number of picoseconds, not '$clk_core_period'"
}
proc clk_core_share {share} {
  expr {round($share * $::clk_core_period)}
}

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name hclk     -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Functional mode: scan enables and the reset bypass are off, so the
# chains and the test path of the reset synchronizer are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# Mesh AXI port, west edge
set_input_delay  {*}$core -max [clk_core_share 0.40] [get_ports -filter "direction == input" mesh_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" mesh_*]
set_output_delay {*}$core -max [clk_core_share 0.40] [get_ports -filter "direction == output" mesh_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" mesh_*]

# Root-complex link, east edge
set_input_delay  {*}$core -max [clk_core_share 0.50] [get_ports -filter "direction == input" rc_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" rc_*]
set_output_delay {*}$core -max [clk_core_share 0.50] [get_ports -filter "direction == output" rc_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" rc_*]

# AHB-Lite slave, north edge; hresetn is its synchronous reset
set_input_delay  {*}$fabric -max 1125 [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$fabric -min 0    [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$fabric -max 1125 [get_ports hresetn]
set_input_delay  {*}$fabric -min 0    [get_ports hresetn]
set_output_delay {*}$fabric -max 1125 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0    [get_ports -filter "direction == output" ahb_*]

# Scan data ports carry nothing here; half a period keeps them timed
set_input_delay  {*}$core -max [clk_core_share 0.50] [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max [clk_core_share 0.50] [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ------------------------------------------------------------
# Crossings between clk_core and hclk
# ------------------------------------------------------------
# The register bridge passes its request into clk_core through a
# two-flop synchronizer, and the held address and write data are read
# at least two clk_core edges after the request changes. Bound these
# paths to one period of the capturing clock, so that the first stage
# sees a change by the next edge and the held words settle before the
# synchronized request qualifies them. Hold has no meaning between
# asynchronous edges. The scan chains that run from hclk flops into
# clk_core flops cross here too, through their lockup latches. With
# scan_en at 0 these links are idle, but the flops keep their scan
# input checks, so the same bound holds them. Without it they would be
# timed between unrelated edges.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The acknowledge and the core reset enter hclk through two-flop
# synchronizers, and the held read data are taken at least two hclk
# edges after the acknowledge changes. The same bound of one capturing
# period applies. It also holds the chains that start at hclk flops,
# whose scan inputs come from ports budgeted against clk_core here.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ------------------------------------------------------------
# Core reset
# ------------------------------------------------------------
# rst_core_n is asserted asynchronously and, with test_mode at 0,
# reaches only the clear pins of the reset synchronizer, which times
# its release. Its delay is bound to one clk_core period, and it has
# no hold check. The bound names those pins, the only asynchronous
# register pins, since from the port alone it would also end at the
# test bypass gate, where test_mode at 0 stops the path.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_core_n] -to [all_registers -async_pins]
