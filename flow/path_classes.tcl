source [file join [file dirname [info script]] common.tcl]

set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
load_stage $stage
if {$stage in {cts route recover final} && [file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# classes of paths
# Each class is a name with -from, -through and -to lists for the timer.
# Registers and macros are picked by the instance names that synthesis
# keeps, and a class with no path is reported as such.
proc registers {pattern} {
  get_cells -quiet $pattern -filter "is_sequential == 1"
}
proc macro_cells {master} {
  get_cells -quiet -hierarchical -filter "ref_name == $master"
}
proc input_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input"
}

set classes {}
if {$design eq "vdec_engine"} {
  set cells [registers u_trellis_array.trellis_cell*]
  set traceback [registers u_traceback.*]
  set memories [macro_cells fakeram7_128x64]
  lappend classes \
    [list "add-compare-select" [list -from $cells -to $cells]] \
    [list "branch metrics" [list -from [registers u_trellis_array.u_branch_metric.*] -to $cells]] \
    [list "traceback state select" [list -from [registers u_survivor_memory.decode_word*] -to $traceback]] \
    [list "traceback other" [list -to $traceback]] \
    [list "survivor SRAM read" [list -from $memories]] \
    [list "survivor SRAM write" [list -to [input_pins $memories]]] \
    [list "spine inputs" [list -from [get_ports -quiet {rst_n step_* out_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]]] \
    [list "spine outputs" [list -to [get_ports -quiet {step_ready out_* cfg_rdata* stat_*}]]] \
    [list "scan ports" [list -to [get_ports -quiet scan_out*]]] \
    [list "reversal buffer" [list -to [registers u_reversal_buffer.*]]] \
    [list "every path" {}]
} else {
  set engines [get_cells -quiet {u_engine0 u_engine1 u_engine2 u_engine3}]
  set engine_inputs [input_pins $engines]
  set fifos [macro_cells fakeram7_256x32]
  set spine [registers *.u_spine_*]
  lappend classes \
    [list "spine to engines" [list -from $spine -to $engine_inputs]] \
    [list "engines to spine" [list -from $engines -to $spine]] \
    [list "engines to other registers" [list -from $engines -to [all_registers -data_pins]]] \
    [list "FIFO SRAM read" [list -from $fifos]] \
    [list "FIFO SRAM write" [list -to [input_pins $fifos]]] \
    [list "symbol ports" [list -from [get_ports -quiet sym_*]]] \
    [list "symbol ports out" [list -to [get_ports -quiet sym_*]]] \
    [list "decoded ports" [list -to [get_ports -quiet dec_*]]] \
    [list "decoded ready" [list -from [get_ports -quiet dec_ready]]] \
    [list "crossings core to fabric" [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]]] \
    [list "crossings fabric to core" [list -from [get_clocks fabric_clk] -to [get_clocks core_clk]]] \
    [list "resets" [list -from [get_ports -quiet {core_rst_n fabric_rst_n}]]] \
    [list "functional scan path" [list -to [get_ports -quiet scan_out*]]] \
    [list "AHB-Lite ports" [list -to [get_ports -quiet {hrdata* hreadyout hresp irq}]]] \
    [list "every path" {}]
}

# one path named in the environment, to set it beside other timers' figures
if {[info exists ::env(CLASS_PATH_TO)]} {
  set options [list -to [get_ports $::env(CLASS_PATH_TO)]]
  if {[info exists ::env(CLASS_PATH_THROUGH)]} {
    lappend options -through [get_pins $::env(CLASS_PATH_THROUGH)]
  }
  lappend classes [list "named path" $options]
}

set report $out_dir/$stage.classes.txt
set file [open $report w]
puts $file [format "%-28s %10s  %s" class "slack ps" "worst path"]
foreach class $classes {
  lassign $class name options
  set empty 0
  foreach {flag objects} $options {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  set paths {}
  if {!$empty} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  }
  if {[llength $paths] == 0} {
    puts $file [format "%-28s %10s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $file [format "%-28s %10.1f  %s -> %s" $name $slack $from $to]
}
close $file
puts "path classes of $level at $stage written to $report"
