source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/route.odb $repair_corners
set block [ord::get_db_block]
set db [ord::get_db]
set release [release_instances]
set rules $kit/rcx_patterns.rules

# fill of the release back in place, where no new cell stands
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set displaced [open $out_dir/displaced_fill.txt w]
set file [open $out_dir/release_fill.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set covered 1
      break
    }
  }
  if {$covered} {
    puts $displaced [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
close $displaced
puts "finish: $restored fillers of the release back in place"

# gaps beside the new cells
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the database and DEF go out before extraction, as in the release's flow
eco_save final

extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
write_verilog $out_dir/final.v
report_stage final
report_clock_skew >> $out_dir/final.rpt
report_clock_skew -hold >> $out_dir/final.rpt
