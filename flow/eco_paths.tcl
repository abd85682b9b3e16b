source [file join [file dirname [info script]] common.tcl]

# the paths that the fix changes, in a routed top timed on its own
# extraction: setup at the slow corner, hold at the fast one. into the two
# registers of the release whose data input the fix changes, into the spare
# flops that hold the new registers, and from them
read_db $out_dir/final.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(PATHS_REPORT) w]
set spares [get_cells -quiet {spare_25_flop spare_28_flop spare_31_flop}]
set groups [list \
  "into irq" -to [get_pins -quiet {u_register_block.u_ahb_slave.irq$_DFF_P_/D}] \
  "into hrdata[8]" -to [get_pins -quiet {u_register_block.u_ahb_slave.hrdata\[8\]$_DFFE_PP_/D}] \
  "into the spare flops" -to [get_pins -quiet -of_objects $spares -filter "direction == input && name == D"] \
  "from the spare flops" -from $spares]
foreach {label direction objects} $groups {
  set path ""
  if {[llength $objects] > 0} {
    set path [lindex [find_timing_paths $direction $objects -path_delay $check -sort_by_slack] 0]
  }
  if {$path eq ""} {
    puts $report [format "%-22s no timed path" $label]
    continue
  }
  puts $report [format "%-22s %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
