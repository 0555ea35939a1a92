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

# Put a buffer on every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer by hand the ports that buffer_ports passes over
# It leaves out inputs under case analysis and outputs that the flow's mode
# holds constant, such as scan_out behind its gate. Each buffer goes after the
# port's own driver, so the scan gate still ends its chain.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {__(buf|inv)_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set name [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer \
    -net_name ${name}_port -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr buffered
}
puts "place: $buffered ports buffered by hand"

# Buffer and size where the stage asks for it
if {$place_repair} {
  estimate_parasitics -placement
  repair_design
}

# Legalize
# Pad tie cells and and2_0 by a site, because either beside some cells
# (o21ai_0 and o21ai_1 among them) breaks npc.2 in the DRC deck.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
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
