source [file join [file dirname [info script]] common.tcl]

# the edited top, drawn as the release's
read_physical
read_def $out_dir/final.def
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $out_dir/$design.png
