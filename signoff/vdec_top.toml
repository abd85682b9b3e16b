include = "signoff/vdec_top.limits.toml"
design = "design.json"

# names follow the Makefile's build/LEVEL folders
[files]
synth = "build/vdec_top/synth.v"
def = "build/vdec_top/final.def"
gds = "build/vdec_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_top.sdc"]

[[macro]]
name = "vdec_engine"
lef = "build/vdec_engine/vdec_engine.lef"
gds = "build/vdec_engine/final.gds"
lib = { slow = "build/vdec_engine/vdec_engine_slow.lib", typical = "build/vdec_engine/vdec_engine_typical.lib", fast = "build/vdec_engine/vdec_engine_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
