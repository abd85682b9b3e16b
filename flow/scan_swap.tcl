source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
run_hook scan_swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable has no net"
}

# Every flop with a scan twin is replaced in place. The twin's QN is the
# inverse of D like the flop's own, so the function is unchanged. Flops
# without a twin (the asynchronous reset synchronizers) stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^DFF[HL]Q} [$master getName]]} {
      error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name.scan]
  $scan_inst setOrient [$inst getOrient]
  set location [$inst getLocation]
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set report [open $out_dir/scan_swap.txt w]
puts $report "$swapped flops swapped for scan flops"
puts $report "[llength $kept] sequential cells kept"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"

save_stage scan
