source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/placed.odb
read_timing_views

# The model must not carry the clock port's driver into every arc, so the
# constraints are read with their driving cells left out.
rename set_driving_cell set_driving_cell_for_flow
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_for_flow set_driving_cell
run_hook abstract

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
