# Core reset timing of one mode at one corner

source flow/config.tcl
source flow/reset_procs.tcl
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
puts "reset: $mode mode at $corner on $::env(REPORT_DB)"

# Check the tree against the one that was built
puts "reset: tree by level, loads last: [core_reset_tree_check $reset_synchronizer], as built"
set driver [core_reset_driver [core_reset_gate $reset_synchronizer]]
set pins [core_reset_pins $driver]
if {[llength $pins] == 0} {
  error "reset: no reset pin below [get_full_name $driver]"
}

# Extract the routed wires with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef [file rootname $::env(REPORT_DB)]_reset_${mode}_$role.spef
write_spef $spef
read_spef $spef

# Constrain behind the built tree
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Set aside the pins that case analysis holds inactive
# Scan mode forces the reset off in shift, and a pin held at 0 would keep
# its register in reset.
set timed {}
set held 0
foreach pin $pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "1"} {
    incr held
  } elseif {$value eq "0"} {
    error "reset: case analysis holds [get_full_name $pin] asserted"
  } else {
    lappend timed $pin
  }
}
puts "reset: [llength $pins] reset pins below [get_full_name $driver], $held held inactive by case analysis"
if {[llength $timed] == 0} {
  puts "reset: $mode $corner no recovery or removal check, every reset pin held inactive"
} else {
  # Read the worst recovery and removal path at every timed pin
  set slacks [dict create]
  set latest -1e9
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -to $timed -path_delay $delay -group_path_count [llength $timed] -endpoint_path_count 1]
    set ends [dict create]
    set worst 1e9
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "reset: no $check slack at [get_full_name [get_property $path endpoint]]"
      }
      dict set ends [get_full_name [get_property $path endpoint]] 1
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
      if {$check eq "recovery"} {
        set latest [expr {max($latest, [get_property $path arrival])}]
      }
    }
    if {[dict size $ends] != [llength $timed]} {
      error "reset: $check slack read at [dict size $ends] of [llength $timed] reset pins"
    }
    puts [format "reset: %s worst %.3f ns at %s" $check $worst $worst_pin]
    dict set slacks $check $worst
  }

  # Report the slowest edge in the tree
  set levels [core_reset_level_pins $driver]
  puts [format "reset: slew up to %.3f ns at the reset pins, %.3f ns at the buffers" \
    [worst_slew [lindex $levels end]] [worst_slew [concat {*}[lrange $levels 0 end-1]]]]

  # Report the worst recovery path and the totals
  report_checks -to $timed -path_delay max -format full_clock_expanded -digits 3
  set start [get_property [cell_output $driver] arrival_max_rise]
  puts [format "reset: %s %s recovery wns %.3f removal wns %.3f latest arrival %.3f tree %.3f" $mode $corner \
    [dict get $slacks recovery] [dict get $slacks removal] $latest [expr {$latest - $start}]]
}
