kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the engine estimate of 27,000

[limits]
ir_drop_pct = 0.4              # the engine's share of the 2% per rail in the 1 GHz grade

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.78   # 1.6 mW at 900 MHz, scaled to the 1 GHz clock

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"         # outline of the 900 MHz grade: 178.254 x 85.860 um, 53% utilization
max = 15305
