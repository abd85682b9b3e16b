# the top's constraints with 800 ps more setup uncertainty on core_clk, so
# that the core paths of both levels miss
source constraints/vdec_top.sdc
set_clock_uncertainty -setup 830 [get_clocks core_clk]
