source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/repair.odb $repair_corners
set block [ord::get_db_block]
set release [release_instances]
set revived [revived_instances]

# nets of the patch
# Every net that reaches a new cell is routed anew; its old wires go, so no
# stub of the release's route stays on a net whose pins changed.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted [open $out_dir/rerouted_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $release $name] || [dict exists $revived $name]} {
      set touched 1
      break
    }
  }
  if {!$touched && [$net getWire] ne "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $rerouted [$net getName]
  incr count
}
close $rerouted
global_route -end_incremental -congestion_report_file $out_dir/route_congestion.rpt
puts "route: $count nets routed anew"

# detailed route of the nets without wires
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_save route
