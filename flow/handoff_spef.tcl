# Parasitics at one corner

source flow/config.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set role [lindex [dict keys [dict filter $corners value $corner]] 0]
if {$role eq ""} {
  error "handoff: $corner is not one of the corners [dict values $corners]"
}

# Read the final layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $::env(HANDOFF_DEF)
puts "handoff: $corner parasitics of $::env(HANDOFF_DEF)"

# Give the contacts and vias the kit's resistance
# The technology LEF has none, and without them setup at ss reads 1.6 ps
# better than the sign-off run.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the corner's rules
set rules [dict get {slow max typical nom fast min} $role]
set rules_file [file dirname $extraction_rules]/rules.openrcx.sky130A.$rules.calibre
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules_file
write_spef $out/${design}_$corner.spef
puts "handoff: wrote $out/${design}_$corner.spef with [file tail $rules_file]"
