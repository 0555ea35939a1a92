# Read back the hand-off views at one corner

source flow/config.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set liberty [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$out/${design}_$corner.lib"}]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Read the abstract and sort its pins by use and layer
read_lef $tech_lef
read_lef $out/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "check: FAIL no macro $design in $out/$design.lef"
  exit 1
}
set signal_pins {}
set pin_layers [dict create]
foreach term [$master getMTerms] {
  set use [$term getSigType]
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      dict set pin_layers $use [[$shape getTechLayer] getName] 1
    }
  }
  if {$use in {SIGNAL CLOCK}} {
    lappend signal_pins [$term getName]
  } elseif {[$term getName] ni [list $power_net $ground_net]} {
    fail "supply pin [$term getName] is not $power_net or $ground_net"
  }
}
dict for {use layers} $pin_layers {
  puts "check: LEF $use pins on [lsort [dict keys $layers]]"
}
foreach use {POWER GROUND} {
  if {![dict exists $pin_layers $use] || [dict keys [dict get $pin_layers $use]] ne $grid_layer} {
    fail "$use pins are not on $grid_layer alone"
  }
}

# See the obstructions close met1 to met4 and leave the grid layer open
set blocked {}
foreach shape [$master getObstructions] {
  lappend blocked [[$shape getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "check: LEF obstructions on $blocked"
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}
if {$grid_layer in $blocked} {
  fail "an obstruction on $grid_layer covers the supply pins"
}

# Read the model and match its pins to the abstract's
read_liberty $liberty
set model_pins {}
foreach port [get_lib_pins */$design/*] {
  if {![$port is_bus]} {
    lappend model_pins [get_name $port]
  }
}
puts "check: LEF $design has [llength $signal_pins] signal pins and 2 supply pins, [file tail $liberty] has [llength $model_pins] pins"
foreach name $signal_pins {
  if {$name ni $model_pins} {
    fail "LEF pin $name is not in the model"
  }
}
foreach name $model_pins {
  if {$name ni $signal_pins} {
    fail "model pin $name is not in the LEF"
  }
}

# Place the block alone in a wrapper
set wrapper $out/check/wrapper_$corner.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module handoff_wrapper (clk_host, clk_ring, valid, frame);"
puts $file "  input clk_host;"
puts $file "  input clk_ring;"
puts $file "  output valid;"
puts $file "  output frame;"
puts $file "  $design u_block (.clk_host(clk_host), .clk_ring(clk_ring), .m_axis_tvalid(valid), .ring_out_frame(frame));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

# Time clock to output through the model's own clock tree
create_clock -name clk_host -period 13.333 [get_ports clk_host]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk_host [get_ports valid]
set_output_delay 0.0 -clock clk_ring [get_ports frame]
set_load 0.010 [all_outputs]
set results [open $::env(HANDOFF_RESULTS) a]
foreach {port pin} {valid m_axis_tvalid frame ring_out_frame} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    fail "no path from the clock to $pin"
    continue
  }
  set arrival [sta::format_time [$path data_arrival_time] 3]
  puts "check: $corner clock to $pin $arrival ns"
  puts $results "$corner $pin $arrival"
}
close $results

if {$failures} {
  puts "check: $corner FAIL, $failures faults"
  exit 1
}
puts "check: $corner views read back"
