# the router's check of the whole routed layout after a fix, which routes
# nothing and must find no violation
detailed_route -check_only -output_drc $::out_dir/route_check.rpt
set violations [llength [lsearch -all -inline [split [read [set file [open $::out_dir/route_check.rpt]]][close $file] \n] "violation type*"]]
puts "route: $violations violations on the whole layout"
if {$violations > 0} {
  error "the fixed top has $violations routing violations"
}
