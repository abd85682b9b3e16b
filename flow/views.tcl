source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/final.odb
read_timing_views

# The model must not carry the clock port's driver into every arc, so the
# constraints are read with their driving cells left out.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_for_flow
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_for_flow set_driving_cell
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef
run_hook views

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
if {$corner eq "slow" && [info exists top_band_layer]} {

  # the band along the pin edge comes out of the blockage of its layer
  set file [open $out_dir/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set in_obs 0
  set layer ""
  set changed 0
  set kept {}
  foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $layer eq $top_band_layer && [lindex $words 0] eq "RECT"} {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {$y1 < $top_band_height} {
        set y1 $top_band_height
        set changed 1
      }
      set line "     RECT  $x1 $y1 $x2 $y2 ;"
    }
    lappend kept $line
  }
  if {!$changed} {
    error "the abstract has no $top_band_layer blockage over the band"
  }
  set file [open $out_dir/$design.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
