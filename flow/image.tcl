source [file join [file dirname [info script]] common.tcl]

set stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_physical
read_def $out_dir/$stage.def

# the grid and the rails hide the cells at this scale
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $out_dir/$design.png
