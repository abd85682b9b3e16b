source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/patch.odb
set block [ord::get_db_block]
set release [release_instances]

# fill out
# Every filler of the release leaves for now; the finish stage puts back
# those that no new cell covers, under their own names.
set fill [open $out_dir/release_fill.txt w]
set removed_fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $fill [list [$inst getName] $master $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr removed_fill
}
close $fill
puts "place: $removed_fill fillers out"

# release cells locked
set new_cells {}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}

# new cells into free sites
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] is not placed"
  }
}
puts "place: [llength $new_cells] new cells placed"

# neighbours of the new registers
# A new register takes the clock and scan enable nets of the nearest
# release flop that its clock reaches through no gate, and joins the chain
# of the nearest flop on a chain of its clock.
set chains {}
set file [open $out_dir/release_scan.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [lrange $line 1 end]
  }
}
close $file

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set new_registers {}
foreach inst $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  }
}

# the port or gate at the root of a clock net, through the tree's buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set joined {}
foreach inst $new_registers {
  set clock $eco_register_clock
  set clocked ""
  set chained ""
  foreach chain $chains {
    set names [lassign $chain in out chain_clock length]
    if {$chain_clock ne $clock} {
      continue
    }
    foreach name $names {
      set flop [$block findInst $name]
      set gap [distance $inst $flop]
      if {$chained eq "" || $gap < [lindex $chained 0]} {
        set chained [list $gap $flop $in]
      }
      if {($clocked eq "" || $gap < [lindex $clocked 0])
          && [clock_root [[$flop findITerm CLK] getNet]] eq $clock} {
        set clocked [list $gap $flop]
      }
    }
  }
  lassign $clocked gap neighbour
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  puts "place: [$inst getName] clocked and enabled as [$neighbour getName], [format %.1f [microns $gap]] um away"
  lassign $chained gap neighbour chain_in
  dict lappend joined $chain_in [list $neighbour $inst]
}

# stitch
# The new registers of a chain follow the flop nearest to the first of
# them, so that one release flop changes its scan input.
set report [open $out_dir/scan_chains.txt w]
foreach chain $chains {
  set names [lassign $chain in out clock length]
  if {[dict exists $joined $in]} {
    set group [dict get $joined $in]
    set after [lindex [lindex $group 0] 0]
    set position [lsearch -exact $names [$after getName]]
    set inserted [lmap pair $group {lindex $pair 1}]
    if {$position == [llength $names] - 1} {
      error "chain $in would end on a new register"
    }
    set successor [$block findInst [lindex $names [expr {$position + 1}]]]
    set scan_input [$successor findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    foreach inst $inserted {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $scan_input connect $net
    set names [linsert $names [expr {$position + 1}] {*}[lmap inst $inserted {$inst getName}]]
    puts "place: [llength $inserted] registers join chain $in after [$after getName], ahead of [$successor getName]"
  }
  puts $report "$in $out $clock [llength $names] [lindex $names 0] [lindex $names end]"
}
close $report

eco_save place
