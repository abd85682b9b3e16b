source [file join [file dirname [info script]] common.tcl]

load_stage route $repair_corners
set block [ord::get_db_block]
set rules $kit/rcx_patterns.rules
run_hook recover

proc routed_parasitics {name} {
  global rules out_dir
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$name.spef
  read_spef $out_dir/$name.spef
}

proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set rects {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $rects]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc cell_vt {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt
  return [dict get {R RVT L LVT SL SLVT} $vt]
}

proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc design_figures {} {
  global repair_corners block
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set area [expr {$area + [cell_area [$inst getMaster]]}]
    }
  }
  set core [$block getCoreArea]
  set figures [dict create area $area utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]
  foreach corner $repair_corners {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
    lassign [sta::design_power [sta::find_corner $corner]] internal switching leakage total
    dict set figures internal_$corner [expr {$internal * 1e3}]
    dict set figures switching_$corner [expr {$switching * 1e3}]
    dict set figures leakage_$corner [expr {$leakage * 1e3}]
    dict set figures total_$corner [expr {$total * 1e3}]
  }
  return $figures
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# timing and power on the routed wires
routed_parasitics route
set before [design_figures]
report_power -corner [lindex $repair_corners 0] > $out_dir/recover_power_before.rpt

# a level whose settings turn the recovery off passes its routed database on
if {[info exists recover_power] && !$recover_power} {
  routed_parasitics recover
  save_stage recover
  set report [open $out_dir/recover.rpt w]
  puts $report "recovery of $design: not run, as the settings of $level say"
  foreach key [lsort [dict keys $before]] {
    puts $report [format "%-28s %12.4f" $key [dict get $before $key]]
  }
  close $report
  exit
}

# cells that stay as they are
# the clock tree, port cells, spares, ties and macros are kept out of sizing
# for this stage alone, and get their own marks back before the save
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[$master getType] in {BLOCK CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set port [expr {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0}]
  if {!$clock && !$port} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {($clock && ![$iterm isOutputSignal]) || [[$iterm getInst] isDoNotTouch]} {
      continue
    }
    lappend kept [$iterm getInst]
  }
}
# The level above times the paths between a port and its first register
# through this level's views, and its own budget leaves nothing for slack
# taken here, so their cells keep their masters.
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    lappend kept $inst
  }
}

# cells on paths under the margins
foreach pin [get_pins -hierarchical *] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {($setup ne "INF" && $setup < $recover_setup_margin) || ($hold ne "INF" && $hold < $recover_hold_margin)} {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend kept $inst
    }
  }
}
set kept [lsort -unique $kept]
foreach inst $kept {
  $inst setDoNotTouch 1
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# recovery
set_opt_config -limit_sizing_leakage 1.0 -limit_sizing_area 1.0
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -hold_margin $recover_hold_margin \
  -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
reset_opt_config -limit_sizing_leakage -limit_sizing_area

# The repair ends with a hold pass that buffers ends its sizing brought under
# the hold margin. This stage places no new cell, so those buffers come out
# again, and the routed hold repair of the finish stage decides on them.
# The kept cells are released first, because a buffer beside a cell that
# must not be touched cannot be removed.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}

# changed cells
set db [ord::get_db]
set kinds {}
set footprints {}
set reshaped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "recover: the recovery added cell $name"
  }
  set old_name [dict get $masters $name]
  set new_name [[$inst getMaster] getName]
  if {$old_name eq $new_name} {
    continue
  }
  set old [$db findMaster $old_name]
  set new [$inst getMaster]
  set old_area [cell_area $old]
  set new_area [cell_area $new]
  if {$new_area < $old_area} {
    set size downsized
  } elseif {$new_area > $old_area} {
    set size upsized
  } else {
    set size "same area"
  }
  set vt "[cell_vt $old_name] to [cell_vt $new_name]"
  if {[cell_vt $old_name] eq [cell_vt $new_name]} {
    set vt "Vt kept"
  }
  dict incr kinds "$size, $vt"
  foreach master [list $old $new] {
    if {![dict exists $footprints [$master getName]]} {
      dict set footprints [$master getName] [footprint $master]
    }
  }
  if {[dict get $footprints $old_name] ne [dict get $footprints $new_name]} {
    lappend reshaped $inst $old_name $new_name
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "recover: the recovery removed cells"
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] ne [net_pins $net]} {
    error "recover: the recovery changed the pins of net $name"
  }
}

# A swap to a master of the same footprint keeps its wires. The router's
# incremental session takes the wires off every net of a cell whose master
# changes in it, so only the cells of a new footprint go back to their old
# masters and change again inside the session.
foreach {inst old_name new_name} $reshaped {
  replace_cell [$inst getName] $old_name
}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach {inst old_name new_name} $reshaped {
  replace_cell [$inst getName] $new_name
}

# legalize the reshaped cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
foreach {inst old_name new_name} $reshaped {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets of the reshaped cells
set touched {}
foreach {inst old_name new_name} $reshaped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/recover_congestion.rpt

# detailed route of the touched nets
detailed_route -output_drc $out_dir/recover_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out_dir/recover_antennas.rpt]
set violations 0
set file [open $out_dir/recover_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $file
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

routed_parasitics recover
set after [design_figures]
report_power -corner [lindex $repair_corners 0] > $out_dir/recover_power_after.rpt
save_stage recover

# report
set lines {}
lappend lines "recovery of $design: setup margin $recover_setup_margin ps, hold margin $recover_hold_margin ps"
lappend lines "[llength $kept] cells kept out of the recovery"
lappend lines "power with the default activity of the timer, the same for both columns"
lappend lines ""
lappend lines [format "%-28s %8s" "cells resized by kind" count]
set resized 0
foreach kind [lsort [dict keys $kinds]] {
  lappend lines [format "%-28s %8d" $kind [dict get $kinds $kind]]
  incr resized [dict get $kinds $kind]
}
lappend lines [format "%-28s %8d" total $resized]
lappend lines [format "%-28s %8d" "hold buffers taken out" [llength $hold_buffers]]
lappend lines [format "%-28s %8d" "legalized" [expr {[llength $reshaped] / 3}]]
lappend lines [format "%-28s %8d" "nets rerouted" [dict size $touched]]
lappend lines [format "%-28s %8d" "router violations" $violations]
lappend lines [format "%-28s %8d" "antenna violations" $antennas]
lappend lines [format "%-28s %8d" "nets without wires" $unrouted]
lappend lines ""
lappend lines [format "%-28s %12s %12s %12s" "" before after change]
set units {area um2 utilization % setup ps hold ps internal mW switching mW leakage mW total mW}
foreach key [list area utilization {*}[concat {*}[lmap corner $repair_corners {
    list setup_$corner hold_$corner internal_$corner switching_$corner leakage_$corner total_$corner}]]] {
  regexp {^([a-z]+)} $key -> quantity
  set old [dict get $before $key]
  set new [dict get $after $key]
  set digits [expr {$quantity in {internal switching leakage total} ? 4 : 2}]
  lappend lines [format "%-28s %12.*f %12.*f %+12.*f" "$key ([dict get $units $quantity])" \
    $digits $old $digits $new $digits [expr {$new - $old}]]
}
set report [open $out_dir/recover.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$violations + $antennas + $unrouted > 0} {
  error "recover: $violations router violations, $antennas antenna violations and $unrouted nets without wires after the reroute"
}
