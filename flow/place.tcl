# Placement

set stage place
set previous 1_floorplan
source flow/setup.tcl
source flow/scan.tcl

# Spread the cells, against timing where the stage asks for it
set start [clock seconds]
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Stitch the chains by place
scan_stitch $scan_chains $scan_lockup $scan_gate $scan_band

# Buffer and size where the stage asks for it
if {$place_repair} {
  estimate_parasitics -placement
  repair_design
}

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set start [clock seconds]
detailed_placement
check_placement
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# Save the placement
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
