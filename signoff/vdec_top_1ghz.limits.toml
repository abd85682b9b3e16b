kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.6              # the top's share of the 2% per rail in the 1 GHz grade

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.56   # 1.4 mW at 900 MHz, scaled to the 1 GHz clock

[timing]
max_delay_ns = 1.0            # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0
against = "mean"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0
against = "mean"

[[goal]]
figure = "bench_bits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 1060

[[goal]]
figure = "die_area_um2"         # outline of the 900 MHz grade: 405.648 x 185.760 um, aspect 2.18
max = 75354
