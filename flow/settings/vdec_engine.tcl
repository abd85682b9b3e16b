# cells
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set macro_masters {fakeram7_128x64}

# floorplan
set utilization 0.53
set route_growth 1.12
set hold_buffers_per_macro_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set core_margin 1.08
set top_aspect 2.2
set top_west_strip 25.0

# macros
set macro_halo 1.08
set macro_pair_channel 8.64
set macro_back_gap 2.16
set macro_row_gap 2.16
set macro_orientations {
  north {MY R0}
  south {R180 MX}
}

# pins
set pin_hor_layers {M4}
set pin_ver_layers {M5}
set pin_spans {
  input  {0.02 0.24}
  middle {0.30 0.68}
  output {0.74 0.98}
}
set pin_groups {
  {step_*}                               bottom input
  {core_clk rst_n cfg_* stat_* scan_*}   bottom middle
  {out_*}                                bottom output
}

# taps
set tap_distance 25

# power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# scan
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] core_clk}
}
set scan_enable scan_en
set scan_chain_limit 2000
set scan_band 5.4
set sync_first_stage {}

# placement
set min_layer M2
set max_layer M6
set place_density 0.62
