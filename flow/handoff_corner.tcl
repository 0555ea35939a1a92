# Parasitics and timing model at one corner

source flow/config.tcl
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set role [lindex [dict keys [dict filter $corners value $corner]] 0]
if {$role eq ""} {
  error "handoff: $corner is not one of the corners [dict values $corners]"
}

# Read the design with this corner's Liberty alone
# A session with several corners writes the slow corner's clock-to-output
# into every model, so each corner gets a session of its own.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $macro_masters {
  read_liberty $views/${master}__$corner.lib
}
read_db $::env(HANDOFF_DB)
puts "handoff: $corner views of $::env(HANDOFF_DB)"

# Extract the routed wires with the corner's rules
set rules [dict get {slow max typical nom fast min} $role]
set rules_file [file dirname $extraction_rules]/rules.openrcx.sky130A.$rules.calibre
extract_parasitics -ext_model_file $rules_file
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
puts "handoff: extracted with [file tail $rules_file]"

# Constrain behind the built tree
# The model's SDC has no driving cell on the inputs, because the writer adds
# the slow library's buffer into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: wrote $out/${design}_$corner.lib"
