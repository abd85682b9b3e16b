include = "signoff/vdec_engine.limits.toml"
design = "designs/vdec_engine.json"

[files]
synth = "build/vdec_engine/synth.v"
def = "build/vdec_engine/final.def"
gds = "build/vdec_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_engine.sdc"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
