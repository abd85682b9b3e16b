source [file join [file dirname [info script]] common.tcl]

foreach name {STAGE SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set stage $::env(STAGE)
set problems 0

proc problem {text} {
  incr ::problems
  puts "check $::stage: $text"
}

read_db $out_dir/$stage.odb
read_timing_views

# constraints that match nothing
# every query of the SDC is counted; -quiet marks one that may be empty
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_check_$command
  proc $command {args} [string map [list @ $command] {
    set found [sdc_check_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      problem "SDC query matches nothing: @ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_check_$command $command
}

# unconstrained endpoints and other gaps
# The clock pins of the spare flops are tied low until a fix uses them, so
# they are left out of the unclocked pins by name.
set setup_report $out_dir/$stage.check_setup.txt
check_setup -verbose > $setup_report
set report [open $setup_report]
set warnings {}
foreach line [split [read $report] \n] {
  if {[string match "Warning:*" $line]} {
    lappend warnings [list [string trim [string range $line 8 end]] {}]
  } elseif {[string trim $line] ne "" && $warnings ne ""} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  }
}
close $report
set spare_pins 0
foreach warning $warnings {
  lassign $warning text names
  if {![string match "*unclocked register/latch pin*" $text]} {
    problem "check_setup: $text"
    continue
  }
  set others [lsearch -all -inline -not -glob $names spare_*]
  incr spare_pins [expr {[llength $names] - [llength $others]}]
  if {$others ne ""} {
    problem "check_setup: [llength $others] unclocked register/latch pins besides the spares' ([lindex $others 0] first)"
  }
}
puts "check $stage: $spare_pins clock pins of spare flops left out"

# macros
# a macro must be fixed, inside the core, on the manufacturing grid, clear
# of the others, and only mirrored, because its pins are on M4
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    problem "macro $name is turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    problem "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        problem "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  problem "[expr {$unconnected - 10}] more supply pins are not connected"
}
# before legalization the cells are off their rails, so only the grid itself
# is checked then
set grid_mode {}
if {$stage ni {placed cts route final}} {
  set grid_mode -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$grid_mode} message]} {
    problem "grid of [$net getName]: $message"
  }
}

puts "stage check [expr {$problems ? "FAIL" : "PASS"}]: $design $stage, $problems problems, [llength $macros] macros"
if {$problems} {
  exit 1
}
