source [file join [file dirname [info script]] common.tcl]

load_stage grid
run_hook spares

set block [ord::get_db_block]
set db [ord::get_db]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set core [$block getCoreArea]

# set outline: the wider of its two rows
set set_width 0
foreach members $spare_rows {
  set width 0
  foreach member $members {
    set width [expr {$width + [[$db findMaster [lindex $member 1]] getWidth]}]
  }
  set set_width [expr {max($set_width, $width)}]
}

# free stretches of every row, keyed by the row's y, in database units
set free {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc take_out {y from to} {
  global free
  if {![dict exists $free $y]} {
    return
  }
  set kept {}
  foreach stretch [dict get $free $y] {
    lassign $stretch start end
    if {$to <= $start || $from >= $end} {
      lappend kept $stretch
      continue
    }
    if {$from > $start} {
      lappend kept [list $start $from]
    }
    if {$to < $end} {
      lappend kept [list $to $end]
    }
  }
  dict set free $y $kept
}

# taps and macros
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach y [dict keys $free] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take_out $y [$box xMin] [$box xMax]
    }
  }
}

# One set for each tile of the pitch, in the two free rows that put its
# centre nearest the tile's centre. The centre may lie anywhere in the tile,
# so a set can reach into a channel narrower than the tile.
set pitch [expr {round($spare_pitch * [$block getDbUnitsPerMicron])}]
set rows_y [lsort -integer [dict keys $free]]
set sets 0
set tiles 0
for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
  for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
    incr tiles
    set centre_x [expr {$tile_x + $pitch / 2}]
    set centre_y [expr {$tile_y + $pitch / 2}]
    set best {}
    foreach y $rows_y {
      set upper [expr {$y + $row_height}]
      if {$upper < $tile_y || $upper >= $tile_y + $pitch || ![dict exists $free $upper]} {
        continue
      }
      foreach lower_stretch [dict get $free $y] {
        foreach upper_stretch [dict get $free $upper] {
          set low [expr {max([lindex $lower_stretch 0], [lindex $upper_stretch 0], $tile_x - $set_width / 2)}]
          set high [expr {min([lindex $lower_stretch 1], [lindex $upper_stretch 1]) - $set_width}]
          set high [expr {min($high, $tile_x + $pitch - $set_width / 2)}]
          set x [expr {min(max($centre_x - $set_width / 2, $low), $high)}]
          set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
          if {$x > $high} {
            set x [expr {$x - $site_width}]
          }
          if {$x < $low || $x > $high} {
            continue
          }
          set cost [expr {abs($x + $set_width / 2 - $centre_x) + abs($upper - $centre_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }

    # members west to east in each row, with the row's orientation
    lassign $best cost set_x set_y
    set y $set_y
    foreach members $spare_rows {
      set x $set_x
      foreach member $members {
        lassign $member kind master
        place_inst -name spare_${sets}_$kind -cell $master -status FIXED -orientation [dict get $row_orient $y] \
          -location [list [microns $x] [microns $y]]
        set x [expr {$x + [[$db findMaster $master] getWidth]}]
      }
      take_out $y $set_x [expr {$set_x + $set_width}]
      set y [expr {$y + $row_height}]
    }

    # Tie cells drive nets of their own, and every input of a gate goes to
    # the tie named beside it. Outputs stay open. A net may not share its
    # name with an instance in the netlist.
    foreach member [concat {*}$spare_rows] {
      lassign $member kind master tie
      set inst [$block findInst spare_${sets}_$kind]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie eq "" && [$mterm getIoType] eq "OUTPUT"} {
          make_net spare_${sets}_${kind}_out
          connect_pin spare_${sets}_${kind}_out spare_${sets}_$kind/[$mterm getName]
        }
      }
    }
    foreach member [concat {*}$spare_rows] {
      lassign $member kind master tie
      set inst [$block findInst spare_${sets}_$kind]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {$tie ne "" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          connect_pin spare_${sets}_${tie}_out spare_${sets}_$kind/[$mterm getName]
        }
      }
    }
    incr sets
  }
}

global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# summary
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set summary [open $out_dir/spares.txt w]
puts $summary [format "%d sets in %d tiles of %.1f um, %d cells, %.1f um2" $sets $tiles $spare_pitch $cells $area]
close $summary
puts [format "spares: %d sets in %d tiles of %.1f um, %d cells, %.1f um2" $sets $tiles $spare_pitch $cells $area]

save_stage spares
