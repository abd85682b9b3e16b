create_clock -name fabric_clk -period 2.222 [get_ports fabric_clk]
set_input_delay 1.2 -clock fabric_clk [get_ports {status_in scan_en scan_in}]
set_output_delay 1.2 -clock fabric_clk [get_ports irq]
