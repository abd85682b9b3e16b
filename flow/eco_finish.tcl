source [file join [file dirname [info script]] eco_common.tcl]

load_eco $out_dir/route.odb
set block [ord::get_db_block]
set rules $kit/rcx_patterns.rules
source $out_dir/assign.tcl

# No cell is added, moved or resized, so the release's fill stays as it is
# and no repair runs. The checks below only report.
check_placement -verbose
run_hook eco_finish

eco_save final

extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
write_verilog $out_dir/final.v
report_stage final
report_clock_skew >> $out_dir/final.rpt
report_clock_skew -hold >> $out_dir/final.rpt

# paths through the spare cells that the fix uses
set pins {}
foreach inst [$block getInsts] {
  foreach number [dict get $assign sets] {
    if {[string match spare_${number}_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/D] [get_pins [$inst getName]/QN]
    }
  }
}
report_checks -through [lindex $pins 0] -path_delay min_max -digits 1 > $out_dir/fix_paths.rpt
foreach pin [lrange $pins 1 end] {
  report_checks -through $pin -path_delay min_max -digits 1 >> $out_dir/fix_paths.rpt
}
