source [file join [file dirname [info script]] common.tcl]

# the output register's paths in a routed top, timed on its own extraction:
# setup at the slow corner, hold at the fast one. from the spine's word
# registers, the east engines, the output merger's own registers, dec_ready
# and the byte order registers, each to dec_data
read_db $out_dir/final.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(PATHS_REPORT) w]
set endpoints [get_pins -hierarchical u_output_merger.dec_data*/D]
foreach {label from} [list \
    "spine word registers" [get_cells -hierarchical g_west_word*.u_spine_word.main_word*] \
    "east engines" [get_cells {u_engine2 u_engine3}] \
    "merger registers" [get_cells -hierarchical {u_output_merger.skid* u_output_merger.word_ready*}] \
    "dec_ready" [get_ports dec_ready] \
    "byte order registers" [get_cells -quiet -hierarchical u_channel_regs.byte_order*]] {
  if {[llength $from] == 0} {
    puts $report [format "%-22s none in this top" $label]
    continue
  }
  set path [lindex [find_timing_paths -from $from -to $endpoints -path_delay $check -sort_by_slack] 0]
  if {$path eq ""} {
    puts $report [format "%-22s no path to dec_data" $label]
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-22s %7.1f ps  %s -> %s" $label $slack $start $end]
  report_checks -path_delay $check -from $from -to $endpoints -format full_clock_expanded -fields {cap slew fanout} \
    -digits 1 >> [file rootname $::env(PATHS_REPORT)]_[string map {" " _} $label].rpt
}
# the write of the byte order registers, from any start
set flops [get_pins -quiet -hierarchical u_channel_regs.byte_order*/D]
if {[llength $flops] == 0} {
  puts $report [format "%-22s none in this top" "into byte order"]
} else {
  set path [lindex [find_timing_paths -to $flops -path_delay $check -sort_by_slack] 0]
  puts $report [format "%-22s %7.1f ps  %s -> %s" "into byte order" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
