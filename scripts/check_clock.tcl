# clk_core insertion and skew check

source flow/config.tcl
set insertion_limit 3.5
set skew_limit 0.6
set failures 0

# Report one result and count the failures
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

# Read the slow corner alone, as the limits are set there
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
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: read $::env(CHECK_DB) at $slow"

# Insist on a routed design, since only its wires give the tree's delay
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getWire] ne "NULL"} {
    incr routed [expr {[$net getWire] ne "NULL"}]
  }
}
result [expr {$routed > 0}] routed "$routed nets with routed wires"
if {$routed == 0} {
  puts "check: $failures failures"
  exit 1
}

# Extract the wires with the slow corner's rules
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules
set spef [file rootname $::env(CHECK_DB)]_clock_$::env(CHECK_MODE).spef
write_spef $spef
read_spef $spef
puts "check: extracted with [file tail $rules]"

# Collect the clock pins of the SRAMs
set macros 0
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match clk* [$mterm getName]]} {
        lappend sram_pins [get_pins "[$inst getName]/[$mterm getName]"]
      }
    }
  }
}

# Find the clock gate ahead of each SRAM clock pin, through any buffers
# Each pin is timed at the macro, so its arrival counts its gate.
set gated 0
set sram_gate [dict create]
foreach pin $sram_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      dict set sram_gate [get_full_name $pin] [$driver getName]
      incr gated
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
set gate_names [lsort -unique [dict values $sram_gate]]
result [expr {$gated == [llength $sram_pins] && [llength $gate_names] == $gated}] sram_gates \
  "$gated of [llength $sram_pins] SRAM clock pins each behind a clock gate of its own"

# Time the mode behind the built tree
set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
# The timer counts the SRAM clock pins among the registers, so leave them out here
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set flops {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $sram_names} {
    lappend flops $pin
  }
}
set pins [concat $flops $sram_pins]
puts "check: $mode mode, [llength $flops] flop and [llength $sram_pins] SRAM clock pins of clk_core"

# Take the late rising arrival at every pin, counted from the k-clock port
set latest -1e9
set earliest 1e9
set missing {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6} {
    lappend missing [get_full_name $pin]
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
result [expr {[llength $flops] > 0 && $macros > 0 && [llength $sram_pins] == 2 * $macros && [llength $missing] == 0}] ${mode}_sinks \
  "[llength $pins] sinks timed, [llength $missing] without an arrival {[lrange $missing 0 3]}"
if {[llength $missing] == 0 && $latest >= 0} {
  result [expr {$latest <= $insertion_limit}] ${mode}_insertion \
    [format "latest %.3f ns at %s, limit %.1f ns" $latest $latest_pin $insertion_limit]
  result [expr {$latest - $earliest <= $skew_limit}] ${mode}_skew \
    [format "%.3f ns, from %.3f ns at %s to %.3f ns, limit %.1f ns" [expr {$latest - $earliest}] $earliest $earliest_pin $latest $skew_limit]
}

# Report the join's output, from which the ECO stage counts its clock aim, and
# the latest sink counted from it. A design without the join fails, since the
# aim would then stand for nothing.
set join_pin [get_pins -quiet u_clk.u_switch.u_join.u_cell/Y]
set join_arrival [expr {[llength $join_pin] == 1 ? [get_property $join_pin arrival_max_rise] : "none"}]
if {[string is double -strict $join_arrival] && $join_arrival >= 0.0 && $join_arrival < 1e6 && [info exists latest_pin]} {
  puts [format "join: %s mode, the k-clock port to u_clk.u_switch.u_join.u_cell/Y %.3f ns; latest sink %.3f ns after it, against %.3f ns there for the ECO stage's aim of %.2f ns at the ports" \
    $mode $join_arrival [expr {$latest - $join_arrival}] [expr {$clock_eco_insertion - $join_arrival}] $clock_eco_insertion]
} else {
  result 0 ${mode}_join "no arrival at u_clk.u_switch.u_join.u_cell/Y: $join_arrival"
}

# Hold each tree's spare flops to the arrival of its latest other sink
foreach clock {clk_core clk_host clk_ring} {
  set spare_latest -1e9
  set other_latest -1e9
  set spares 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match spare_* [get_full_name $pin]]} {
      set spare_latest [expr {max($spare_latest, $arrival)}]
      incr spares
    } else {
      set other_latest [expr {max($other_latest, $arrival)}]
    }
  }
  result [expr {$spares > 0 && $spare_latest <= $other_latest}] ${mode}_${clock}_spares \
    [format "latest of %d spare flops %.3f ns, latest other sink %.3f ns" $spares $spare_latest $other_latest]
}

# Report the two clock pins of each SRAM, the later one first
foreach inst [lsort [lmap pin $sram_pins {get_name [get_cells -of_objects $pin]}]] {
  if {[info exists reported($inst)]} {
    continue
  }
  set reported($inst) 1
  set arrivals {}
  foreach pin [get_pins $inst/clk*] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set gate [expr {[dict exists $sram_gate [get_full_name $pin]] ? [dict get $sram_gate [get_full_name $pin]] : "no gate"}]
    set gate_clock [expr {$gate ne "no gate" ? [get_property [get_pins $gate/CLK] arrival_max_rise] : 0.0}]
    lappend arrivals [list [get_name $pin] [get_property $pin arrival_max_rise] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gate_clock]
  }
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  puts [format "sram: %s later %s %.3f ns at (%.0f, %.0f) gate CLK %.3f ns, earlier %s %.3f ns at (%.0f, %.0f) gate CLK %.3f ns" $inst \
    {*}[lindex $arrivals 0] {*}[lindex $arrivals 1]]
}

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
