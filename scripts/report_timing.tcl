# Timing of one mode at one corner

source flow/config.tcl
set mode $::env(REPORT_MODE)
set role $::env(REPORT_CORNER)
set corner [dict get $corners $role]
set rules [dict get {slow max fast min typical nom} $role]

# Read the design with the corner's Liberty alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $macro_masters {
  read_liberty $views/${master}__$corner.lib
}
read_db $::env(REPORT_DB)
puts "timing: $mode mode at $corner on $::env(REPORT_DB)"

# Extract the routed wires with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef [file rootname $::env(REPORT_DB)]_${mode}_$role.spef
write_spef $spef
read_spef $spef

# Constrain behind the built tree
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "timing: %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
