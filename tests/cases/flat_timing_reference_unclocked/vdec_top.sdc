# the top's constraints with the decoded outputs referred to a spare flop,
# whose clock pin is tied low, so their budgets cannot count from an arrival
source constraints/vdec_top.sdc
set_output_delay -clock core_clk -reference_pin [get_pins spare_0_flop/CLK] -max 445 [get_ports {dec_valid dec_data* dec_chan* dec_last dec_count*}]
