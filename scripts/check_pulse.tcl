# clk_core pulse width check

source flow/config.tcl
set mode $::env(CHECK_MODE)
set minimum [expr {[info exists ::env(PULSE_MIN)] ? $::env(PULSE_MIN) : 5.0}]
set failures 0

# Report one result and count the failures
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "pulse: PASS $name: $detail"
  } else {
    puts "pulse: FAIL $name: $detail"
    incr failures
  }
}

# Read the slow corner alone, where the gates' rise and fall differ most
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
puts "pulse: $mode mode on $::env(CHECK_DB) at $slow, minimum $minimum ns"

# Extract the routed wires with the slow corner's rules
set routed 0
foreach net [$block getNets] {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed == 0} {
  result 0 routed "no routed wires in $::env(CHECK_DB)"
  exit 1
}
extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $::env(CHECK_DB)]_pulse_$mode.spef
write_spef $spef
read_spef $spef

# Constrain the mode behind the built tree
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# The sinks: every clk_core flop, spares included, and every SRAM clock pin
set sinks {}
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match clk* [$mterm getName]]} {
        dict set sinks [get_full_name [get_pins "[$inst getName]/[$mterm getName]"]] 1
        incr sram_pins
      }
    }
  }
}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set flops [expr {[dict size $sinks] - $sram_pins}]
puts "pulse: $flops flop and $sram_pins SRAM clock pins of clk_core"

# List every pulse width check on clk_core with its actual width
# The timer reports only the worst check or the violators, so the check is
# first run with a requirement that every pin misses, which leaves the actual
# widths as they are, and then with the minimum itself.
set_min_pulse_width 1000.0 [get_clocks clk_core]
sta::redirect_string_begin
report_check_types -min_pulse_width -violators -digits 3
set text [sta::redirect_string_end]
set widths [dict create]
set lines 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \((high|low)\)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin sense required actual slack]} {
    incr lines
    if {![dict exists $widths $pin] || $actual < [lindex [dict get $widths $pin] 1]} {
      dict set widths $pin [list $sense $actual]
    }
  }
}
set missing {}
set worst 1e9
set worst_pin ""
set sram_worst 1e9
set sram_worst_pin ""
dict for {pin unused} $sinks {
  if {![dict exists $widths $pin]} {
    lappend missing $pin
    continue
  }
  lassign [dict get $widths $pin] sense actual
  if {$actual < $worst} {
    set worst $actual
    set worst_pin "$pin ($sense)"
  }
  if {[string match *u_macro/clk* $pin] && $actual < $sram_worst} {
    set sram_worst $actual
    set sram_worst_pin "$pin ($sense)"
  }
}
result [expr {$lines > 0 && [llength $missing] == 0 && $sram_pins == 20}] ${mode}_sinks \
  "[expr {[dict size $sinks] - [llength $missing]}] of [dict size $sinks] sinks with a width check, [llength $missing] without {[lrange $missing 0 3]}"

# Judge the worst width against the minimum
result [expr {$worst_pin ne "" && $worst >= $minimum}] ${mode}_width \
  [format "worst %.3f ns at %s, minimum %.3f ns" $worst $worst_pin $minimum]
puts [format "pulse: %s mode, worst SRAM clock pin %.3f ns at %s" $mode $sram_worst $sram_worst_pin]

# Hold the timer's own worst check to the minimum as well
set_min_pulse_width $minimum [get_clocks clk_core]
sta::redirect_string_begin
report_check_types -min_pulse_width -digits 3
set text [sta::redirect_string_end]
set timer_worst ""
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \((high|low)\)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin sense required actual slack]} {
    set timer_worst [list $pin $sense $actual $slack]
    break
  }
}
if {$timer_worst eq ""} {
  result 0 ${mode}_timer "no pulse width check in the timer's report"
} else {
  lassign $timer_worst pin sense actual slack
  result [expr {$slack >= 0.0}] ${mode}_timer [format "timer's worst check %.3f ns at %s (%s), slack %.3f ns" $actual $pin $sense $slack]
}

puts "pulse: $failures failures"
if {$failures > 0} {
  exit 1
}
