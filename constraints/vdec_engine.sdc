# times in ps, loads in fF

set mode func
if {[info exists ::env(VDEC_MODE)]} {
    set mode $::env(VDEC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "vdec_engine.sdc: unknown mode '$mode', expected func or shift"
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
# scan_en is held by the tester, 0 in functional use and 1 while the chains shift
set_case_analysis $scan_value [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical-only Liberty, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set spine_inputs [get_ports {rst_n step_valid step_sym* step_erase* step_first step_last out_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set spine_outputs [get_ports {step_ready out_valid out_data* out_count* out_last cfg_rdata* stat_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $spine_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# spine interface
# every port is registered at the engine edge, and the top's spine register
# sits across the 12 um channel. of the 1,111 ps period the outside gets 60%
# (667 ps) for the spine register's clock-to-output (about 60 ps), buffered
# wire along up to the whole engine edge (about 200 ps) and the skew between
# the top's clock tree and the engine's, which is unknown until the top is
# built. the inside keeps 444 ps for a pin buffer, the short wire to the edge
# register and its setup, against 30 ps of uncertainty and the derates
set spine_delay [expr {0.6 * $core_period}]
set_input_delay {*}$core_outside -max $spine_delay $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs
set_output_delay {*}$core_outside -max $spine_delay $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

# scan interface
# the chains are timed in both modes with half the period outside, which is
# 5 ns in shift mode. in functional mode this keeps the stitched chain ends
# constrained without an exception
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_delay [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
