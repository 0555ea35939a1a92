# Switch join offset for the clock changes

source flow/config.tcl
set mode $::env(JOIN_MODE)
set_thread_count $::env(THREADS)

# Read the routed design at the slow corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
set slow [dict get $corners slow]
read_liberty $cells/lib/sky130_fd_sc_hd__$slow.lib
foreach master $macro_masters {
  read_liberty $views/${master}__$slow.lib
}
read_db $pnr_dir/6_final.odb

# Time the routed wires in the mode, behind the built tree
extract_parasitics -ext_model_file $extraction_rules
set spef $pnr_dir/6_final_join_$mode.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Write the arrival at the join's output, counted from the k-clock port
set pin [get_pins -quiet u_clk.u_switch.u_join.u_cell/Y]
if {[llength $pin] != 1} {
  error "join: no pin u_clk.u_switch.u_join.u_cell/Y"
}
set arrival [get_property $pin arrival_max_rise]
if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 5.0} {
  error "join: no arrival at u_clk.u_switch.u_join.u_cell/Y in $mode mode: $arrival"
}
set output [open $::env(JOIN_FILE) w]
puts $output [format %.4f $arrival]
close $output
puts [format "join: %s mode at %s, the k-clock port to u_clk.u_switch.u_join.u_cell/Y %.3f ns" $mode $slow $arrival]
