# Timing model of one mode at one corner

source flow/config.tcl
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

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
read_spef $out/${design}_$corner.spef
puts "handoff: $mode model of $::env(HANDOFF_DB) at $corner"

# Constrain behind the built trees
# The model's SDC has no driving cell on the inputs, because the writer adds
# the slow library's buffer into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write the model
set name ${design}_${mode}_$corner
write_timing_model -library_name $name $out/$name.lib
puts "handoff: wrote $out/$name.lib"
