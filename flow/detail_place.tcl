source [file join [file dirname [info script]] common.tcl]

load_stage repair
run_hook detail_place

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# legalizing moves cells, so timing is repaired once more in place
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage placed
save_stage placed
