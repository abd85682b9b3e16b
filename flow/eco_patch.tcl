source [file join [file dirname [info script]] eco_common.tcl]

load_eco $release_top_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the release's cells, as the later stages and the report compare them
set before {}
set places {}
set file [open $out_dir/release_instances.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  dict set before [$inst getName] $master
  set loads {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  dict set places [$inst getName] [list $x $y [$inst getOrient] [$inst getPlacementStatus] $outputs $loads]
  puts $file [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $file

# functional patch
set ::eco_changed_nets 0
run_hook eco_patch
if {$::eco_changed_nets == 0} {
  error "the patch changed no net"
}
read_constraints

# constant pins
# The netlist update ties single pins of old cells, one tie cell a pin. Ties
# of the patch whose loads lie close together share one cell, so a group of
# up to eight pins within a few microns keeps its first tie and the others go.
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      lappend ties [list $inst [[$inst getMaster] getName] $net $x $y]
    }
  }
}
set reach [expr {$eco_tie_reach * [$block getDbUnitsPerMicron]}]
set kept_ties 0
set shared_ties 0
foreach master [lsort -unique [lmap tie $ties {lindex $tie 1}]] {
  set group {}
  foreach tie [lsort -integer -index 4 [lsort -integer -index 3 [lsearch -all -inline -index 1 $ties $master]]] {
    lassign $tie inst - net x y
    if {[llength $group] > 0} {
      lassign [lindex $group 0] - - keep_net keep_x keep_y
      if {[llength $group] < $eco_tie_loads && abs($x - $keep_x) + abs($y - $keep_y) <= $reach} {
        foreach iterm [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] {
          $iterm disconnect
          $iterm connect $keep_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr shared_ties
        lappend group $tie
        continue
      }
    }
    set group [list $tie]
    incr kept_ties
  }
}
puts "patch: $kept_ties tie cells kept, $shared_ties joined to a neighbour"

# port buffers
# Every input of the release meets a buffer first; pins that the update put
# on an input port's own net move behind that buffer.
set moved_to_buffer 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    } elseif {![dict exists $before [$inst getName]]} {
      lappend others $iterm
    }
  }
  if {$buffer eq "" || [llength $others] == 0} {
    continue
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_to_buffer
  }
}
puts "patch: $moved_to_buffer pins of new cells moved behind port buffers"

# release cells back
# Where the update took out a cell of the release and a new cell now drives
# its net, the release's cell takes that function back if its master can
# compute it from the new cell's inputs (embed), or from them and the new
# cell with some pins tied (split). It stays in its place, and no cell of
# the release is removed for the patch.
set liberty [lsearch -all -inline -glob [liberty_files slow] */asap7sc7p5t_*]
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc nearest_tie {level x y} {
  global block db before eco_tie_reach
  set master [expr {$level ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] tie_x tie_y
    set gap [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best ne "" && [lindex $best 0] <= $eco_tie_reach * [$block getDbUnitsPerMicron]} {
    return [[output_iterm [lindex $best 1]] getNet]
  }
  set tie [odb::dbInst_create $block [$db findMaster $master] eco_revive_tie_[incr ::revive_ties]]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_revive_tie_net_$::revive_ties]
  [output_iterm $tie] connect $net
  return $net
}
proc source_net {name x y} {
  global block
  if {$name eq "0" || $name eq "1"} {
    return [nearest_tie $name $x $y]
  }
  return [$block findNet $name]
}

set revived {}
set ::revive_ties 0
dict for {name master_name} $before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign [dict get $places $name] x y orient placement outputs loads
  if {$outputs != 1} {
    continue
  }

  # the net that now reaches the cell's old loads
  set net NULL
  foreach load $loads {
    lassign $load load_name load_pin
    set load_inst [$block findInst $load_name]
    if {$load_inst ne "NULL" && [[$load_inst findITerm $load_pin] getNet] ne "NULL"} {
      set net [[$load_inst findITerm $load_pin] getNet]
      break
    }
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $before [$driver getName]] || [[$driver getMaster] isSequential]} {
    continue
  }
  set pins {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  set answer [exec python3 [file join $flow_dir eco_revive.py] --liberty {*}$liberty \
    --old $master_name --new [[$driver getMaster] getName] --pins {*}$pins]
  set mapping [lassign $answer kind]
  if {$kind eq "none"} {
    continue
  }
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus $placement
  if {$kind eq "split"} {
    set mapping [lassign $mapping helper_pin ties]
    set helper_net [odb::dbNet_create $block ${name}_term]
    [output_iterm $driver] disconnect
    [output_iterm $driver] connect $helper_net
    [$cell findITerm $helper_pin] connect $helper_net
    foreach tie [split [string range $ties 5 end] ,] {
      lassign [split $tie :] pin level
      set iterm [$driver findITerm $pin]
      $iterm disconnect
      $iterm connect [nearest_tie $level $x $y]
    }
  } else {
    [output_iterm $driver] disconnect
    odb::dbInst_destroy $driver
  }
  foreach pair $mapping {
    lassign [split $pair =] pin source
    [$cell findITerm $pin] connect [source_net $source $x $y]
  }
  [output_iterm $cell] connect $net
  lappend revived "$name $master_name $kind"
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [output_iterm $inst] ne "NULL"
      && [[output_iterm $inst] getNet] eq "NULL"} {
    error "new cell [$inst getName] drives nothing"
  }
}
puts "patch: [llength $revived] cells of the release take their function back"

# wires of the revived cells' nets are drawn again
set file [open $out_dir/revived.txt w]
foreach line $revived {
  set cell [$block findInst [lindex $line 0]]
  puts $file [list [$cell getName] [[$cell getMaster] getName]]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $file

# buffer trees keep their loads
# The update puts pins on the root net of a signal that repair had
# buffered, while the pins that they replace stood on the tree's leaves.
# Each pin that is new on a net of such a tree moves to the net of the tree
# nearest to it that holds fewer loads than in the release, so no buffer
# drives more than it did.
proc release_buffer {inst} {
  global before
  return [expr {$inst ne "NULL" && [dict exists $before [$inst getName]]
                && [regexp {^BUF} [[$inst getMaster] getName]]}]
}
set done_trees {}
set balanced 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![dict exists $before [$driver getName]]} {
    continue
  }
  set release_count [llength [lindex [dict get $places [$driver getName]] 5]]
  if {[llength [$net getITerms]] - 1 <= $release_count} {
    continue
  }

  # root of the tree, up through the release's buffers
  set root $net
  while {1} {
    set first [$root getFirstOutput]
    if {$first eq "NULL" || ![release_buffer [$first getInst]]} {
      break
    }
    set root [[[$first getInst] findITerm A] getNet]
  }
  if {[$root getFirstOutput] eq "NULL"} {
    continue
  }
  if {[dict exists $done_trees [$root getName]]} {
    continue
  }
  dict set done_trees [$root getName] 1

  # nets of the tree and their room
  set tree {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set tree_net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree $tree_net
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isOutputSignal] && [release_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $tree] < 2} {
    continue
  }
  set room {}
  set moving {}
  foreach tree_net $tree {
    set tree_driver [[$tree_net getFirstOutput] getInst]
    set release_pins {}
    foreach load [lindex [dict get $places [$tree_driver getName]] 5] {
      dict set release_pins $load 1
    }
    set loads 0
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![dict exists $release_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
        lappend moving $iterm
      }
    }
    dict set room [$tree_net getName] [expr {[dict size $release_pins] - $loads}]
  }
  foreach iterm $moving {
    if {[dict get $room [[$iterm getNet] getName]] >= 0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best [list 0 [$iterm getNet]]
    foreach tree_net $tree {
      if {[dict get $room [$tree_net getName]] <= 0} {
        continue
      }
      lassign [[[$tree_net getFirstOutput] getInst] getLocation] driver_x driver_y
      set gap [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[lindex $best 1] eq [$iterm getNet] || $gap < [lindex $best 0]} {
        set best [list $gap $tree_net]
      }
    }
    set target [lindex $best 1]
    if {$target ne [$iterm getNet]} {
      dict incr room [[$iterm getNet] getName] 1
      dict incr room [$target getName] -1
      $iterm disconnect
      $iterm connect $target
      incr balanced
    }
  }
}
puts "patch: $balanced pins moved within the release's buffer trees"

# new registers take their scan twin in place; the place stage stitches them
set enable_net [[$block findBTerm $scan_enable] getNet]
set added {}
set new_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    lappend added [$inst getName]
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name.scan]
  $twin setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  lappend added $name
  lappend new_registers $name
}

# what came and what went
set removed {}
set changed {}
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] [[$inst getMaster] getName]
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend removed "$name $master"
  } elseif {[dict get $after $name] ne $master} {
    lappend changed "$name $master [dict get $after $name]"
  }
}
set report [open $out_dir/patch.txt w]
puts $report "nets with other pins: $::eco_changed_nets"
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
puts $report "cells changed: [llength $changed]"
puts $report "new registers: [llength $new_registers]"
foreach line $revived {
  puts $report "revived $line"
}
foreach name $added {
  puts $report "added [list $name] [dict get $after $name]"
}
foreach line $removed {
  puts $report "removed $line"
}
foreach line $changed {
  puts $report "changed $line"
}
close $report
puts "patch: [llength $added] cells added, [llength $removed] removed, [llength $changed] changed, $::eco_changed_nets nets with other pins"

eco_save patch
