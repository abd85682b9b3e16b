# cells
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set macro_masters {fakeram7_256x32}
set engine_master vdec_engine

# floorplan
set core_margin 1.08
set east_strip 10.0
set channel 12.0
set spine 12.0
set fifo_pair_channel 5.4
# rows between a FIFO and the core's edge, wider than the macro halo so that
# they keep their taps
set fifo_end_clearance 4.0
set west_strip_clearance 2.7

# macros
set macro_halo 1.08
set engines {
  u_engine0 north west R0
  u_engine1 south west MX
  u_engine2 north east R0
  u_engine3 south east MX
}
set fifo_orientations {
  north {MY R0}
  south {R180 MX}
}

# pins
set pin_file [file join [file dirname [info script]] vdec_top_pins.tcl]
set pin_hor_layers {M4}
set pin_ver_layers {M5}
set pin_spine_reach 30.0
set pin_groups {
  {sym_*}                                     left   fifo_gap
  {dec_*}                                     right  spine
  {fabric_clk fabric_rst_n h* irq}            top    west_strip
  {core_clk core_rst_n scan_*}                top    channel
}

# taps
set tap_distance 25

# power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8
# over the engines the M7 pairs come twice as often, and the first pair sits
# at the west end of the engines' M6 supply pins
set engine_m7_strap_pitch 5.4
set engine_m7_strap_offset 1.5
# M8 and M9 read 0.4 ohm a square. Each rail has a strap every 6.25 um on
# both, a pitch that divides the bumps' 50 um and keeps the M9 straps under
# the feed points (VSS at x = 38.58 um, VDD at 16.18 um). M8 takes the
# widest strap that the kit allows at 1.0 um spacing, and its offset centres
# a VSS and VDD pair on every bump row (y = 25 um, then every 50 um). M9
# keeps 1.6 um, the size of a feed point, so the supply pins stay put.
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.25
set m8_strap_offset 3.67
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 6.25
set m9_strap_offset 6.25
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.097

# scan
set scan_chains {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] fabric_clk}
}
set scan_enable scan_en
set scan_chain_limit 2000
set scan_band 5.4
set sync_first_stage {*first_stage*}
set kept_tie_cells {u_register_block.u_ahb_slave.u_revision_minor.*}

# spares
# A set is two rows of cells, the lower row first, each packed from the
# set's west edge. A gate's last word names the tie cell that holds its
# inputs, the one with the lower leakage at the slow corner. The kit has no
# two-input multiplexer, so an AO22 with one of the inverters on its select
# stands in.
set spare_rows {
  {{flop SDFHx1_ASAP7_75t_L tie_low} {tie_low TIELOx1_ASAP7_75t_L} {tie_high TIEHIx1_ASAP7_75t_L}
   {mux AO22x1_ASAP7_75t_L tie_high}}
  {{inverter1 INVx1_ASAP7_75t_L tie_low} {inverter2 INVx1_ASAP7_75t_L tie_low} {buffer BUFx2_ASAP7_75t_L tie_high}
   {nand NAND2x1_ASAP7_75t_L tie_low} {nor NOR2x1_ASAP7_75t_L tie_high} {aoi AOI22x1_ASAP7_75t_L tie_low}
   {oai OAI22x1_ASAP7_75t_L tie_low}}
}
set spare_pitch 27.0
set spare_distance 28.0

# placement
set min_layer M2
set max_layer M7
set place_density 0.55
# Global placement times its nets with buffers but keeps none of them, so
# the repair stage buffers the settled placement once. Kept, the buffers of
# its passes at overflow 0.35 and 0.2 stayed on nets laid out for cells that
# were still spreading, about 3,900 of them at the top.
set place_keep_repairs_below 0

# clock tree
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_pin clk
# The FIFO SRAMs take their clock from the tree's first branches: their
# inputs need 50 ps of hold and come from FIFO control beside them, while
# their read data has 190 ps of hold and 530 ps of setup to spare
# (runs/recovery.rst).
set memory_clock_levels 6
# The tap of each FIFO SRAM is chosen by its timed arrival, at most six
# levels up, as near as the tree allows to 120 ps ahead of the registers'
# mean at the slow corner (the routed top without hold buffers at their
# inputs has them 131 ps ahead). Counted in levels alone, the tap reached
# nets 200 to 300 um away whose wires clocked the SRAMs late in two
# placements of three.
set memory_clock_lead 120
# a tap whose wire would bring more than 110 ps to the buffer's input is
# passed over; at six levels one reached 168 ps against the constraints' 150
set memory_clock_slew 110
set memory_clock_gate_cell ICGx4_ASAP7_75t_L
set repair_corners {slow fast}
# Hold at the top is repaired to 8 ps before routing, 10 in the engine: the
# routed repair then finds no endpoint under its 6 ps, and fewer buffers
# stand than with 10 (runs/recovery.rst).
set hold_margin 8
# On extracted wires the routed repair buffered every scan input near its
# target to mend one endpoint 0.05 ps short of 10 ps (617 buffers in the
# engine), so it aims lower. Flat timing reads hold inside an engine 4 to
# 6 ps worse than the engine alone.
set routed_hold_margin 6
set macro_hold_margin 25
# no slew margin at the top, where even 3% had the repair on global routes
# buffer 6,000 nets and lose over 100 ps on the configuration read-back
set slew_margin 0
# the scan enable tree of 2,000 and more flops is repaired with its constant
# lifted: on extracted wires one of its inverters drove 13 loads at 327 ps
set repair_scan_nets 1

# routing
set clock_min_layer M4
set signal_top_layer M7
set global_route_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# plain fillers only, because decap cells added after routing can break
# spacing to the wires, in each Vt, since a gap takes its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# recovery after routing
set recover_setup_margin 40
set recover_hold_margin 10
