source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/edit.odb
set block [ord::get_db_block]

# nets of the fix
# Every net whose pins changed is routed anew on the fix's layers, and its
# old wires go. The other nets keep their wires.
# A net that only gained pins keeps its wires, and the router joins the new
# pins to them; new nets and nets that lost pins are routed whole.
set names {}
set whole {}
set file [open $out_dir/changed_nets.txt]
while {[gets $file line] >= 0} {
  lassign [split $line " "] name new gained lost
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the database"
  }
  lappend names $name
  if {$new || $lost} {
    lappend whole $name
  }
}
close $file
# Changed nets keep to the fix's layers, but for a net that only gained
# pins and has wire above them: a layer range would make the router take up
# its wires and route it whole, so it keeps its wires and its new branches
# are left free.
source $out_dir/assign.tcl
set kept {}
set free {}
foreach name $names {
  if {[lsearch -exact $whole $name] < 0 && [dict exists $high_nets [string map {\\ {}} $name]]} {
    lappend free $name
  } else {
    lappend kept $name
  }
}
puts "route: [llength $free] nets with wire above the fix's layers keep it: $free"
set ::eco_changed_nets $kept
run_hook eco_route

# The other nets are held as special nets while the router works, so that
# it routes the changed nets around their wires and moves none of them.
set held {}
set changed_set {}
foreach name $names {
  dict set changed_set $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_set [$net getName]] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "route: [llength $held] other nets held"

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $whole {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/route_congestion.rpt
puts "route: [llength $names] nets changed, [llength $whole] of them routed whole, on $eco_route_layers"

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}

# the whole layout checked again with every net in place
run_hook eco_route_check
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_save route
