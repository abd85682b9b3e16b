include = "signoff/vdec_top_1ghz.limits.toml"
design = "designs/vdec_top_1ghz.json"

# the 1 GHz grade's top, over the grade's engine; names follow the
# Makefile's build/LEVEL folders
[files]
synth = "build/vdec_top_1ghz/synth.v"
def = "build/vdec_top_1ghz/final.def"
gds = "build/vdec_top_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_top_1ghz.sdc"]

[[macro]]
name = "vdec_engine"
lef = "build/vdec_engine_1ghz/vdec_engine.lef"
gds = "build/vdec_engine_1ghz/final.gds"
lib = { slow = "build/vdec_engine_1ghz/vdec_engine_slow.lib", typical = "build/vdec_engine_1ghz/vdec_engine_typical.lib", fast = "build/vdec_engine_1ghz/vdec_engine_fast.lib" }
report = "build/signoff/vdec_engine_1ghz/report.json"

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

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "simulation model of the kit's SRAM macro, not design logic"

[[mutants.keep]]
module = "fakeram7_256x32"
reason = "simulation model of the kit's SRAM macro, not design logic"

[[coverage.exclude]]
module = "vdec_engine"
text = ["cfg_addr_reg == 5'd16"]
reason = "the top reads only microcode words from an engine and answers CHAN_CFG reads from its own register"

# port budgets in the modes that the locked entries leave open: the scan
# ports in functional mode at half the period of their clock, as the SDC
# times them, and the interfaces in shift mode with their functional delays
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# inputs that the AHB-Lite slave ignores: each beat of a burst is a transfer
# of its own, protection and locking are not used, and htrans[1] alone tells
# NONSEQ and SEQ from IDLE and BUSY
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "ignored by the AHB-Lite slave, as the interface states"

# clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.g_event[*].u_event_sync.seen_toggle", "u_register_block.g_event[*].u_event_sync.source_toggle", "u_register_block.u_ahb_slave.request", "u_register_block.u_ahb_slave.bridge_closed", "u_register_block.u_cfg_bridge.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, the fabric half's closed flag, and the event toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_ahb_slave.held_write", "u_register_block.u_ahb_slave.held_wdata", "u_register_block.u_ahb_slave.held_address"]
to = ["u_register_block.u_cfg_bridge.creg_write", "u_register_block.u_cfg_bridge.creg_wdata", "u_register_block.u_cfg_bridge.creg_addr"]
reason = "held while the request is up, and taken by the core side after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_cfg_bridge.response_data"]
to = ["u_register_block.u_ahb_slave.hrdata"]
reason = "held while the acknowledge is up, and taken by the fabric side after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_register_block.u_fabric_reset.stage", "u_register_block.u_fabric_reset_flag.stage"]
modes = ["func"]
reason = "the fabric reset synchronizer, and the fabric-reset flag of the core domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_register_block.u_core_reset.stage", "u_register_block.u_core_reset_flag.stage"]
modes = ["func"]
reason = "the core reset synchronizer, and the core-reset flag of the fabric domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the test bypass of the core reset synchronizer, which scan_mode holds closed in functional use"

# The SoC's bumps feed the top at its M9 straps, one bump per rail every 50 um
# in both directions, the two rails a strap pitch apart. A bump is a 16 um pad
# over one strap of its rail and is fed at five points along that strap.
[power.sources]
VDD = [
  ["M9", 16.18, 17.0], ["M9", 16.18, 21.0], ["M9", 16.18, 25.0], ["M9", 16.18, 29.0], ["M9", 16.18, 33.0],
  ["M9", 16.18, 67.0], ["M9", 16.18, 71.0], ["M9", 16.18, 75.0], ["M9", 16.18, 79.0], ["M9", 16.18, 83.0],
  ["M9", 16.18, 117.0], ["M9", 16.18, 121.0], ["M9", 16.18, 125.0], ["M9", 16.18, 129.0], ["M9", 16.18, 133.0],
  ["M9", 16.18, 167.0], ["M9", 16.18, 171.0], ["M9", 16.18, 175.0], ["M9", 16.18, 179.0], ["M9", 16.18, 183.0],
  ["M9", 66.18, 17.0], ["M9", 66.18, 21.0], ["M9", 66.18, 25.0], ["M9", 66.18, 29.0], ["M9", 66.18, 33.0],
  ["M9", 66.18, 67.0], ["M9", 66.18, 71.0], ["M9", 66.18, 75.0], ["M9", 66.18, 79.0], ["M9", 66.18, 83.0],
  ["M9", 66.18, 117.0], ["M9", 66.18, 121.0], ["M9", 66.18, 125.0], ["M9", 66.18, 129.0], ["M9", 66.18, 133.0],
  ["M9", 66.18, 167.0], ["M9", 66.18, 171.0], ["M9", 66.18, 175.0], ["M9", 66.18, 179.0], ["M9", 66.18, 183.0],
  ["M9", 116.18, 17.0], ["M9", 116.18, 21.0], ["M9", 116.18, 25.0], ["M9", 116.18, 29.0], ["M9", 116.18, 33.0],
  ["M9", 116.18, 67.0], ["M9", 116.18, 71.0], ["M9", 116.18, 75.0], ["M9", 116.18, 79.0], ["M9", 116.18, 83.0],
  ["M9", 116.18, 117.0], ["M9", 116.18, 121.0], ["M9", 116.18, 125.0], ["M9", 116.18, 129.0], ["M9", 116.18, 133.0],
  ["M9", 116.18, 167.0], ["M9", 116.18, 171.0], ["M9", 116.18, 175.0], ["M9", 116.18, 179.0], ["M9", 116.18, 183.0],
  ["M9", 166.18, 17.0], ["M9", 166.18, 21.0], ["M9", 166.18, 25.0], ["M9", 166.18, 29.0], ["M9", 166.18, 33.0],
  ["M9", 166.18, 67.0], ["M9", 166.18, 71.0], ["M9", 166.18, 75.0], ["M9", 166.18, 79.0], ["M9", 166.18, 83.0],
  ["M9", 166.18, 117.0], ["M9", 166.18, 121.0], ["M9", 166.18, 125.0], ["M9", 166.18, 129.0], ["M9", 166.18, 133.0],
  ["M9", 166.18, 167.0], ["M9", 166.18, 171.0], ["M9", 166.18, 175.0], ["M9", 166.18, 179.0], ["M9", 166.18, 183.0],
  ["M9", 216.18, 17.0], ["M9", 216.18, 21.0], ["M9", 216.18, 25.0], ["M9", 216.18, 29.0], ["M9", 216.18, 33.0],
  ["M9", 216.18, 67.0], ["M9", 216.18, 71.0], ["M9", 216.18, 75.0], ["M9", 216.18, 79.0], ["M9", 216.18, 83.0],
  ["M9", 216.18, 117.0], ["M9", 216.18, 121.0], ["M9", 216.18, 125.0], ["M9", 216.18, 129.0], ["M9", 216.18, 133.0],
  ["M9", 216.18, 167.0], ["M9", 216.18, 171.0], ["M9", 216.18, 175.0], ["M9", 216.18, 179.0], ["M9", 216.18, 183.0],
  ["M9", 266.18, 17.0], ["M9", 266.18, 21.0], ["M9", 266.18, 25.0], ["M9", 266.18, 29.0], ["M9", 266.18, 33.0],
  ["M9", 266.18, 67.0], ["M9", 266.18, 71.0], ["M9", 266.18, 75.0], ["M9", 266.18, 79.0], ["M9", 266.18, 83.0],
  ["M9", 266.18, 117.0], ["M9", 266.18, 121.0], ["M9", 266.18, 125.0], ["M9", 266.18, 129.0], ["M9", 266.18, 133.0],
  ["M9", 266.18, 167.0], ["M9", 266.18, 171.0], ["M9", 266.18, 175.0], ["M9", 266.18, 179.0], ["M9", 266.18, 183.0],
  ["M9", 316.18, 17.0], ["M9", 316.18, 21.0], ["M9", 316.18, 25.0], ["M9", 316.18, 29.0], ["M9", 316.18, 33.0],
  ["M9", 316.18, 67.0], ["M9", 316.18, 71.0], ["M9", 316.18, 75.0], ["M9", 316.18, 79.0], ["M9", 316.18, 83.0],
  ["M9", 316.18, 117.0], ["M9", 316.18, 121.0], ["M9", 316.18, 125.0], ["M9", 316.18, 129.0], ["M9", 316.18, 133.0],
  ["M9", 316.18, 167.0], ["M9", 316.18, 171.0], ["M9", 316.18, 175.0], ["M9", 316.18, 179.0], ["M9", 316.18, 183.0],
  ["M9", 366.18, 17.0], ["M9", 366.18, 21.0], ["M9", 366.18, 25.0], ["M9", 366.18, 29.0], ["M9", 366.18, 33.0],
  ["M9", 366.18, 67.0], ["M9", 366.18, 71.0], ["M9", 366.18, 75.0], ["M9", 366.18, 79.0], ["M9", 366.18, 83.0],
  ["M9", 366.18, 117.0], ["M9", 366.18, 121.0], ["M9", 366.18, 125.0], ["M9", 366.18, 129.0], ["M9", 366.18, 133.0],
  ["M9", 366.18, 167.0], ["M9", 366.18, 171.0], ["M9", 366.18, 175.0], ["M9", 366.18, 179.0], ["M9", 366.18, 183.0],
]
VSS = [
  ["M9", 38.58, 17.0], ["M9", 38.58, 21.0], ["M9", 38.58, 25.0], ["M9", 38.58, 29.0], ["M9", 38.58, 33.0],
  ["M9", 38.58, 67.0], ["M9", 38.58, 71.0], ["M9", 38.58, 75.0], ["M9", 38.58, 79.0], ["M9", 38.58, 83.0],
  ["M9", 38.58, 117.0], ["M9", 38.58, 121.0], ["M9", 38.58, 125.0], ["M9", 38.58, 129.0], ["M9", 38.58, 133.0],
  ["M9", 38.58, 167.0], ["M9", 38.58, 171.0], ["M9", 38.58, 175.0], ["M9", 38.58, 179.0], ["M9", 38.58, 183.0],
  ["M9", 88.58, 17.0], ["M9", 88.58, 21.0], ["M9", 88.58, 25.0], ["M9", 88.58, 29.0], ["M9", 88.58, 33.0],
  ["M9", 88.58, 67.0], ["M9", 88.58, 71.0], ["M9", 88.58, 75.0], ["M9", 88.58, 79.0], ["M9", 88.58, 83.0],
  ["M9", 88.58, 117.0], ["M9", 88.58, 121.0], ["M9", 88.58, 125.0], ["M9", 88.58, 129.0], ["M9", 88.58, 133.0],
  ["M9", 88.58, 167.0], ["M9", 88.58, 171.0], ["M9", 88.58, 175.0], ["M9", 88.58, 179.0], ["M9", 88.58, 183.0],
  ["M9", 138.58, 17.0], ["M9", 138.58, 21.0], ["M9", 138.58, 25.0], ["M9", 138.58, 29.0], ["M9", 138.58, 33.0],
  ["M9", 138.58, 67.0], ["M9", 138.58, 71.0], ["M9", 138.58, 75.0], ["M9", 138.58, 79.0], ["M9", 138.58, 83.0],
  ["M9", 138.58, 117.0], ["M9", 138.58, 121.0], ["M9", 138.58, 125.0], ["M9", 138.58, 129.0], ["M9", 138.58, 133.0],
  ["M9", 138.58, 167.0], ["M9", 138.58, 171.0], ["M9", 138.58, 175.0], ["M9", 138.58, 179.0], ["M9", 138.58, 183.0],
  ["M9", 188.58, 17.0], ["M9", 188.58, 21.0], ["M9", 188.58, 25.0], ["M9", 188.58, 29.0], ["M9", 188.58, 33.0],
  ["M9", 188.58, 67.0], ["M9", 188.58, 71.0], ["M9", 188.58, 75.0], ["M9", 188.58, 79.0], ["M9", 188.58, 83.0],
  ["M9", 188.58, 117.0], ["M9", 188.58, 121.0], ["M9", 188.58, 125.0], ["M9", 188.58, 129.0], ["M9", 188.58, 133.0],
  ["M9", 188.58, 167.0], ["M9", 188.58, 171.0], ["M9", 188.58, 175.0], ["M9", 188.58, 179.0], ["M9", 188.58, 183.0],
  ["M9", 238.58, 17.0], ["M9", 238.58, 21.0], ["M9", 238.58, 25.0], ["M9", 238.58, 29.0], ["M9", 238.58, 33.0],
  ["M9", 238.58, 67.0], ["M9", 238.58, 71.0], ["M9", 238.58, 75.0], ["M9", 238.58, 79.0], ["M9", 238.58, 83.0],
  ["M9", 238.58, 117.0], ["M9", 238.58, 121.0], ["M9", 238.58, 125.0], ["M9", 238.58, 129.0], ["M9", 238.58, 133.0],
  ["M9", 238.58, 167.0], ["M9", 238.58, 171.0], ["M9", 238.58, 175.0], ["M9", 238.58, 179.0], ["M9", 238.58, 183.0],
  ["M9", 288.58, 17.0], ["M9", 288.58, 21.0], ["M9", 288.58, 25.0], ["M9", 288.58, 29.0], ["M9", 288.58, 33.0],
  ["M9", 288.58, 67.0], ["M9", 288.58, 71.0], ["M9", 288.58, 75.0], ["M9", 288.58, 79.0], ["M9", 288.58, 83.0],
  ["M9", 288.58, 117.0], ["M9", 288.58, 121.0], ["M9", 288.58, 125.0], ["M9", 288.58, 129.0], ["M9", 288.58, 133.0],
  ["M9", 288.58, 167.0], ["M9", 288.58, 171.0], ["M9", 288.58, 175.0], ["M9", 288.58, 179.0], ["M9", 288.58, 183.0],
  ["M9", 338.58, 17.0], ["M9", 338.58, 21.0], ["M9", 338.58, 25.0], ["M9", 338.58, 29.0], ["M9", 338.58, 33.0],
  ["M9", 338.58, 67.0], ["M9", 338.58, 71.0], ["M9", 338.58, 75.0], ["M9", 338.58, 79.0], ["M9", 338.58, 83.0],
  ["M9", 338.58, 117.0], ["M9", 338.58, 121.0], ["M9", 338.58, 125.0], ["M9", 338.58, 129.0], ["M9", 338.58, 133.0],
  ["M9", 338.58, 167.0], ["M9", 338.58, 171.0], ["M9", 338.58, 175.0], ["M9", 338.58, 179.0], ["M9", 338.58, 183.0],
  ["M9", 388.58, 17.0], ["M9", 388.58, 21.0], ["M9", 388.58, 25.0], ["M9", 388.58, 29.0], ["M9", 388.58, 33.0],
  ["M9", 388.58, 67.0], ["M9", 388.58, 71.0], ["M9", 388.58, 75.0], ["M9", 388.58, 79.0], ["M9", 388.58, 83.0],
  ["M9", 388.58, 117.0], ["M9", 388.58, 121.0], ["M9", 388.58, 125.0], ["M9", 388.58, 129.0], ["M9", 388.58, 133.0],
  ["M9", 388.58, 167.0], ["M9", 388.58, 171.0], ["M9", 388.58, 175.0], ["M9", 388.58, 179.0], ["M9", 388.58, 183.0],
]

# own benches beside the locked one, for coverage and mutants: a complete
# frame while another channel holds the bus, and the output held back
[[extra_bench]]
top = "vdec_stop_tb"
files = ["tb/vdec_tb_pkg.sv", "tb/vdec_tb_ahb.sv", "tb/vdec_tb_source.sv", "tb/vdec_tb_sink.sv", "tb/vdec_stop_tb.sv"]
plusargs = ["+test=bus_hold +case=stop_bus_wlan", "+test=backpressure_hold +case=stop_output_hold"]
timescale = "1ns/1ps"
