# the router's own layer range for the nets of a fix, which the other nets'
# wires do not take
foreach name $::eco_changed_nets {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] != 1} {
    error "net $name is not found by the timer"
  }
  set_net_routing -layers $::eco_route_layers $net
}
puts "eco route: [llength $::eco_changed_nets] nets kept to $::eco_route_layers"
