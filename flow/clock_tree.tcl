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
# well ahead of the registers. Each SRAM is clocked through its own clock
# gate, so the gate's clock pin is taken off here, with the SRAM behind it,
# and joined to the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set driver [[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate of its own"
  }
  set gate [$driver getInst]
  set iterm [$gate findITerm CLK]
  lappend memory_clocks [list $iterm [$iterm getNet] $inst]
  $iterm disconnect
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# memories onto the register tree
# Each memory's clock gate is sized up for the memory's 25 fF clock pin,
# which the design's own gate drives in 67 ps at the fast corner. It is
# placed beside the memory's clock pin and fed by
# a buffer of its own, a copy of the nearest leaf buffer whose input is taken
# memory_clock_levels above that leaf's input. Each level takes one buffer
# stage off the memory's clock arrival, to set it against the gate's own
# delay and the 50 ps of hold that the memory's inputs need. Only leaves
# that reach the root through buffers alone qualify, never one behind a
# clock gate.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_levels_up {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

if {![info exists memory_branch_pitch]} {
  set memory_taps {}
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
  foreach entry $memory_clocks {
    lassign $entry iterm root memory
    set gate [$iterm getInst]
    $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate_cell]
    lassign [[$memory findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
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
    set source [tree_levels_up [[$best findITerm A] getNet] $memory_clock_levels]
    set name [string map {. _ \\ {} [ _ ] _} [$memory getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$name]
    lappend memory_taps [list $buffer [[$best findITerm A] getNet] $memory]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [[$memory findITerm $macro_clock_pin] getNet] setSigType CLOCK
    # gate beside the pin, just off the memory's edge, and its buffer beside it
    set box [$memory getBBox]
    set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
    set gate_width [[$gate getMaster] getWidth]
    set buffer_width [[$buffer getMaster] getWidth]
    if {$west} {
      set gate_x [expr {[$box xMin] - $gate_width}]
      set buffer_x [expr {$gate_x - $buffer_width}]
    } else {
      set gate_x [$box xMax]
      set buffer_x [expr {$gate_x + $gate_width}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock of %s through %s from %s, %d levels above a copy of %s, %.1f um away" \
      [$memory getName] [$gate getName] [$source getName] $memory_clock_levels [$best getName] [microns $best_distance]]
  }
  detailed_placement
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
memory_hold_margin

estimate_parasitics -placement

# memories on clock branches of their own
if {[info exists memory_branch_pitch]} {
  source $flow_dir/memory_branch.tcl
}

# timed tap of the memories' clocks
# Counted in levels, the tap can reach a net whose driver lies 200 to 300 um
# away, and in some placements that wire clocks the SRAMs late. Where a lead
# is set, each memory's buffer takes, of the nets from its leaf's input up to
# memory_clock_levels above it, the one whose arrival at the memory's clock
# pin comes nearest the registers' mean arrival less the lead. A net so far
# away that the buffer's input would pass memory_clock_slew is not taken:
# its wire broke the 150 ps transition limit at sign-off.
if {[info exists memory_clock_lead] && ![info exists memory_branch_pitch]} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    # spare flops sit on a tied clock and have no arrival
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters
        && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_clock_lead}]
  foreach tap $memory_taps {
    lassign $tap buffer leaf_input memory
    set clock_pin [get_pins -of_objects [get_cells [$memory getName]] -filter "name == $macro_clock_pin"]
    set input [$buffer findITerm A]
    set best ""
    set tried {}
    for {set level 0} {$level <= $memory_clock_levels} {incr level} {
      set source [tree_levels_up $leaf_input $level]
      if {$source in $tried} {
        continue
      }
      lappend tried $source
      $input disconnect
      $input connect $source
      estimate_parasitics -placement
      set arrival [get_property $clock_pin arrival_max_rise]
      set slew [get_property [get_pins -of_objects [get_cells [$buffer getName]] -filter "name == A"] slew_max_rise]
      set miss [expr {abs($arrival - $target)}]
      if {$level > 0 && $slew > $memory_clock_slew} {
        continue
      }
      if {$best eq "" || $miss < [lindex $best 2]} {
        set best [list $source $arrival $miss $level $slew]
      }
    }
    lassign $best source arrival miss level slew
    $input disconnect
    $input connect $source
    puts [format "timed tap of %s: %s, %d levels above its leaf, arrival %.1f ps for %.1f ps (registers' mean less %.1f), input slew %.1f ps" \
      [$memory getName] [$source getName] $level $arrival $target $memory_clock_lead $slew]
  }
  estimate_parasitics -placement
}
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
