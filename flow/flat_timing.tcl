foreach name {KIT_DIR SDC VDEC_MODE CORNER FLAT_CLOCKS FLAT_REPORT
              FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {SDC FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) cannot be read"
  }
}
set mode $::env(VDEC_MODE)
set corner $::env(CORNER)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# cell and macro views of the corner
# the engine is linked from its netlist, so its abstract view is not read
set kit $::env(KIT_DIR)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# both levels, linked flat
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vdec_top

# a routed netlist also holds taps, fillers and decaps, which have no timing
# view, so they link as empty boxes. any other cell without a view fails
set physical {TAPCELL_* FILLER* DECAP*}
set boxes 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet */$master] ne ""} {
    continue
  }
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    error "[get_full_name $cell] ($master) has no timing view"
  }
  incr boxes
}
set engines [lsort [lmap cell [get_cells -filter "ref_name == vdec_engine" *] {get_full_name $cell}]]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  error "expected the engines u_engine0 to u_engine3, found '$engines'"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# constraints
# after the clock tree the port budgets count from the mean arrival at the
# registers, as at sign-off
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
  error "FLAT_CLOCKS is '$::env(FLAT_CLOCKS)', expected ideal or propagated"
}
# The port budgets count from the mean clock arrival at the top's own
# registers, as at sign-off of the top, where the engines are timing views.
# Flat, the engines' registers would join that mean and move every port
# budget, so they are kept out of all_registers while the constraints are read.
# The SRAMs are kept out too, since sign-off leaves macros out of the mean
# and this session, which reads no LEF, cannot tell them from registers.
rename all_registers all_registers_flat
proc all_registers {args} {
  set registers {}
  foreach object [all_registers_flat {*}$args] {
    if {[string match u_engine* [get_full_name $object]]} {
      continue
    }
    if {[catch {get_cells -quiet -of_objects $object} cell] || $cell eq ""} {
      set cell $object
    }
    if {![string match fakeram* [get_property $cell ref_name]]} {
      lappend registers $object
    }
  }
  return $registers
}
# Sign-off's timer counts an output budget from its reference register's
# late clock arrival for setup and early arrival for hold, with no
# reconvergence credit, where this timer takes the early arrival for setup
# and the late one for hold. Output delays with a reference pin are held back
# while the constraints are read, and set from the clock's edge below.
rename set_output_delay set_output_delay_flat
set referenced_outputs {}
proc set_output_delay {args} {
  if {"-reference_pin" ni $args} {
    return [set_output_delay_flat {*}$args]
  }
  lappend ::referenced_outputs $args
}
read_sdc $::env(SDC)
rename set_output_delay {}
rename set_output_delay_flat set_output_delay
rename all_registers {}
rename all_registers_flat all_registers
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# output budgets against the reference arrival that sign-off takes
set references [dict create]
foreach arguments $referenced_outputs {
  set options {}
  set sides {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        set pin [lindex $arguments [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $values delay ports
  set pin_name [get_full_name $pin]
  set clock_name [get_name [get_clocks $clock]]
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "reference pin $pin_name has no $side arrival of $clock_name"
    }
    set_output_delay -clock $clock -$side {*}$options [expr {$delay - $arrival}] $ports
    dict set references "$clock_name $pin_name" $side [format %.1f $arrival]
  }
}
dict for {key arrivals} $references {
  lassign $key clock_name pin_name
  puts "flat timing $mode $corner reference: $clock_name outputs from $pin_name, arrival $arrivals ps"
}

# a driver with loads and no parasitics would be timed as a bare pin load,
# except a tie cell, whose net is constant
set annotation [file rootname $report].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set channel [open $annotation]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "$annotation: cannot read '$line'"
  }
  if {[get_cells -quiet -of_objects $pin -filter "ref_name =~ TIE*"] ne ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
close $channel

# slack
proc figure {command} {
  with_output_to_variable text $command
  set value [lindex [split [string trim $text] \n] end end]
  if {![string is double -strict $value]} {
    error "cannot read a figure from '$command': $text"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max -digits 1}]
set setup_tns [figure {report_tns -max -digits 1}]
set hold_wns [figure {report_worst_slack -min -digits 1}]
set hold_tns [figure {report_tns -min -digits 1}]

set channel [open $report w]
puts $channel "flat timing of vdec_top with u_engine0 to u_engine3, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS)"
puts $channel "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_ENGINE_NETLIST)"
puts $channel "parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_ENGINE_SPEF)"
puts $channel "setup wns $setup_wns tns $setup_tns"
puts $channel "hold wns $hold_wns tns $hold_tns"
puts $channel "cells without a timing view (taps and fill) $boxes"
puts $channel "drivers with loads and no parasitics [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts $channel "  $name"
}
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# one path named in the environment, to set it beside the flow's and
# sign-off's figures
if {[info exists ::env(FLAT_PATH_TO)]} {
  set options [list -to [get_ports $::env(FLAT_PATH_TO)]]
  if {[info exists ::env(FLAT_PATH_THROUGH)]} {
    lappend options -through [get_pins $::env(FLAT_PATH_THROUGH)]
  }
  set paths [find_timing_paths -path_delay max {*}$options]
  if {[llength $paths] == 0} {
    error "no path to $::env(FLAT_PATH_TO)"
  }
  puts [format "flat timing $mode $corner path: %s to %s, setup slack %.1f ps" \
    [get_full_name [get_property [lindex $paths 0] startpoint]] $::env(FLAT_PATH_TO) [get_property [lindex $paths 0] slack]]
  report_checks -path_delay max {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# unclocked registers and untimed endpoints
# a timer that takes no clock through a clock gate with its test enable held
# at 1 leaves the gated registers of shift mode untimed, and this catches it.
# The spare flops that no fix uses keep their clock pins tied low and are left
# out by their connections (flow/timing_gaps.tcl). A used spare flop is timed
# like any other register, and one left on its tied clock fails here.
source [file join [file dirname [info script]] timing_gaps.tcl]
set gaps [file rootname $report].gaps.txt
set gap_result [timing_gaps $gaps]
set gap_count [dict get $gap_result gaps]
set unclocked_spares [dict get $gap_result unclocked]
puts "flat timing $mode $corner: spare flops [dict get $gap_result unused] unused and left out\
  ([dict get $gap_result spare_pins] pins), [dict get $gap_result used] used, [dict get $gap_result timed] of them timed"
foreach name $unclocked_spares {
  puts "flat timing $mode $corner: used spare flop $name has no clock"
}

# clock arrival
# insertion delay and skew of each clock at the registers of each level and
# at the SRAMs, whose clocks come through their own gates, late and rising
set arrivals [file rootname $report].clocks.txt
set channel [open $arrivals w]
puts $channel [format "%-10s %-34s %6s %9s %9s %9s %9s" clock group pins min mean max skew]
set clock_faults {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set level [expr {[string match u_engine* $name] ? "engine registers" : "top registers"}]
    dict lappend groups $level $pin
  }
  foreach {group pattern} {{engine SRAMs} {u_engine*/u_survivor_memory.bank*.u_sram.u_macro/clk}
                           {top SRAMs} {g_channel*.u_fifo.u_sram.u_macro/clk}} {
    foreach pin [get_pins -quiet $pattern] {
      if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        dict lappend groups $group $pin
      }
    }
  }
  if {[dict size $groups] == 0} {
    lappend clock_faults "$clock reaches no register"
  }
  dict for {group pins} $groups {
    set values {}
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} {
        lappend clock_faults "$clock has no arrival at [get_full_name $pin]"
        continue
      }
      lappend values $value
    }
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-10s %-34s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    puts $channel $line
    puts "flat timing $mode $corner clock: $line"
  }
}
close $channel

# verdict
set faults {}
if {[llength $clock_faults] > 0} {
  lappend faults "clock arrival: [join [lrange $clock_faults 0 4] {, }]"
}
if {$setup_wns < 0} {
  lappend faults "setup"
}
if {$hold_wns < 0} {
  lappend faults "hold"
}
if {[llength $unclocked_spares] > 0} {
  lappend faults "used spare flops without a clock [llength $unclocked_spares]"
}
if {$gap_count > 0} {
  lappend faults "$gap_count constraint gaps in [file tail $gaps]"
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] drivers without parasitics"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line "flat timing $mode $corner: $verdict setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
if {[llength $faults]} {
  append line " ([join $faults {, }])"
}
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}
