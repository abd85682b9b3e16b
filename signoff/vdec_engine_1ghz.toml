include = "signoff/vdec_engine_1ghz.limits.toml"
design = "designs/vdec_engine_1ghz.json"

# engine ports against the top's spine register, as shares of the period:
# 60% outside on the spine interface, 65% on the scan ports, whose top
# keeps 15% for its wire to the north edge besides the tester's 50%
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[files]
synth = "build/vdec_engine_1ghz/synth.v"
def = "build/vdec_engine_1ghz/final.def"
gds = "build/vdec_engine_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_engine_1ghz.sdc"]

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

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "simulation model of the kit's SRAM macro, not design logic"

[[coverage.exclude]]
module = "vdec_engine"
text = ["cfg_addr_reg == 5'd16"]
reason = "the top reads only microcode words from an engine and answers CHAN_CFG reads from its own register"

# own benches beside the locked one, for coverage and mutants: the engine
# alone with its steps stopped, which the locked runs never do
[[extra_bench]]
top = "vdec_engine_stop_tb"
files = ["tb/vdec_engine_stop_tb.sv"]
plusargs = ["+test=stall", "+test=resume"]
timescale = "1ns/1ps"
