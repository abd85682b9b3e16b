source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(NETLIST)]} {
  error "NETLIST is not set"
}
read_physical
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
run_hook load
run_hook floorplan

# areas from the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_inputs 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_area [expr {$scan_area + [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
  }
}
set hold_master [$db findMaster $hold_buffer_cell]
set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set tap_master [$db findMaster $tap_cell]
set tap_area_each [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set row_height [microns [$tap_master getHeight]]
set site_width 0.054

# The engine's shape follows from the top: two engines side by side, with
# the strips and the channel, and two rows of engines with the spine make
# a die of the top's aspect ratio. Solve w * h = area with
# w = aspect * h + offset for the core of one engine.
set top [interp create]
$top eval [list source $flow_dir/settings/vdec_top.tcl]
set offset [expr {$top_aspect * (2 * $core_margin + [$top eval set spine] / 2.0)
                  - ($top_west_strip + [$top eval set channel] + [$top eval set east_strip]) / 2.0
                  - 2 * $core_margin}]
interp delete $top

# taps follow the outline, so it is solved twice
set tap_area 0.0
foreach pass {1 2} {
  set logic_area [expr {($cell_area + $scan_area + $hold_area) * $route_growth}]
  set core_area [expr {($logic_area + $macro_area + $tap_area) / $utilization}]
  set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $top_aspect * $core_area)) / (2 * $top_aspect)}]
  set core_width [expr {$top_aspect * $core_height + $offset}]
  set rows [expr {int($core_height / $row_height)}]
  set macro_rows [expr {[llength $macros] * $macro_height / $row_height}]
  set taps [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2) + 2 * $macro_rows}]
  set tap_area [expr {$taps * $tap_area_each}]
}

# die on the site grid in x and on whole row pairs in y
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set derived_die [format "%.3f x %.3f um" $die_width $die_height]
lassign $frozen_die die_width die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set summary [open $out_dir/floorplan.txt w]
puts $summary [format "cell area %.1f um2, scan flops add %.1f, hold buffers %.1f, growth to route %.2f" \
  $cell_area $scan_area $hold_area $route_growth]
puts $summary [format "macro area %.1f um2, %d macro inputs, taps about %.1f um2" $macro_area $macro_inputs $tap_area]
puts $summary [format "core %.2f x %.2f um, die %.3f x %.3f um as frozen; the cells above give %s for %.0f%% at route" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_width $die_height $derived_die [expr {100 * $utilization}]]

# survivor macros
# Macro 2b and 2b+1 hold block b, so each block's pair faces one channel:
# blocks 0 and 1 in the north row, 2 and 3 in the south row, west to east.
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "expected 8 survivor macros, found [llength $macros]"
}
set pair_width [expr {2 * $macro_width + $macro_pair_channel}]
set north_y [expr {$core_uy - $macro_height}]
set south_y [expr {$north_y - $macro_row_gap - $macro_height}]
set track 0.048
foreach name $macros index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set row [lindex {north south} [expr {$pair / 2}]]
  set column [expr {$pair % 2}]
  set pair_right [expr {$core_ux - (1 - $column) * ($pair_width + $macro_back_gap)}]
  set x [expr {$pair_right - $pair_width + $side * ($macro_width + $macro_pair_channel)}]
  set y [set ${row}_y]
  set x [expr {floor($x / $site_width) * $site_width}]
  set y [expr {floor($y / $track) * $track}]
  set orient [lindex [dict get $macro_orientations $row] $side]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set outline [[$block findInst $name] getBBox]
  puts $summary "macro $name $orient at [microns [$outline xMin]] [microns [$outline yMin]]"
}
close $summary

# taps, also at both ends of the short rows beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the spine edge
if {[info exists pin_file]} {
  # a level whose settings name a pin file takes every pin at the place
  # that the file gives (flow/pin_freeze.py), so that its LEF keeps the
  # pins of the release that wrote the file
  source $pin_file
} else {
  set spans {}
  dict for {span ends} $pin_spans {
    dict set spans $span [lmap end $ends {expr {$end * $die_width}}]
  }
  constrain_pins $pin_groups $spans

  # cells need a first position to order the pins in their regions
  global_placement -skip_io -density $place_density
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

report_design_area
save_stage floorplan
