# Netlist for simulation

# Read the kit views and the layout database
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [split $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(SIM_DB)

# Leave out taps, fill and other cells with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Write the cells and nets without power pins, as the cell models expect
write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "sim-netlist: wrote $::env(SIM_NETLIST) from $::env(SIM_DB)"
