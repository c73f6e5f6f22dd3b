# ==============================================================
# settings.tcl  Layout settings of sundew_omb by stage
# ==============================================================

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
set threshold_flavors    {R L SL}
set flow_cells           {SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_L DLLx1_ASAP7_75t_R}

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
set target_utilization   0.54
set aspect_ratio         1.5
set core_margin_um       1.08
set site_name            asap7sc7p5t
# Floorplan DEF whose die and signal pins a speed grade takes; none here
set floorplan_reference_def {}

# Macro field, from the core's east edge and centred vertically
set macro_halo_um        2.5
set macro_channel_um     20.0
set macro_stack_gap_um   6.0
set macro_pair_gap_um    4.8
set macro_east_gap_um    4.8
set macro_east_band_um   24.0

# Macro roles by master and instance name
set data_macro_master    fakeregfile_64x64
set data_macro_pattern   {^u_line_buffer[./].*\\?\[([0-7])\\?\][./]}
set mask_macro_pattern   {^u_line_buffer[./].*mask}
set queue_macro_master   fakeregfile_32x46
set queue_macro_pattern  {^u_packetizer[./]}

# Pin edges by port name
set west_ports           {mesh_*}
set east_ports           {rc_*}
set north_ports          {ahb_* clk_core rst_core_n hclk hresetn scan_en test_mode}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Taps
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance_um      25

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
set scan_chain_count     16
set scan_balance         0.10
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude         {u_reset_sync.*}
set scan_no_chain_end    {*sync*stage1*}
set scan_lockup_cell     DLLx1_ASAP7_75t_R
set scan_gate_band_um    0
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out

# --------------------------------------------------------------
# Bumps and power grid
# --------------------------------------------------------------
set bump_pitch_um        40.0
set bump_pad_um          16.0
set bump_strap_offsets   {-6.0 VDD -2.0 VSS 2.0 VDD 6.0 VSS}
set bump_landing_step_um 3.0
set m9_strap_width_um    1.6
set m9_pairs_per_bump    5
set m8_strap_width_um    1.6
set m8_strap_pitch_um    5.2
set m7_strap_width_um    0.544
set m7_strap_pitch_um    2.7
set m6_strap_width_um    0.288
set m6_strap_pitch_um    10.8
set m5_strap_width_um    0.12
set m5_strap_pitch_um    5.4
set macro_m5_width_um    0.6
set macro_m5_pitch_um    2.16
set macro_m6_pitch_um    10.8

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
set place_density        0.58
set pin_edge_gap_um      0.5
set port_edge_gap_um     1.2
set pin_edge_strip_um    5.0
set pin_edge_density     30

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
set port_buffer          BUFx4_ASAP7_75t_L
set unbuffered_ports     {clk_core hclk scan_en test_mode}
set cts_buffers          {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer      BUFx24_ASAP7_75t_L
set cts_wire_layer       M5
set cts_max_skew_ps      25
set cts_max_slew_ps      50
set clock_slew_limit_ps  50
# Window of the port registers' floor and the latest register, on the
# placement estimate. Routed, the port registers came out up to 5 ps
# earlier than this estimate, so the floor is 5 ps over the 300 ps limit.
set core_window_ps       {305 350}
set root_delay_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set root_step_ps         20
set hclk_delay_buffer    BUFx4_ASAP7_75t_L
set hclk_lag_ps          30
set macro_clock_lead_ps  40
set macro_route_loss_ps  12
set macro_clock_buffer   BUFx12_ASAP7_75t_L
set macro_buffer_ps      25
set macro_tap_ps_per_um  0.2
set macro_tolerance_ps   5
set clock_gate_sizes     {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
set repair_slew_margin   30
set setup_margin_ps      10
set grt_setup_margin_ps  5
set hold_margin_ps       5
set scan_hold_delay_cell {}
# Sign-off's extraction read hold up to 2 ps below the routed repair's, and
# the kit has one RC set, so no fast-RC corner covers the rest; the routed
# repair keeps 8 ps in hand, which sign-off read as 6.
set eco_setup_margin_ps  3
set eco_hold_margin_ps   8
set shift_hold_margin_ps 10

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
# Cells have no pins above M4, so the upper layers keep little in reserve.
# Single tracks ran over on M4 south of the macro field and on M6 beside
# it with 0.20 and 0.15.
set route_adjustments    {M2 0.25 M3 0.25 M4 0.18 M5 0.10 M6 0.10 M7 0.10}

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------
set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
