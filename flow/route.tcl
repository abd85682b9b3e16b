source [file join [file dirname [info script]] common.tcl]

load_stage cts $repair_corners
run_hook route

# band kept free for the level above
set block [ord::get_db_block]
if {[info exists top_band_layer]} {
  set die [$block getDieArea]
  set band_top [expr {round($top_band_height * [$block getDbUnitsPerMicron])}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $top_band_layer] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band_top}]
}

# global route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/route_congestion.rpt

# repairs on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin
# Each mode holds scan_en and scan_mode constant, so the timer gives their
# nets no slew at all. Where the settings ask for it they are repaired once
# more with the constants lifted, because sign-off judges their slew too.
if {[info exists repair_scan_nets] && $repair_scan_nets} {
  set scan_value [expr {[info exists ::env(VDEC_MODE)] && $::env(VDEC_MODE) eq "shift"}]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin
  set_case_analysis $scan_value [get_ports {scan_en scan_mode}]
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_stage groute
save_stage groute

# Detailed routing starts only with timing nearly met. The repairs on the
# routed wires have mended up to 71 ps at the top, so a miss of 7% of the
# period is the most that goes on.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set limit [expr {-0.07 * [get_property [get_clocks core_clk] period]}]
if {$worst < $limit} {
  error "setup slack [format %.1f $worst] ps on global routes, under [format %.1f $limit] ps"
}

# antennas
check_antennas -report_file $out_dir/route_antennas_global.rpt

# detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_stage route
save_stage route
