# Setup slack by path class

source flow/config.tcl
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "fast"}]
set corner [dict get $corners slow]

# Read the design with the slow corner alone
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
source $platform/setRC.tcl

# Time behind the tree once one is built, with ideal clocks before
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc constraints/${design}_$mode.sdc
set routed 0
foreach net [[ord::get_db_block] getNets] {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed > 0} {
  extract_parasitics -ext_model_file $extraction_rules
  set spef [file rootname $::env(REPORT_DB)]_classes_$mode.spef
  write_spef $spef
  read_spef $spef
  set wires "extracted with the slow corner's rules"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
if {$built} {
  set_propagated_clock [all_clocks]
}
puts "class: $mode mode at $corner on $::env(REPORT_DB), clocks [expr {$built ? {propagated} : {ideal}}], wires $wires"

# Register and pin sets
proc registers {pattern} {
  get_cells -quiet $pattern
}

proc gate_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match *clkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend pins [get_pins [get_full_name $cell]/GATE]
    }
  }
  return $pins
}

set bank_macros [get_cells u_store.g_bank*.u_bank.u_macro]
set twiddle_macro [get_cells u_fft.u_twiddle.u_macro]
set read_registers [registers u_store.g_bank*.read_register*]
set write_registers [registers {u_store.g_bank*.write_data* u_store.g_bank*.write_address* u_store.g_bank*.write_enable*}]
set input_registers [registers {u_fft.g_butterfly*.u_bfly.x3* u_fft.g_butterfly*.u_bfly.y3*}]
set butterfly_registers [registers u_fft.g_butterfly*.u_bfly.*]
set result_registers [registers u_fft.g_butterfly*.u_bfly.result_*]
set lane_registers [registers u_corr.g_lane*.u_lane.*]
set entry_registers [registers u_host.g_entry*.stored_*]
set sram_gates [gate_pins {*.u_port0_gate.u_cell *.u_port1_gate.u_cell}]
set all_gates [gate_pins *_gate.u_cell]

# Classes, each a list of arguments to find_timing_paths
set classes [list \
  ingest_capture [list -from [get_ports {smp_data* smp_valid smp_sweep}]] \
  bank_read [list -from $bank_macros -to $read_registers] \
  read_crossbar [list -from $read_registers -to $input_registers] \
  butterfly [list -from $butterfly_registers -to $butterfly_registers] \
  write_crossbar [list -from $result_registers -to $write_registers] \
  write_control [list -from [registers u_fft.*] -to $write_registers] \
  correlator_lanes [list -to $lane_registers] \
  correlator_magnitude [list -to [registers u_corr.g_magnitude_bit*.ring*]] \
  scan_lockup [list -to [get_cells scan_lockup_*]] \
  twiddle_read [list -from $twiddle_macro -to [registers u_fft.*]] \
  host_write_side [list -to $entry_registers] \
  sram_gate_enables [list -to $sram_gates] \
  other_gate_enables [list -to [lmap pin $all_gates {if {$pin in $sram_gates} continue; set pin}]] \
  all [list]]

# Half perimeter of the net that a pin drives, in microns
proc net_length {pin} {
  set block [ord::get_db_block]
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [$block getDbUnitsPerMicron]
  expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}
}

# Slack, ends, depth and the cell and wire parts of each class's worst path
# The depth counts the cells after the launching register or macro.
foreach {name arguments} $classes {
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "class: $name FAIL no path found"
    continue
  }
  set end [lindex $ends 0]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set cell 0.0
  set wire 0.0
  set depth 0
  set length 0.0
  set start ""
  set finish ""
  set in_data 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> finish]} continue
    if {[regexp {data arrival time} $line]} {
      set in_data 2
      continue
    }
    if {$in_data == 2} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin master]} {
      set in_data 1
      if {[llength [get_pins -quiet $pin]] == 0} {
        set direction port
      } elseif {[catch {get_property [get_pins $pin] direction} direction]} {
        set direction port
      }
      if {$direction eq "output"} {
        set cell [expr {$cell + $delay}]
        incr depth
        set length [expr {$length + [net_length $pin]}]
      } elseif {$direction eq "input"} {
        set wire [expr {$wire + $delay}]
      }
    }
  }
  if {[llength [get_ports -quiet $start]] == 0} {
    incr depth -1
  }
  puts [format "class: %-18s slack %7.3f ns  cells %6.3f ns  wires %6.3f ns  length %6.0f um  depth %2d  from %s to %s" \
    $name [sta::time_sta_ui [$end slack]] $cell $wire $length $depth $start $finish]
}
