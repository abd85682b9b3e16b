# synthesis of a changed top for an ECO, run from the project root. as
# tools/synth.tcl, but the operators are built as the release's run built
# them (LIKE_CHOICES), its registers keep the release's names
# (LIKE_NETLIST), and this run's own choices are written (WRITE_CHOICES)

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set libs $kit/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner libraries
# LVT comes first, so it sets the time unit and gives the flops. SLVT is for
# late paths, RVT for the clock gate wrapper and the port drivers of the SDC
foreach vt {LVT SLVT RVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef $kit/lef/fakeram7_256x32.lef
flow_source $kit/setRC.tcl

# cells
# the platform's small cells stay barred to ease routing. DFFHQx4 and DFFLQx4
# have no scan twin, so the scan swap could not replace them. flops are LVT
# only, and the asynchronous one stays for the reset synchronizers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}

# design
set sources [regexp -all -inline {\S+} $::env(RTL_FILES)]
if {[info exists ::env(BLACKBOX)] && $::env(BLACKBOX) ne ""} {
    read_rtl -top $design -blackbox $::env(BLACKBOX) {*}$sources
} else {
    read_rtl -top $design {*}$sources
}

# registers keep their names and their stored value, so that the sign-off
# RTL check and the equivalence check pair them one to one
if {[info exists ::env(LIKE_NETLIST)]} {
    set_register_policy -like $::env(LIKE_NETLIST) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# the revision's tie cells keep their names for a metal-only fix, the unused
# cell of each pair too
set_dont_touch [get_cells -hierarchical *u_revision_minor*]

read_sdc -read_dir /opt/signoff $::env(SDC)

if {[info exists ::env(LIKE_CHOICES)]} {
    synthesize -stages $out/stages -like $::env(LIKE_CHOICES)
} else {
    synthesize -stages $out/stages
}

write_netlist $out/synth.v
report_results > $out/synth.results.txt
report_estimate > $out/synth.estimate.txt
report_cell_usage -flat > $out/synth.cells.txt
report_checks -path_count 20 > $out/synth.paths.txt
report_self_check > $out/synth.self_check.txt
if {[info exists ::env(WRITE_CHOICES)]} {
    report_choices > $::env(WRITE_CHOICES)
}
