# Global route

set stage groute
set previous 3_cts
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Route globally with this stage's own layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_report_file $pnr_dir/4_congestion.rpt -verbose
puts "groute: global route took [expr {[clock seconds] - $start}] s"

# Repair timing on the routed wires, then route the changes again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
global_route -end_incremental
puts "groute: repair took [expr {[clock seconds] - $start}] s"

# Repair antennas with a margin below the allowed ratios
set start [clock seconds]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
spare_ties_free 1
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
spare_ties_free 0
check_placement
puts "groute: antenna repair took [expr {[clock seconds] - $start}] s"

# Cover what repair placed beyond reach of the spare groups, each new flop
# beside a sink of a leaf with room, and route the new nets
estimate_parasitics -global_routing
set leaves [spare_leaves]
set figures [spare_leaf_figures $leaves]
global_route -start_incremental
foreach {inst root} [spare_top_up] {
  puts "groute: [spare_attach $leaves figures $inst $root]"
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
global_route -end_incremental
check_placement

# Report timing at every corner
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Save the global routes with the database
write_db $pnr_dir/4_groute.odb
