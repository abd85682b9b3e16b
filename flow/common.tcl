foreach name {KIT_DIR DESIGN OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(KIT_DIR)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# a level is a module built with settings of its own: the 1 GHz grade's
# levels build vdec_engine and vdec_top with their own settings files
set level $design
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
source $flow_dir/settings/$level.tcl

# the top reads the placed engine's abstract
if {[info exists engine_master]} {
  foreach name {ENGINE_LEF ENGINE_LIB_SLOW ENGINE_LIB_FAST ENGINE_LIB_TYPICAL} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
}

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

proc read_physical {} {
  global kit macro_masters
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
  }
  if {[info exists ::engine_master]} {
    read_lef $::env(ENGINE_LEF)
  }
}

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# The first Liberty file sets the time unit, so the cells (ps) go ahead of
# the memories (ns). The memories have a typical view only, which serves
# every corner.
proc liberty_files {corner} {
  global kit macro_masters
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach master $macro_masters {
    lappend files $kit/lib/NLDM/$master.lib
  }
  if {[info exists ::engine_master]} {
    set name ENGINE_LIB_[string toupper $corner]
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
    lappend files $::env($name)
  }
  return $files
}

proc read_timing_views {} {
  foreach file [liberty_files $::corner] {
    read_liberty $file
  }
}

# both corners in one session, for the repairs after the clock tree
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_constraints {} {
  global kit dont_use
  if {![info exists ::env(SDC)]} {
    error "SDC is not set"
  }
  read_sdc $::env(SDC)
  source $kit/setRC.tcl
  set_dont_use $dont_use
}

proc load_stage {stage {corners {}}} {
  global out_dir min_layer max_layer
  read_db $out_dir/$stage.odb
  if {$corners eq ""} {
    read_timing_views
  } else {
    read_corner_views $corners
  }
  # behind the tree the port budgets follow the clock arrivals
  if {$stage in {cts route recover final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$stage in {cts route recover final}} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    memory_hold_margin
    set_routing_layers -signal $min_layer-$::signal_top_layer -clock $::clock_min_layer-$::signal_top_layer
  } else {
    set_routing_layers -signal $min_layer-$max_layer
  }
  run_hook load
}

# The memories' views are typical only and their inputs need about 50 ps of
# hold at every corner, so their clock pins get more hold margin than the
# registers. This serves the repairs only and is not part of the SDC.
proc memory_hold_margin {} {
  global macro_masters macro_clock_pin macro_hold_margin
  foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] [get_pins -of_objects $cell -filter "name == $macro_clock_pin"]
    }
  }
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}

proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  if {![file isdirectory $::env(PNR_HOOKS)]} {
    error "PNR_HOOKS $::env(PNR_HOOKS) is not a folder"
  }
  set hook [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc report_stage {stage} {
  global out_dir
  set report $out_dir/$stage.rpt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_$vt
  }
  return ""
}

# Each group is {patterns edge span}, and spans maps a span's name to its
# ends in microns along the edge. Every port must fall in a group.
proc constrain_pins {groups spans} {
  set placed {}
  foreach {patterns edge span} $groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend ports [get_name $port]
      }
    }
    if {$ports eq ""} {
      error "pin group $patterns matches no port"
    }
    lassign [dict get $spans $span] from to
    set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f $from]-[format %.3f $to]
    set placed [concat $placed $ports]
  }
  foreach port [get_ports *] {
    if {[lsearch -exact $placed [get_name $port]] < 0} {
      error "port [get_name $port] is in no pin group"
    }
  }
}
