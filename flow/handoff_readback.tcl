source [file join [file dirname [info script]] common.tcl]

foreach name {READBACK HANDOFF_DIR LAYOUT_DEF READBACK_RESULT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# the views' folder and files carry the hand-off name, which differs from the
# cell's for an ECO of a level (vdec_top_eco1 holds the cell vdec_top)
set handoff_name $design
if {[info exists ::env(HANDOFF_NAME)]} {
  set handoff_name $::env(HANDOFF_NAME)
}
set handoff $::env(HANDOFF_DIR)/$handoff_name
set result_file $::env(READBACK_RESULT)
file mkdir [file dirname $result_file]
set mismatches 0
close [open $result_file w]

# the views and the routed database are timed alike, so their slack must
# agree to the last digit of the report
set tolerance 0.01

proc record {line} {
  set file [open $::result_file a]
  puts $file $line
  close $file
  puts $line
}

proc compare {what matched} {
  if {$matched} {
    record "$what: match"
  } else {
    record "$what: MISMATCH"
    incr ::mismatches
  }
}

proc finish {} {
  if {$::mismatches > 0} {
    error "readback: $::mismatches mismatches"
  }
}

proc um {dbu} {
  return [format %.3f [microns $dbu]]
}

# die and pins of a routed layout, from the head of its DEF
proc layout_pins {def} {
  set file [open $def]
  set die {}
  set pins {}
  set in_pins 0
  set pending {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    } elseif {$line eq "END PINS"} {
      break
    } elseif {$in_pins && [regexp {^- (\S+) .*\+ DIRECTION (\S+)} $line -> name direction]} {
      dict set pins $name direction $direction
      dict set pins $name shapes {}
      set pending {}
    } elseif {$in_pins && [regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend pending [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_pins && [regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "pin $name of $def has orientation $orient, which the read-back does not handle"
      }
      set shapes [dict get $pins $name shapes]
      foreach shape $pending {
        lassign $shape layer x1 y1 x2 y2
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      dict set pins $name shapes $shapes
      set pending {}
    }
  }
  close $file
  if {$die eq "" || $pins eq ""} {
    error "$def has no DIEAREA or no PINS"
  }
  return [list $die $pins]
}

# pins of a LEF macro, each shape moved by the offset
proc abstract_pins {master dx dy} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
    dict set pins [$mterm getName] direction [$mterm getIoType]
    dict set pins [$mterm getName] use [$mterm getSigType]
    dict set pins [$mterm getName] shapes $shapes
  }
  return $pins
}

# size and pins of the abstract against the routed layout; the offset is
# where the macro's origin lies, (0, 0) for the master itself
proc check_abstract {master dx dy} {
  lassign [layout_pins $::env(LAYOUT_DEF)] die layout
  lassign $die x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  compare "$::handoff_name LEF size [um [$master getWidth]] x [um [$master getHeight]] um, layout die [um $width] x [um $height] um" \
    [expr {[$master getWidth] == $width && [$master getHeight] == $height}]

  set abstract [abstract_pins $master [expr {$dx + $x1}] [expr {$dy + $y1}]]
  set missing {}
  set extra {}
  set moved {}
  foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $layout $name]} {
      lappend extra $name
    }
  }
  foreach name [lsort [dict keys $layout]] {
    if {![dict exists $abstract $name]} {
      lappend missing $name
      continue
    }
    set placed [lmap shape [dict get $layout $name shapes] {
      lassign $shape layer a b c d
      list $layer [expr {$a + $dx}] [expr {$b + $dy}] [expr {$c + $dx}] [expr {$d + $dy}]
    }]
    if {[lsort $placed] ne [lsort [dict get $abstract $name shapes]]
        || [dict get $layout $name direction] ne [dict get $abstract $name direction]} {
      lappend moved $name
    }
  }
  set text "$::handoff_name LEF pins [dict size $abstract], layout pins [dict size $layout]"
  if {$missing ne ""} {
    append text ", not in the LEF: [lrange $missing 0 9]"
  }
  if {$extra ne ""} {
    append text ", not in the layout: [lrange $extra 0 9]"
  }
  if {$moved ne ""} {
    append text ", other shape or direction: [lrange $moved 0 9]"
  }
  if {$missing eq "" && $extra eq "" && $moved eq ""} {
    append text ", each with the layout's direction, layer and shape"
  }
  compare $text [expr {$missing eq "" && $extra eq "" && $moved eq ""}]

  # each signal pin must reach an edge, where the chip can meet it
  set edges {west {} east {} south {} north {} inside {}}
  set right [expr {$dx + [$master getWidth]}]
  set top [expr {$dy + [$master getHeight]}]
  dict for {name pin} $abstract {
    if {[dict get $pin use] in {POWER GROUND}} {
      continue
    }
    set edge inside
    foreach shape [dict get $pin shapes] {
      lassign $shape layer x1 y1 x2 y2
      if {$x1 == $dx} {
        set edge west
      } elseif {$x2 == $right} {
        set edge east
      } elseif {$y1 == $dy} {
        set edge south
      } elseif {$y2 == $top} {
        set edge north
      }
    }
    dict lappend edges $edge [regsub {\[\d+\]$} $name {}]
  }
  set text "$::handoff_name signal pins by edge:"
  dict for {edge names} $edges {
    append text " $edge [llength $names]"
    if {$names ne ""} {
      append text " ([join [lsort -unique $names] {, }])"
    }
  }
  compare $text [expr {[dict get $edges inside] eq ""}]
}

# signal ports of the linked netlist, by name and direction
proc netlist_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  return $ports
}

proc compare_ports {what ports} {
  set netlist [netlist_ports]
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $netlist]]] {
    if {![dict exists $ports $name] || ![dict exists $netlist $name]
        || [dict get $ports $name] ne [dict get $netlist $name]} {
      lappend differ $name
    }
  }
  set text "$what [dict size $ports], netlist ports [dict size $netlist]"
  if {$differ ne ""} {
    append text ", differing: [lrange $differ 0 9]"
  } else {
    append text ", same names and directions"
  }
  compare $text [expr {$differ eq ""}]
}

# worst slack of each corner and side, from the group tables of
# report_checks -format slack_only, each after a line "corner NAME max|min"
proc worst_slacks {report} {
  set file [open $report]
  set worst {}
  set key ""
  set in_table 0
  while {[gets $file line] >= 0} {
    if {[regexp {^corner (\S+) (max|min)$} $line -> corner side]} {
      set key "$corner $side"
      set in_table 0
    } elseif {$key ne "" && [string match "----*" $line]} {
      set in_table 1
    } elseif {$in_table && [string trim $line] eq ""} {
      set key ""
      set in_table 0
    } elseif {$in_table} {
      if {![regexp {\s(-?\d+\.\d+)$} $line -> slack]} {
        error "$report: cannot read the slack in '$line'"
      }
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  close $file
  return $worst
}

proc signed {value} {
  return [format %+.2f $value]
}

# worst slack at each corner into a file that worst_slacks reads
proc report_slacks {report corners} {
  file delete -force $report
  foreach corner $corners {
    foreach side {max min} {
      set file [open $report a]
      puts $file "corner $corner $side"
      close $file
      report_checks -path_delay $side -corner $corner -format slack_only >> $report
    }
  }
}

proc read_corner_libraries {corners own} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    if {$own} {
      read_liberty -corner $corner $::handoff/${::handoff_name}_$corner.lib
    }
  }
}

set kind $::env(READBACK)
set corners {slow typical fast}
if {$kind in {database views}} {
  foreach name {VDEC_MODE DATABASE_SLACK} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set mode $::env(VDEC_MODE)
  set sdc $handoff/${handoff_name}_$mode.sdc
}

if {$kind eq "database"} {

  # the routed database as its DEF, with the flow's extraction, in the same
  # timer and under the same constraints as the views
  if {![info exists ::env(LAYOUT_SPEF)]} {
    error "LAYOUT_SPEF is not set"
  }
  read_physical
  read_corner_libraries $corners 0
  read_def $::env(LAYOUT_DEF)
  read_sdc $sdc
  foreach corner $corners {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
  report_slacks $::env(DATABASE_SLACK) $corners
  record "$handoff_name $mode: routed database read from [file tail $::env(LAYOUT_DEF)] and [file tail $::env(LAYOUT_SPEF)] under ${handoff_name}_$mode.sdc"
  finish

} elseif {$kind eq "views"} {
  if {![info exists ::env(ROUTER_SLACK)]} {
    error "ROUTER_SLACK is not set"
  }

  # the level's views, and those of the cells and macros below it
  read_physical
  read_lef $handoff/$handoff_name.lef
  read_corner_libraries $corners 1
  read_verilog $handoff/$handoff_name.v
  link_design $design
  set linked [expr {$handoff_name eq $design ? "" : " as $design"}]
  record "$handoff_name $mode: read $handoff_name.v$linked, [llength [get_cells *]] instances, [dict size [netlist_ports]] ports"

  # the abstract and the timing views, once for both modes
  if {$mode eq "func"} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$handoff_name.lef has no macro $design"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    compare_ports "$handoff_name LEF signal pins" $pins
    if {[info exists ::env(LAYOUT_CHECK)] && $::env(LAYOUT_CHECK)} {
      check_abstract $master 0 0
    }
    foreach corner $corners {
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        compare "$handoff_name Liberty $corner: no cell $design in library ${design}_$corner" 0
        continue
      }
      set pins {}
      foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {![$pin is_bus]} {
          dict set pins [get_name $pin] [get_property $pin direction]
        }
      }
      compare_ports "$handoff_name Liberty $corner pins" $pins
    }
  }

  # constraints and parasitics
  read_sdc $sdc
  set clocks {}
  set ideal {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    if {![$clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  set clocks [lsort $clocks]
  compare "$handoff_name $mode: read ${handoff_name}_$mode.sdc, clocks $clocks, ideal clocks [llength $ideal]" [expr {$ideal eq "" && $clocks ne ""}]
  foreach corner $corners {
    read_spef -corner $corner $handoff/${handoff_name}_$corner.spef
  }

  set report $::env(OUT_DIR)/views_$mode.slack
  report_slacks $report $corners
  set views [worst_slacks $report]
  set database [worst_slacks $::env(DATABASE_SLACK)]
  set router [worst_slacks $::env(ROUTER_SLACK)]
  foreach corner $corners {
    set figures {}
    foreach source {views database} {
      foreach side {max min} {
        if {![dict exists [set $source] "$corner $side"]} {
          error "no $side slack at the $corner corner from the $source"
        }
        lappend figures [dict get [set $source] "$corner $side"]
      }
    }
    lassign $figures setup hold database_setup database_hold
    set text "$handoff_name $mode $corner: ${handoff_name}_$corner.spef, setup [signed $setup] ps, hold [signed $hold] ps;"
    append text " routed database [signed $database_setup] and [signed $database_hold] ps"
    if {[dict exists $router "$corner max"] && [dict exists $router "$corner min"]} {
      append text " (router, flow's constraints: [signed [dict get $router "$corner max"]] and [signed [dict get $router "$corner min"]] ps)"
    }
    compare $text [expr {abs($setup - $database_setup) <= $tolerance && abs($hold - $database_hold) <= $tolerance}]
  }
  finish

} elseif {$kind eq "floorplan"} {

  # a chip floorplan that places the block as a macro
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/$handoff_name.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$handoff_name.lef has no macro $design"
  }
  set margin [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set width [expr {[$master getWidth] + 2 * $margin}]
  set height [expr {[$master getHeight] + 2 * $margin}]
  set chip_def $::env(OUT_DIR)/chip.def
  set file [open $chip_def w]
  puts $file "VERSION 5.8 ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DESIGN chip ;"
  puts $file "UNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;"
  puts $file "DIEAREA ( 0 0 ) ( $width $height ) ;"
  puts $file "COMPONENTS 1 ;"
  puts $file "- u_block $design + FIXED ( $margin $margin ) N ;"
  puts $file "END COMPONENTS"
  puts $file "END DESIGN"
  close $file
  read_def $chip_def
  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  if {$instance eq "NULL"} {
    error "the chip floorplan has no instance u_block"
  }
  set box [$instance getBBox]
  record "$handoff_name floorplan: $handoff_name.lef placed as u_block at ([um $margin], [um $margin]) um in a [um $width] x [um $height] um chip"
  compare "$handoff_name floorplan: u_block spans ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) um" \
    [expr {[$box xMin] == $margin && [$box yMin] == $margin
           && [$box xMax] == $margin + [$master getWidth] && [$box yMax] == $margin + [$master getHeight]}]
  check_abstract $master $margin $margin
  write_def $::env(OUT_DIR)/chip_placed.def
  finish

} else {
  error "READBACK is '$kind', expected database, views or floorplan"
}
