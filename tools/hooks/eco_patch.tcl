# the router's netlist update: registers, blocks and ports take the signals
# of the target netlist, cells that still serve stay, new cells are put
# near their pins, and the wires of changed nets are taken off
set ::eco_changed_nets [update_netlist $::env(ECO_TARGET)]
