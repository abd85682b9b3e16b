source [file join [file dirname [info script]] common.tcl]

load_stage repair
run_hook detail_place

detailed_placement
optimize_mirroring
improve_placement

# revision tie pairs side by side
# Both cells of each pair are locked beside the placed gate that reads the
# pair's bit while the cells around them are legalized, so that a fix in
# metal only moves one short wire from one cell to the other.
if {[info exists tie_pair_cells]} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $tie_pair_cells [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] {}] $inst
    }
  }
  set taken {}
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
    lassign [$load getLocation] x y
    set x [expr {$x + [[$load getMaster] getWidth]}]
    set width [tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]]
    # pairs whose loads stand close go one after the other in the row
    foreach range [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]] {
      lassign $range start end
      if {$x < $end && $x + $width > $start} {
        set x $end
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach cell [concat [list $used] [lsearch -all -inline -exact -not $cells $used]] {
      $cell setOrient [$load getOrient]
      $cell setLocation $x $y
      $cell setPlacementStatus LOCKED
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
  }
  puts "tie pairs placed beside their loads: [dict size $pairs]"
  detailed_placement
  dict for {bit cells} $pairs {
    foreach cell $cells {
      $cell setPlacementStatus PLACED
    }
  }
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
