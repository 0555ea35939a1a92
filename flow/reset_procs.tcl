# Core reset procedures

# Tell whether a cell is a buffer or an inverter
proc is_buffer {cell} {
  return [get_property [get_lib_cells -of_objects $cell] is_buffer]
}

proc is_inverter {cell} {
  return [get_property [get_lib_cells -of_objects $cell] is_inverter]
}

# List the input pins on a net
proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# List the output pin of a cell
proc cell_output {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

# List the pins that a net reaches through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      lappend loads {*}[loads_through_buffers [get_nets -of_objects [cell_output $cell]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Tell whether a pin is an asynchronous set or reset of a flop
proc is_reset_pin {pin} {
  return [expr {[get_property $pin lib_pin_name] in {RESET_B SET_B}}]
}

# Count the reset pins that a net reaches through buffers and inverters
proc reset_pins_below {net} {
  set count 0
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] || [is_inverter $cell]} {
      incr count [reset_pins_below [get_nets -of_objects [cell_output $cell]]]
    } elseif {[is_reset_pin $pin]} {
      incr count
    }
  }
  return $count
}

# Find the gate after the synchronizer that leads to reset pins
# The synchronizer's output also feeds the scan chain and other domains'
# synchronizers, so the gate is the one load whose cone holds reset pins.
proc core_reset_gate {pattern} {
  set synchronizer [get_cells -quiet -hierarchical $pattern]
  if {[llength $synchronizer] != 1} {
    error "core reset: [llength $synchronizer] cells match $pattern"
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set gates {}
  foreach pin [loads_through_buffers [get_nets -of_objects [get_pins [get_full_name $synchronizer]/Q]]] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers [get_full_name $cell]] || [llength [cell_output $cell]] != 1} {
      continue
    }
    if {[reset_pins_below [get_nets -of_objects [cell_output $cell]]] > 0} {
      lappend gates $cell
    }
  }
  if {[llength $gates] != 1} {
    error "core reset: [llength $gates] gates after [get_full_name $synchronizer] lead to reset pins"
  }
  return [lindex $gates 0]
}

# Find the inverter after the gate that drives the tree
proc core_reset_driver {gate} {
  set drivers {}
  foreach pin [loads_through_buffers [get_nets -of_objects [cell_output $gate]]] {
    set cell [get_cells -of_objects $pin]
    if {[is_inverter $cell] && [reset_pins_below [get_nets -of_objects [cell_output $cell]]] > 0} {
      lappend drivers $cell
    }
  }
  if {[llength $drivers] != 1} {
    error "core reset: [llength $drivers] inverters after [get_full_name $gate] lead to reset pins"
  }
  return [lindex $drivers 0]
}

# List the input pins at each level of the tree below a driver, the top first
# Antenna diodes hang on the nets as inputs, so cells without an output are
# left out.
proc core_reset_level_pins {driver} {
  set levels {}
  set cells [list $driver]
  while {[llength $cells] > 0} {
    set pins {}
    foreach cell $cells {
      foreach pin [net_loads [get_nets -of_objects [cell_output $cell]]] {
        if {[llength [cell_output [get_cells -of_objects $pin]]] > 0} {
          lappend pins $pin
        }
      }
    }
    lappend levels $pins
    set cells {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend cells $cell
      }
    }
  }
  return $levels
}

# Count the buffers at each level of the tree below a driver, the top first,
# and then the loads
# Every load must sit below the same number of buffers, and no level may mix
# buffers with loads.
proc core_reset_levels {driver} {
  set counts {}
  set levels [core_reset_level_pins $driver]
  foreach pins $levels {
    set buffers 0
    foreach pin $pins {
      incr buffers [is_buffer [get_cells -of_objects $pin]]
    }
    if {$buffers > 0 && $buffers != [llength $pins]} {
      error "core reset: level [expr {[llength $counts] + 1}] mixes $buffers buffers with [expr {[llength $pins] - $buffers}] loads"
    }
    lappend counts [llength $pins]
  }
  return $counts
}

# Give the slowest edge at a list of pins
proc worst_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# List the buffers and inverters below a net
proc reset_cone {net} {
  set cells {}
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] || [is_inverter $cell]} {
      lappend cells $cell {*}[reset_cone [get_nets -of_objects [cell_output $cell]]]
    }
  }
  return $cells
}

# List the pins below a net that are neither buffers nor inverters, each with
# the count of inverters above it modulo 2
proc reset_cone_ends {net {inverted 0}} {
  set ends {}
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      lappend ends {*}[reset_cone_ends [get_nets -of_objects [cell_output $cell]] $inverted]
    } elseif {[is_inverter $cell]} {
      lappend ends {*}[reset_cone_ends [get_nets -of_objects [cell_output $cell]] [expr {!$inverted}]]
    } else {
      lappend ends [list $pin $inverted]
    }
  }
  return $ends
}

# Give the place of a pin or a cell in um
proc pin_place {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc cell_place {cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Give the bounding box of items {pin x y} as {x0 y0 x1 y1}
proc item_box {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Give the larger side of the items' bounding box
proc item_span {items} {
  lassign [item_box $items] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# Split items {pin x y} at the median of the longer side of their box until
# each group has at most fanout items within span um
proc split_by_region {items fanout span} {
  if {[llength $items] <= $fanout && [item_span $items] <= $span} {
    return [list $items]
  }
  lassign [item_box $items] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_by_region [lrange $sorted $half end] $fanout $span]]
}

# Give the place of the item nearest the centre of a group
proc nearest_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set best 1e12
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set place [lrange $item 1 2]
    }
  }
  return $place
}

# List the reset pins below a driver
proc core_reset_pins {driver} {
  set pins {}
  foreach pin [loads_through_buffers [get_nets -of_objects [cell_output $driver]]] {
    if {[is_reset_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Compare the tree below the core reset's driver with the one recorded when
# it was built, and return its counts by level
proc core_reset_tree_check {pattern} {
  set property [odb::dbStringProperty_find [ord::get_db_block] core_reset_tree]
  if {$property eq "NULL"} {
    error "core reset: the database records no tree"
  }
  set built [$property getValue]
  set found [core_reset_levels [core_reset_driver [core_reset_gate $pattern]]]
  if {$found ne $built} {
    error "core reset: the tree has $found buffers by level and loads, against $built as built"
  }
  return $found
}
