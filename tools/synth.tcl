# Synthesis of abha_sdm

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first for the units
read_liberty $::env(SLOW_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Group the cells by module for the counts, with logic optimized across the borders
set_keep_hierarchy -all -across
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Read the sources named by the file list
set list [open $::env(RTL_LIST)]
set files {}
set includes {}
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend includes -include [string trimright $dir +]
  } elseif {[regexp {^-I\s*(.*)$} $line -> dir]} {
    lappend includes -include $dir
  } else {
    lappend files $line
  }
}
close $list
read_rtl -top $top {*}$includes {*}$files
link_design $top

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize
report_results

# Write the netlist and the cell counts
write_netlist -flat -paths $out/$top.v
report_cell_usage -flat

# Count the cells of each unit by the first part of their names
set counts [dict create]
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(sky130_\w+)\s+\\?([^\s(]+)} $line -> cell name]} {
    set unit [lindex [split $name "./"] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    dict incr counts $unit
  }
}
close $netlist
set table [open $out/units.tsv w]
puts $table "unit\tcells"
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $table "$unit\t[dict get $counts $unit]"
  puts [format "synth: %-10s %7d cells" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $table "total\t$total"
close $table
puts [format "synth: %-10s %7d cells" total $total]
