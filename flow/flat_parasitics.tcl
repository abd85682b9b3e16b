foreach name {KIT_DIR LEVEL_DIR STAGE FLAT_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set kit $::env(KIT_DIR)
set stage $::env(STAGE)
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir

read_db $::env(LEVEL_DIR)/$stage.odb

# One cell library sets the units that the RC values are given in. The
# constraints are left out, because the estimate skips nets that a case
# analysis holds constant, and the flat run needs every net.
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $kit/setRC.tcl

# taps and fillers have no timing view, and this copy of the database is not saved
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $flat_dir/$stage.v

# ASAP7 has a single RC set, so the slow and fast corners share one estimate
estimate_parasitics -placement -spef_file $flat_dir/slow.spef
file copy -force $flat_dir/slow.spef $flat_dir/fast.spef
