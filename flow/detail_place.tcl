source [file join [file dirname [info script]] common.tcl]

load_stage repair
run_hook detail_place

detailed_placement
optimize_mirroring
improve_placement

# revision tie pairs side by side
# Both cells of each pair are locked beside the placed gate that reads the
# pair's bit, and the cells around them are legalized, so that a fix in
# metal only moves one short wire from one cell to the other. They stay
# locked, as the spare cells are fixed, because the legalizing after each
# later repair would otherwise part them again.
if {[info exists tie_pair_cells]} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $tie_pair_cells [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] {}] $inst
    }
  }

  # row spans, and the stretches of each row that legalizing cannot clear
  set block [ord::get_db_block]
  set spans {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
    set row_offset [expr {[$box yMin] % $row_height}]
  }
  set blocked {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    for {set y [expr {[$box yMin] - ([$box yMin] - $row_offset) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }

  dict for {bit cells} $pairs {
    set used ""
    set load ""
    foreach cell $cells {
      set net [[$cell getFirstOutput] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $cell && [$iterm isInputSignal]} {
          set used $cell
          set load [$iterm getInst]
        }
      }
    }
    if {[llength $cells] != 2 || $used eq ""} {
      error "tie pair $bit has [llength $cells] cells and [expr {$used eq "" ? "no" : "one"}] load"
    }

    # the nearest free stretch of a row to the load's east edge, within
    # three rows and 20 um
    lassign [$load getLocation] load_x load_y
    set load_x [expr {$load_x + [[$load getMaster] getWidth]}]
    set width [tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]]
    set reach [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron] / $site_width}]
    set spot ""
    foreach rows_away {0 1 -1 2 -2 3 -3} {
      set y [expr {$load_y + $rows_away * $row_height}]
      if {![dict exists $spans $y]} {
        continue
      }
      for {set step 0} {$step <= 2 * $reach && $spot eq ""} {incr step} {
        set x [expr {$load_x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        set inside 0
        foreach span [dict get $spans $y] {
          lassign $span start end
          if {$x >= $start && $x + $width <= $end} {
            set inside 1
          }
        }
        set free $inside
        foreach range [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}] {
          lassign $range start end
          if {$x < $end && $x + $width > $start} {
            set free 0
          }
        }
        if {$free} {
          set spot [list $x $y]
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      error "no free stretch of row near the load of tie pair $bit"
    }
    lassign $spot x y
    dict lappend blocked $y [list $x [expr {$x + $width}]]
    foreach cell [concat [list $used] [lsearch -all -inline -exact -not $cells $used]] {
      $cell setOrient [dict get $orients $y]
      $cell setLocation $x $y
      $cell setPlacementStatus LOCKED
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
  }
  puts "tie pairs placed beside their loads: [dict size $pairs]"
  detailed_placement
}

check_placement -verbose

# legalizing moves cells, so timing is repaired once more in place
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage placed
save_stage placed
