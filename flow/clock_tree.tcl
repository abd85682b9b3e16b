source [file join [file dirname [info script]] common.tcl]

load_stage placed $repair_corners
set clock_tree_options {}
run_hook clock_tree

set block [ord::get_db_block]

# port buffers
# Every input but a clock and the scan enable, which has a tree of its own,
# meets a buffer first. Repair can take a port's buffer out on a timed reset
# path, so a missing one is put back here and kept from later repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || [$bterm getName] in $clock_ports || [$bterm getName] eq $scan_enable} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
  puts "port [$bterm getName] had no buffer of its own"
}
detailed_placement

# memories off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so their clock pins are taken off here and
# joined to the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# memories onto the register tree
# Each memory gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer on that buffer's input net, so that it is clocked with
# the registers and not at the end of a long leaf wire. Only leaves that
# reach the memory's own clock net through buffers alone qualify, never one
# behind a clock gate.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend leaf_buffers [list [$driver getInst] [tree_root $net]]
  }
}
foreach pair $memory_clocks {
  lassign $pair iterm root
  set memory [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach candidate $leaf_buffers {
    lassign $candidate buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [$memory getName]"
  }
  set name [string map {. _ \\ {} [ _ ] _} [$memory getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  # beside the pin, just off the memory's edge
  set box [$memory getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [[$buffer getMaster] getWidth] : [$box xMax]}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock of %s from a copy of %s, %.1f um away" [$memory getName] [$best getName] [microns $best_distance]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
memory_hold_margin

estimate_parasitics -placement
report_clock_skew
run_hook clock_tree_repair
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_stage cts
save_stage cts
