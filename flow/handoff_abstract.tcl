# Block abstract and netlist

source flow/config.tcl
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)

# Read the kit and the final database
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_db $::env(HANDOFF_DB)
puts "handoff: abstract and netlist of $::env(HANDOFF_DB)"

# Write the abstract with every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $out/$design.lef.full

# Take the met5 obstruction out again
# The met5 straps are the supply pins, and an obstruction over them would keep
# the top's grid from joining them.
set source [open $out/$design.lef.full]
set text [read $source]
close $source
set kept {}
set skip 0
set obstructions 0
set in_obstruction 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $grid_layer}]
    if {$skip} {
      incr obstructions
    }
  }
  if {!$skip || !$in_obstruction} {
    lappend kept $line
  }
}
if {$obstructions == 0} {
  error "handoff: the abstract has no $grid_layer obstruction to take out"
}
set target [open $out/$design.lef w]
puts -nonewline $target [join $kept \n]
close $target
file delete $out/$design.lef.full
puts "handoff: took $obstructions $grid_layer obstruction groups out of the abstract"

# Write the netlist with supply connections, without the fill cells
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$design.v
puts "handoff: wrote $out/$design.lef and $out/$design.v"
