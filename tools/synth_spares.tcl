# synthesis of an ECO's difference onto the kinds of the spare cells, from
# KIT_DIR, DIFFERENCE (the module), SPARE_CELLS (the only cells that may be
# used) and OUT (the netlist) in the environment

set kit $::env(KIT_DIR)
set libs $kit/lib/NLDM
foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $libs/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]
}

# every cell but the spares' kinds is barred
set allowed $::env(SPARE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

read_rtl -top eco_difference $::env(DIFFERENCE)
synthesize -goal area
write_netlist $::env(OUT)
report_cell_usage -flat
