source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings eco.tcl]

# a saved database of the ECO or of the release, timed as the release's
# routed stages are
proc load_eco {odb {corners {}}} {
  global min_layer
  read_db $odb
  if {$corners eq ""} {
    read_timing_views
  } else {
    read_corner_views $corners
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
  memory_hold_margin
  set_routing_layers -signal $min_layer-$::signal_top_layer -clock $::clock_min_layer-$::signal_top_layer
  run_hook load
}

proc eco_save {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}
