foreach name {KIT_DIR CORNER GAPS_NETLIST GAPS_TOP GAPS_SDC GAPS_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {GAPS_NETLIST GAPS_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) cannot be read"
  }
}
set report $::env(GAPS_REPORT)
file mkdir [file dirname $report]

# cell views of the corner, as flat timing reads them
set kit $::env(KIT_DIR)
set tag [dict get {slow SS fast FF typical TT} $::env(CORNER)]
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}

read_verilog $::env(GAPS_NETLIST)
link_design $::env(GAPS_TOP)
read_sdc $::env(GAPS_SDC)

# the same gap check as flat timing
source [file join [file dirname [info script]] timing_gaps.tcl]
set result [timing_gaps $report]
set unclocked [dict get $result unclocked]
puts "timing gaps: spare flops [dict get $result unused] unused and left out ([dict get $result spare_pins] pins),\
  [dict get $result used] used, [dict get $result timed] of them timed"
foreach name $unclocked {
  puts "timing gaps: used spare flop $name has no clock"
}
set faults {}
if {[llength $unclocked] > 0} {
  lappend faults "used spare flops without a clock [llength $unclocked]"
}
if {[dict get $result gaps] > 0} {
  lappend faults "[dict get $result gaps] constraint gaps in [file tail $report]"
}
if {[llength $faults]} {
  puts "timing gaps FAIL: [join $faults {, }]"
  exit 1
}
puts "timing gaps PASS: every register clocked and every endpoint constrained"
