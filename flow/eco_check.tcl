source [file join [file dirname [info script]] eco_common.tcl]

# the router's check of a saved stage of the fix, as the route stage runs it
load_eco $::env(ECO_CHECK_ODB)
run_hook eco_route_check
