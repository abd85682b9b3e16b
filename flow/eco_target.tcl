source [file join [file dirname [info script]] eco_common.tcl]

# the patched RTL's netlist, given the release's registers: each register
# of the release gets the master it has in the routed top, and the scan
# chains are joined in the release's order. New registers stay as
# synthesis made them, for the patch stage to swap and stitch.
read_physical
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]

set registers {}
set chains {}
set file [open $out_dir/release_scan.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    register {dict set registers [lindex $line 1] [lindex $line 2]}
    chain {lappend chains [lrange $line 1 end]}
  }
}
close $file

# masters of the release
set swapped 0
set missing {}
dict for {name master_name} $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster $master_name] $name.release]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {[string match SDF* $master_name]} {
    [$twin findITerm SE] connect $enable_net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
if {[llength $missing] > 0} {
  error "[llength $missing] registers of the release are not in the new netlist, such as [lindex $missing 0]"
}

# chains of the release
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

foreach chain $chains {
  set names [lassign $chain in out clock length]
  set previous [[$block findBTerm $in] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in]
    [$block findBTerm $in] connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set bterm [$block findBTerm $out]
  $bterm disconnect
  $bterm connect $previous
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# nets that the ties and the old scan outputs leave empty
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

set new_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![dict exists $registers [$inst getName]]} {
    lappend new_registers [$inst getName]
  }
}
puts "target: $swapped registers take the release's masters, [llength $chains] chains joined, new registers: $new_registers"
write_verilog $out_dir/target.v
