# Clock trees

set stage cts
set previous 2_place
source flow/setup.tcl

# Leave the k-clock port nets unbuffered
# A buffer there would add to every clk_core latency, while the switch and its
# eight flops sit in their own region within reach of the port.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -skip_nets {clk_kfast clk_kslow}

# Build the trees from clock buffers, with every SRAM clock pin a sink
set start [clock seconds]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Time against the built trees, with the port budgets at their mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then setup and hold at the slow and fast corners
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Legalize what repair added
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Report timing at every corner
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Save the trees
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
