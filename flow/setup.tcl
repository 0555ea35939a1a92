# Design setup

source flow/config.tcl
if {[info exists stage_sdc]} {
  set sdc_file $stage_sdc
}
set_thread_count $::env(THREADS)

# Read the technology, cells and SRAMs
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}

# Read Liberty for every corner
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
  read_liberty -corner $corner $cells/lib/sky130_fd_sc_hd__$name.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $views/${master}__$name.lib
  }
}

# Read the netlist, or the previous stage's database
if {$stage eq "floorplan"} {
  read_verilog $netlist
  link_design $design
} else {
  read_db $pnr_dir/$previous.odb
}

# Constrain and set wire values
read_sdc $sdc_file
source $platform/setRC.tcl
if {$stage ne "floorplan"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the constraints again behind a built tree, so that the port budgets
# count from the mean clock arrival
if {$stage ni {floorplan place cts}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
