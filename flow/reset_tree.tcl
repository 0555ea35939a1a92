# Core reset tree

source flow/reset_procs.tcl

# Find the gate after the core reset synchronizer
set reset_gate [core_reset_gate $reset_synchronizer]
set gate_net [get_nets -of_objects [cell_output $reset_gate]]
puts "cts: core reset gate [get_full_name $reset_gate] ([get_property $reset_gate ref_name])"

# Take out the buffers that repair put below the gate
# remove_buffers without a list strips every buffer in the design, the clock
# trees too, so it is called only with buffers that were found.
set repair_buffers {}
foreach cell [reset_cone $gate_net] {
  if {[is_buffer $cell]} {
    lappend repair_buffers $cell
  }
}
if {[llength $repair_buffers] > 0} {
  remove_buffers $repair_buffers
}
foreach cell [reset_cone $gate_net] {
  if {[is_buffer $cell]} {
    error "cts: [get_full_name $cell] is still a buffer below the core reset gate"
  }
}
puts "cts: [llength $repair_buffers] repair buffers removed below the core reset gate"

# Keep the inverter nearest the gate as the driver
# Repair also copies the inverter after the gate to share out its loads, so
# every load of a copy goes back to that one driver.
set reset_driver {}
set nearest 1e12
lassign [cell_place $reset_gate] gate_x gate_y
foreach pin [net_loads $gate_net] {
  set cell [get_cells -of_objects $pin]
  if {[is_inverter $cell]} {
    lassign [cell_place $cell] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set reset_driver $cell
    }
  }
}
if {$reset_driver eq ""} {
  error "cts: no inverter follows the core reset gate"
}
set driver_net [get_nets -of_objects [cell_output $reset_driver]]

# Move the loads of the copies onto the driver or back onto the gate
set moved 0
foreach end [reset_cone_ends $gate_net] {
  lassign $end pin inverted
  set target [expr {$inverted ? $driver_net : $gate_net}]
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] ne [get_full_name $target]} {
    disconnect_pin $net $pin
    connect_pin $target $pin
    incr moved
  }
}
set copies {}
foreach cell [reset_cone $gate_net] {
  if {[get_full_name $cell] ne [get_full_name $reset_driver]} {
    lappend copies $cell
  }
}
set copy_nets [lmap cell $copies {get_nets -of_objects [cell_output $cell]}]
foreach cell $copies {
  delete_instance $cell
}
foreach net $copy_nets {
  delete_net $net
}
puts "cts: [llength $copies] inverter copies removed, $moved loads moved"

# List the loads of the driver
set reset_loads [net_loads $driver_net]
set reset_pins 0
foreach pin $reset_loads {
  incr reset_pins [is_reset_pin $pin]
}
puts [format "cts: core reset driver %s drives %d loads, %d of them reset pins" \
  [get_full_name $reset_driver] [llength $reset_loads] $reset_pins]

# Build the levels from the leaves up
# Each level splits its loads by region into groups within its fanout and
# span, and a buffer goes to the member nearest its group's centre, because
# the centre itself can fall on an SRAM. The top level is one buffer beside
# the driver.
set items [lmap pin $reset_loads {list $pin {*}[pin_place $pin]}]
set depth [expr {[llength $reset_tree_levels] / 3}]
set tree_buffers {}
foreach {cell fanout span} $reset_tree_levels {
  set groups [split_by_region $items $fanout $span]
  if {$depth == 1 && [llength $groups] != 1} {
    error "cts: the core reset's top level would need [llength $groups] buffers"
  }
  set next {}
  set widest 0.0
  set most 0
  set fewest 1000000
  foreach group $groups {
    if {$depth == 1} {
      set place [cell_place $reset_driver]
    } else {
      set place [nearest_centre $group]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
      -buffer_name core_reset_$depth -net_name core_reset_$depth -location $place]
    lappend tree_buffers $buffer
    lappend next [list [get_pins [get_full_name $buffer]/A] {*}$place]
    set widest [expr {max($widest, [item_span $group])}]
    set most [expr {max($most, [llength $group])}]
    set fewest [expr {min($fewest, [llength $group])}]
  }
  puts [format "cts: core reset level %d, %d %s, fanout %d to %d, span up to %.0f um" \
    $depth [llength $groups] [string map {sky130_fd_sc_hd__ {}} $cell] $fewest $most $widest]
  set items $next
  incr depth -1
}

# Keep repair off the tree
# insert_buffer refuses loads on a cell under dont_touch, so the tree is
# marked only once every level stands.
set_dont_touch $tree_buffers
set_dont_touch [concat [list $driver_net] [lmap buffer $tree_buffers {get_nets -of_objects [cell_output $buffer]}]]

# Record the tree in the database for the later stages' check
set reset_levels [core_reset_levels $reset_driver]
set property [odb::dbStringProperty_find $block core_reset_tree]
if {$property eq "NULL"} {
  odb::dbStringProperty_create $block core_reset_tree $reset_levels
} else {
  $property setValue $reset_levels
}
puts "cts: core reset tree by level, loads last: $reset_levels"

# Report the slowest edge at each level on the placed wires
estimate_parasitics -placement
set depth 0
foreach pins [core_reset_level_pins $reset_driver] {
  incr depth
  puts [format "cts: core reset level %d inputs, slew up to %.3f ns" $depth [worst_slew $pins]]
}
