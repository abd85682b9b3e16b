source [file join [file dirname [info script]] common.tcl]

# the fixed top, drawn as the release's
read_physical
read_def $out_dir/final.def
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $out_dir/$design.png

# the channel strip that holds the used spare sets, with the wires of the
# fix's nets alone; the other wires are dropped from this session only
set changed {}
set file [open $out_dir/changed_nets.txt]
while {[gets $file line] >= 0} {
  dict set changed [lindex [split $line " "] 0] 1
}
close $file
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 900 -area {188 112 226 186} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/${design}_spares.png
