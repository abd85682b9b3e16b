# the 1 GHz grade (core_clk at 1,000 ps); times in ps, loads in fF

set mode func
if {[info exists ::env(VDEC_MODE)]} {
    set mode $::env(VDEC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "vdec_top_1ghz.sdc: unknown mode '$mode', expected func or shift"
}

# core_clk and fabric_clk
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period 1000
    set fabric_period 2222
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# test controls
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
# scan_en is held by the tester, 0 in functional use and 1 while the chains shift
set_case_analysis $scan_value [get_ports scan_en]
# scan_mode is 1 in test only, where it bypasses the reset synchronizers
set_case_analysis $scan_value [get_ports scan_mode]
if {$mode eq "shift"} {
    # the tester holds both resets inactive while the chains shift; with the
    # synchronizers bypassed a reset pin would otherwise drive its whole tree
    set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical-only Liberty, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set sym_inputs [get_ports {sym_valid sym_data* sym_chan* sym_first sym_last sym_count*}]
set sym_outputs [get_ports sym_ready]
set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data* dec_chan* dec_last dec_count*}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
# chains 0 to 17 run on core_clk, chain 18 on fabric_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[18]}]
set fabric_scan_outputs [get_ports {scan_out[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $sym_outputs
set_load 4 $dec_outputs
set_load 8 $ahb_outputs
set_load 8 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# symbol input, west edge
set_input_delay {*}$core_outside -max 500 $sym_inputs
set_input_delay {*}$core_outside -min 0 $sym_inputs
set_output_delay {*}$core_outside -max 500 $sym_outputs
set_output_delay {*}$core_outside -min 0 $sym_outputs

# decoded output, east edge
set_input_delay {*}$core_outside -max 445 $dec_inputs
set_input_delay {*}$core_outside -min 0 $dec_inputs
set_output_delay {*}$core_outside -max 445 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# AHB-Lite slave and interrupt, north edge
set_input_delay {*}$fabric_outside -max 1200 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1200 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan, north edge
# the chains are timed in both modes with half the period outside, which is
# 5 ns in shift mode. in functional mode this keeps the stitched chain ends
# constrained without an exception
set core_scan_delay [expr {0.5 * $core_period}]
set fabric_scan_delay [expr {0.5 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_delay $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_scan_delay $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# nets into, out of and over the engines
# crosstalk is not analyzed, so these nets are held to the transition that
# the specification derives from their coupling on M7 and the engines' input
# budget. a constraint cannot single out a route, so the limit holds on every
# data net of both clocks. the AHB-Lite nets from the north-west pins to the
# register block run over u_engine0
set_max_transition -data_path 150 [get_clocks core_clk]
set_max_transition -data_path 150 [get_clocks fabric_clk]

# resets
# core_rst_n and fabric_rst_n are asserted asynchronously and reach only the
# reset synchronizers and the other domain's reset flag. one core period
# bounds their arrival at the clear pins
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# the synchronizers take the release on their own clock, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock domain crossings
# configuration, microcode and status cross in a four-phase handshake that
# holds the data while the request is up, and events and reset flags cross
# through two-stage synchronizers. one core period bounds each crossing
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the same bound in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the same in the other direction
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
