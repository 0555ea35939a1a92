# Timing through the patched logic in one mode at one corner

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
puts "patch-timing: $mode mode at $corner on $::env(REPORT_DB)"

# Extract the routed wires with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef [file rootname $::env(REPORT_DB)]_patch_${mode}_$role.spef
write_spef $spef
read_spef $spef

# Constrain behind the built tree
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# The fast mode's worst path of release 1.0, whose strobe LOSS bit 0 also loads
set from [get_pins {u_ingest.sweep_dropped$_DFF_PP0_/CLK}]
set to [get_pins {u_regs.sweeps_dropped[30]$_DFFE_PP0P_/D}]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "patch-timing: the strobe path's pins are missing"
}
foreach delay {max min} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay]
  if {[llength $paths] == 0} {
    error "patch-timing: no $delay path from the strobe to sweeps_dropped\[30\]"
  }
  puts [format "patch-timing: %s %s strobe path %s slack %.3f ns" $mode $corner $delay [get_property [lindex $paths 0] slack]]
}
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 3

# Worst setup and hold path through each taken spare
if {[info exists ::env(PATCH_SPARES)]} {
  set list_file [open $::env(PATCH_SPARES)]
  set spares [split [string trim [read $list_file]] \n]
  close $list_file
  foreach delay {max min} {
    set worst ""
    foreach name $spares {
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength $outputs] == 0} {
        error "patch-timing: spare $name has no output pin"
      }
      set paths [find_timing_paths -through $outputs -path_delay $delay]
      if {[llength $paths] == 0} {
        error "patch-timing: no $delay path through $name"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "patch-timing: %s %s %s %-26s slack %7.3f ns to %s" $mode $corner $delay $name $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $outputs]
      }
    }
    puts [format "patch-timing: %s %s %s worst through the patch %.3f ns at %s" $mode $corner $delay {*}[lrange $worst 0 1]]
    report_checks -through [lindex $worst 2] -path_delay $delay -format full_clock_expanded -digits 3
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
