source [file join [file dirname [info script]] common.tcl]

load_stage global
run_hook repair

estimate_parasitics -placement
report_worst_slack -max

# ports get their own buffers, so the abstract shows one small load at each input
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_stage repair
save_stage repair
