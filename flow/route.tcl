# Detailed route

set stage route
set previous 4_groute
source flow/setup.tcl

# Route signals on met1 to met4, leaving met5 to the grid
set start [clock seconds]
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Count what the router left
set markers 0
if {[file exists $pnr_dir/5_route_drc.rpt]} {
  set report [open $pnr_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $markers violations left"

# Save the routed design
write_db $pnr_dir/5_route.odb
