# clock branches of the memories
# Each memory's clock gate gets a chain of clock buffers of its own from the
# root buffer's net, laid along the channel between the engine columns, the
# spine and the west strip. The chain is built with the fewest buffers that
# the wire allows and with up to memory_branch_extra more, and the count
# whose arrival at the memory's clock pin comes nearest the registers' mean
# less memory_clock_lead is kept. Every count is a branch of its own, so no
# placement can leave a memory at a leaf of the register tree.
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

# channel and spine from the engines' outlines
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engine_boxes [$inst getBBox]
  }
}
if {[llength $engine_boxes] != 4} {
  error "the memory branches need four engines, found [llength $engine_boxes]"
}
set west_edges {}
set east_edges {}
set south_edges {}
set north_edges {}
foreach box $engine_boxes {
  lappend west_edges [$box xMin]
  lappend east_edges [$box xMax]
  lappend south_edges [$box yMin]
  lappend north_edges [$box yMax]
}
set channel_x [expr {([lindex [lsort -integer $west_edges] end] + [lindex [lsort -integer $east_edges] 0]) / 2}]
set spine_y [expr {([lindex [lsort -integer $north_edges] 1] + [lindex [lsort -integer $south_edges] 2]) / 2}]

set branch_master [[ord::get_db] findMaster $memory_branch_buffer]
set pitch [expr {round($memory_branch_pitch * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# a point at a given length along a path of corners
proc path_point {corners length} {
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $segment && $segment > 0} {
      set fraction [expr {double($length) / $segment}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set length [expr {$length - $segment}]
  }
  return [lrange $corners end-1 end]
}

proc path_length {corners} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# count buffers along the path, the first beside the root buffer, each
# driving an equal share of the wire; returns the buffers
proc build_branch {name source gate_pin corners count} {
  global block branch_master
  set length [path_length $corners]
  set buffers {}
  set input $source
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $branch_master clkbuf_branch_${name}_$stage]
    set net [odb::dbNet_create $block clknet_branch_${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    lassign [path_point $corners [expr {$length * ($stage - 1) / $count}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input $net
  }
  $gate_pin connect $input
  return $buffers
}

proc remove_branch {buffers gate_pin} {
  $gate_pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# the worst transition at the branch's clock inputs, the gate's included
proc branch_slew {buffers gate} {
  set slew 0
  foreach {inst pin_name} [concat {*}[lmap buffer $buffers {list $buffer A}] [list $gate CLK]] {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return $slew
}

set root_buffer ""
foreach entry $memory_clocks {
  lassign $entry iterm root memory
  foreach load [$root getITerms] {
    if {[[[$load getInst] getMaster] getName] eq $clock_root_buffer} {
      set root_buffer [$load getInst]
    }
  }
}
if {$root_buffer eq ""} {
  error "no $clock_root_buffer on the clock root of the memories"
}
set source [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y

foreach entry $memory_clocks {
  lassign $entry iterm root memory
  set gate [$iterm getInst]
  $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate_cell]
  lassign [[$memory findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
  [[$memory findITerm $macro_clock_pin] getNet] setSigType CLOCK

  # gate beside the pin, just off the memory's edge
  set box [$memory getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set gate_x [expr {[$box xMin] - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [$box xMax]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED

  set corners [list $root_x $root_y $channel_x $root_y $channel_x $spine_y $gate_x $spine_y $gate_x $pin_y]
  set length [path_length $corners]
  set fewest [expr {max(1, ($length + $pitch - 1) / $pitch)}]
  set name [string map {. _ \\ {} [ _ ] _} [$memory getName]]
  set clock_pin [get_pins -of_objects [get_cells [$memory getName]] -filter "name == $macro_clock_pin"]
  set best ""
  for {set count $fewest} {$count <= $fewest + $memory_branch_extra} {incr count} {
    set buffers [build_branch $name $source $iterm $corners $count]
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    set slew [branch_slew $buffers $gate]
    remove_branch $buffers $iterm
    set miss [expr {abs($arrival - $target)}]
    puts [format "  %s with %d buffers: arrival %.1f ps, slew %.1f ps" [$memory getName] $count $arrival $slew]
    if {$slew > $memory_clock_slew} {
      continue
    }
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $count $miss $arrival $slew]
    }
  }
  if {$best eq ""} {
    error "no branch for [$memory getName] keeps its slew within $memory_clock_slew ps"
  }
  lassign $best count miss arrival slew
  build_branch $name $source $iterm $corners $count
  puts [format "clock branch of %s: %d %s from %s over %.1f um to %s, arrival %.1f ps for %.1f ps (registers' mean less %.1f), worst slew %.1f ps" \
    [$memory getName] $count $memory_branch_buffer [$source getName] [microns $length] [$gate getName] \
    $arrival $target $memory_clock_lead $slew]
}
detailed_placement
estimate_parasitics -placement
foreach entry $memory_clocks {
  lassign $entry iterm root memory
  set clock_pin [get_pins -of_objects [get_cells [$memory getName]] -filter "name == $macro_clock_pin"]
  puts [format "clock of %s after legalizing: arrival %.1f ps for %.1f ps" [$memory getName] \
    [get_property $clock_pin arrival_max_rise] $target]
}
