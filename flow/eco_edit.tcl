source [file join [file dirname [info script]] eco_common.tcl]

load_eco $release_top_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $out_dir/assign.tcl
set changed {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the release"
  }
  return $net
}

proc touch {net {how gained}} {
  global changed
  dict set changed [$net getName] $how [expr {[dict exists $changed [$net getName] $how] ?
    [dict get $changed [$net getName] $how] + 1 : 1}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the release"
  }
  return $inst
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# move a pin from its net to another
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old lost
    $iterm disconnect
  }
  $iterm connect $net
  touch $net gained
}

# revision
# The cells of the revision as the release's layout holds them, then each
# bit that changes takes the loads of its net to the tie cell named for it.
foreach inst [$block getInsts] {
  if {[string match *u_revision_minor* [$inst getName]]} {
    lassign [place_of $inst] x y
    puts [format "edit: revision cell %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
foreach move [dict get $revision move_loads] {
  set from [find_net [dict get $move from]]
  set to [find_net [dict get $move to]]
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm $to
      incr moved
    }
  }
  puts "edit: revision bit [dict get $move bit] moves $moved loads to [dict get $move cell]"
}

# the chosen sets may change
foreach number [dict get $assign sets] {
  foreach net [$block getNets] {
    if {[string match spare_${number}_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${number}_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# nets of the difference
# Inputs are nets of the release, outputs the data pins of registers, and
# the rest new nets named after the patch's wires.
set net_of {}
set new_nets 0
proc difference_net {port} {
  global net_of assign block new_nets
  if {[dict exists $net_of $port]} {
    return [dict get $net_of $port]
  }
  set nets [dict get $assign nets]
  if {[dict exists $nets $port net]} {
    set net [find_net [dict get $nets $port net]]
  } elseif {[dict exists $nets $port constant]} {
    error "constant $port reaches a pin that is not tied in its set"
  } else {
    set net [odb::dbNet_create $block eco_$port]
    incr new_nets
    touch $net new
  }
  dict set net_of $port $net
  return $net
}

foreach cell [dict get $assign cells] {
  set inst [find_inst [dict get $cell spare]]
  dict for {pin spec} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {[dict exists $spec tie]} {
      set tie [find_net [dict get $spec tie]]
      if {[$iterm getNet] ne $tie} {
        rewire $iterm $tie
      }
      continue
    }
    set port [dict get $spec net]
    set nets [dict get $assign nets]
    if {[dict exists $nets $port constant]} {
      set value [expr {[dict get $nets $port constant] ? "high" : "low"}]
      set number [lindex [split [dict get $cell spare] _] 1]
      rewire $iterm [find_net spare_${number}_tie_${value}_out]
      continue
    }
    rewire $iterm [difference_net $port]
  }
  puts "edit: [dict get $cell kind] [dict get $cell cell] on [dict get $cell spare]"
}

# registers of the release with a new data input
dict for {port spec} [dict get $assign nets] {
  if {[dict exists $spec register] && ![dict exists $spec new]} {
    set iterm [[find_inst [dict get $spec register]] findITerm [dict get $spec pin]]
    rewire $iterm [difference_net $port]
    puts "edit: [dict get $spec register] takes its data from the difference"
  }
}

# new registers on spare flops
# Each is clocked from the leaf of the fabric clock tree nearest to it among
# those that clock the interrupt registers, and takes the scan enable of the
# nearest flop of its chain.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match $eco_clock_leaf_registers [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] [place_of [[$net getFirstOutput] getInst]]
  }
}
if {[dict size $leaves] == 0} {
  error "no register matches $eco_clock_leaf_registers"
}
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {[string match *$eco_register_clock* [$clock getName]]} {
      lappend chain_flops $inst
    }
  }
}

set used_flops {}
foreach register [dict get $assign registers] {
  set inst [find_inst [dict get $register spare]]
  set here [place_of $inst]
  rewire [$inst findITerm D] [difference_net [dict get $register data]]
  dict for {pin port} [dict get $register outputs] {
    rewire [$inst findITerm $pin] [difference_net $port]
  }
  set best ""
  dict for {name place} $leaves {
    if {$best eq "" || [distance $place $here] < [lindex $best 1]} {
      set best [list $name [distance $place $here]]
    }
  }
  rewire [$inst findITerm CLK] [find_net [lindex $best 0]]
  set nearest ""
  foreach flop $chain_flops {
    set d [distance [place_of $flop] $here]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $flop $d]
    }
  }
  rewire [$inst findITerm SE] [[[lindex $nearest 0] findITerm SE] getNet]
  lappend used_flops $inst
  puts [format "edit: register %s on %s, clock %s (%.1f um), scan enable from %s" [dict get $register register] \
    [$inst getName] [lindex $best 0] [expr {double([lindex $best 1]) / $dbu}] [[lindex $nearest 0] getName]]
}

# scan
# The chain of the fabric clock is traced from its input, and the new flops
# go in at the link whose flops lie nearest to them, one after another.
# Repair may have put buffers on the links and at the ports, so a link is
# followed through buffers and inverters to the next scan input.
proc next_link {net} {
  global eco_scan_out
  set stack [list $net]
  set seen {}
  set found {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $eco_scan_out} {
        lappend found [list port [$bterm getName] $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $net]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "a scan link reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set order {}
set link [next_link [[$block findBTerm $eco_scan_in] getNet]]
while {[lindex $link 0] eq "flop"} {
  lappend order [lindex $link 1]
  set link [next_link [[[lindex $link 1] findITerm QN] getNet]]
}
puts "edit: traced [llength $order] flops, last [expr {[llength $order] ? [[lindex $order end] getName] : {none}}], ends at {$link}"
if {$link eq "" || [lindex $link 1] ne $eco_scan_out} {
  error "the chain from $eco_scan_in does not end at $eco_scan_out"
}
puts "edit: the chain from $eco_scan_in holds [llength $order] flops"

set first [lindex $used_flops 0]
set centre [place_of $first]
set best ""
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set a [place_of [lindex $order $index]]
  set b [place_of [lindex $order [expr {$index + 1}]]]
  set cost [expr {[distance $a $centre] + [distance $centre $b] - [distance $a $b]}]
  # the link's net is routed anew, so one with wire above the fix's layers
  # is passed over
  set link [string map {\\ {}} [[[[lindex $order [expr {$index + 1}]] findITerm SI] getNet] getName]]
  if {[dict exists $high_nets $link]} {
    continue
  }
  if {$best eq "" || $cost < [lindex $best 1]} {
    set best [list $index $cost]
  }
}
set index [lindex $best 0]
set before [lindex $order $index]
set after [lindex $order [expr {$index + 1}]]
set previous [[$after findITerm SI] getNet]
foreach flop $used_flops {
  rewire [$flop findITerm SI] $previous
  set previous [[$flop findITerm QN] getNet]
}
rewire [$after findITerm SI] $previous
set length [expr {[llength $order] + [llength $used_flops]}]
puts "edit: [llength $used_flops] flops go in between [$before getName] and [$after getName]; the chain holds $length flops"

# the release's chain list with this chain's new length, as the scan-shift
# check reads it
set source [open $release_top_dir/scan_chains.txt]
set file [open $out_dir/scan_chains.txt w]
while {[gets $source line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq $eco_scan_in} {
    set line [join [lreplace $words 3 3 $length] " "]
  }
  puts $file $line
}
close $source
close $file

set file [open $out_dir/chain.txt w]
puts $file [list $eco_scan_in $eco_scan_out $length [lrange $order 0 $index] [lmap flop $used_flops {$flop getName}] \
  [lrange $order [expr {$index + 1}] end]]
close $file

# the chosen sets are kept again
foreach number [dict get $assign sets] {
  foreach net [$block getNets] {
    if {[string match spare_${number}_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${number}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

set file [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set how [dict get $changed $name]
  set counts {}
  foreach kind {new gained lost} {
    lappend counts [expr {[dict exists $how $kind] ? [dict get $how $kind] : 0}]
  }
  puts $file "$name [join $counts]"
}
close $file
puts "edit: $new_nets new nets, [dict size $changed] nets changed"
eco_save edit
