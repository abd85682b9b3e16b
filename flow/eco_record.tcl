source [file join [file dirname [info script]] eco_common.tcl]

# the release's routed top: the master of every register and the order of
# every scan chain, for the target netlist of the ECO
read_db $release_top_dir/final.odb
set block [ord::get_db_block]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [llength [output_iterms $inst]] == 1} {
      lappend loads [list [regexp {INV} [$master getName]] $inst]
    }
  }
  return $loads
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# the flop whose SI a net reaches, through the buffers and inverter pairs
# that repair put on the way
proc next_flop {net} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach load [scan_loads $net] {
      lassign $load kind inst
      if {$kind eq "flop"} {
        if {$inverted} {
          error "scan input of [$inst getName] is inverted on its way"
        }
        return $inst
      }
      lappend pending [list [[lindex [output_iterms $inst] 0] getNet] [expr {$inverted ^ $kind}]]
    }
  }
  return NULL
}

set record [open $out_dir/release_scan.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    puts $record [list register [$inst getName] [$master getName]]
  }
}

set chained 0
foreach chain $scan_chains {
  lassign $chain in out clock
  set names {}
  set inst [next_flop [[$block findBTerm $in] getNet]]
  while {$inst ne "NULL"} {
    lappend names [$inst getName]
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  puts $record [list chain $in $out $clock [llength $names] {*}$names]
  puts "chain $in: [llength $names] flops"
  incr chained [llength $names]
}
close $record
puts "release scan record: $chained chained flops"
