source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/place.odb $repair_corners
set block [ord::get_db_block]
set release [release_instances]
set revived [revived_instances]

# global routes of every net, the patch's nets among them
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/repair_congestion.rpt
estimate_parasitics -global_routing

# paths through the new cells, before repair
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
proc report_new_paths {file} {
  global new_cells
  set pins [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"]
  report_checks -path_delay max -through $pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -through $pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_new_paths $out_dir/eco_paths_before.rpt

# repairs
# The release's cells and its nets that no new cell reaches are held, so
# the repairs size new cells and buffer the nets that the patch changed.
# Paths of the release alone were signed off on extracted wires, which these
# estimates would only blur.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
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
  if {$touched} {
    incr changed_nets
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair: $changed_nets nets reach a new cell"
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}

# new cells into free sites, release cells locked
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

report_new_paths $out_dir/eco_paths_repaired.rpt
eco_save repair
