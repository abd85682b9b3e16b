# the router's check of the wiring by metal alone: opens, dead ends, rings
set faults [check_wiring]
puts "finish: $faults wiring faults"
if {$faults > 0} {
  error "the fixed top has $faults wiring faults"
}
