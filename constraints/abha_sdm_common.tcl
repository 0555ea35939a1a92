# Abha-SDM port environment and derates

# Find a leaf pin by its name in the flat netlist, or by its path where
# synthesis still keeps the modules
proc leaf_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_pins [string map {. /} $name]]
  }
  return $pins
}

# Name the first of the clocks whose registers hold one of the cells, or the
# first clock where none does
proc register_clock {cells clocks} {
  foreach clock $clocks {
    set names [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
    foreach cell $cells {
      if {[get_full_name $cell] in $names} {
        return $clock
      }
    }
  }
  return [lindex $clocks 0]
}

# K-clock periods
# Every bound that follows the fast laser's k-clock is derived from this
# period: its clock in every mode, clk_core in fast mode, the reset and switch
# bounds and the crossing bounds.
set kfast_period 10.526
set kslow_period 16.667

# Setup uncertainty, 3% of a period rounded up to the picosecond
proc setup_uncertainty {period} {
  expr {ceil(30.0 * $period) / 1000.0}
}

# Drive every input, clocks included, from a buffer of the outside block
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew
set_max_transition 0.75 [current_design]

# Derate every cell and net by 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
