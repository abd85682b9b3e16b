source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(STAGE)]} {
  error "STAGE is not set"
}
set stage $::env(STAGE)

read_db $out_dir/$stage.odb
write_verilog $out_dir/$stage.export.v
