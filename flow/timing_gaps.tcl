# A spare flop is unused while each input is on a tie net of its own set and
# its output reaches nothing. Its name gives only the set, never the use.
proc spare_flops {} {
  set unused {}
  set used {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set local [get_name $cell]
    if {![regexp {^spare_(\d+)_} $local -> number]} {
      continue
    }
    set scope [string range $name 0 end-[string length $local]]
    set ties [list ${scope}spare_${number}_tie_low_out ${scope}spare_${number}_tie_high_out]
    set free 1
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      set net_name ""
      if {$net ni {"" NULL}} {
        set net_name [get_full_name $net]
      }
      if {[get_property $pin direction] eq "input"} {
        if {$net_name ni $ties} {
          set free 0
        }
      } elseif {$net_name ne ""} {
        if {[llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne ""} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend unused $name
    } else {
      lappend used $name
    }
  }
  return [list $unused $used]
}

# Unclocked registers and untimed endpoints of the linked design, written to
# path. The pins of unused spare flops are left out, and so is an input port
# that the design leaves unconnected (hprot, hburst), which is listed as an
# unconstrained endpoint once the clock tree is built but has no path. A used
# spare flop counts like any other register.
proc timing_gaps {path} {
  check_setup -verbose -no_clock -unconstrained_endpoints > $path
  lassign [spare_flops] unused used

  set warnings 0
  set names 0
  set gaps 0
  set spare_pins 0
  set unclocked {}
  set section ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[string match Warning:* $line]} {
      incr warnings
      set section [expr {[string match *unclocked* $line] ? "unclocked" : "other"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    incr names
    set instance [file dirname $name]
    if {$instance in $unused} {
      incr spare_pins
      continue
    }
    if {$instance in $used && $section eq "unclocked"} {
      lappend unclocked $instance
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {$net in {"" NULL} || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
        continue
      }
    }
    incr gaps
  }
  close $channel
  if {$warnings > 0 && $names == 0} {
    set gaps $warnings
  }

  set unclocked [lsort -unique $unclocked]
  return [dict create gaps $gaps unused [llength $unused] spare_pins $spare_pins used [llength $used] \
            timed [expr {[llength $used] - [llength $unclocked]}] unclocked $unclocked]
}
