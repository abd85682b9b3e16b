# release whose routed top the fix edits
set release_top_dir build/vdec_top

# new registers are clocked from the leaves of the fabric clock tree that
# clock the interrupt registers, and join the fabric clock's chain
set eco_register_clock fabric_clk
set eco_clock_leaf_registers {u_register_block.u_ahb_slave.irq*}
set eco_scan_in {scan_in[18]}
set eco_scan_out {scan_out[18]}
set eco_route_layers M2-M4
