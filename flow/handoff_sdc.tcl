# Stand-alone constraints of one mode

source flow/config.tcl
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Read the routed design with the corner's parasitics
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
puts "handoff: $mode constraints on $::env(HANDOFF_DB) at $corner"

# Resolve the project's constraints behind the built trees
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write them out as plain commands
set target $out/${design}_$mode.sdc
write_sdc -digits 6 $target.full

# Name the SRAM cells in any library
# The writer names the corner's library, which the integrator's own views of
# the SRAMs will not match.
set source [open $target.full]
set text [read $source]
close $source
set renamed [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set target_file [open $target w]
puts -nonewline $target_file $text
close $target_file
file delete $target.full
puts "handoff: wrote $target, $renamed library cell names opened to every library"
