# Spoiled clock tree for the clock check

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
dict for {role corner} $corners {
  if {$role eq "slow"} {
    read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $macro_masters {
      read_liberty $views/${master}__$corner.lib
    }
  }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Put four delay cells ahead of the clk0 pin of the first bank
set macro [$block findInst {u_store.g_bank\[0\].u_bank.u_macro}]
set old_net [[$macro findITerm clk0] getNet]
set pin [get_pins {u_store.g_bank\[0\].u_bank.u_macro/clk0}]
remove_fillers
global_route -start_incremental
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name clock_bad_$stage -net_name clock_bad_$stage
}
detailed_placement

# Route the changed nets again
foreach net [list $old_net {*}[lmap inst [$block getInsts] {expr {[string match clock_bad_* [$inst getName]] ? [[$inst findITerm X] getNet] : [continue]}}]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
puts "bad: four delay cells ahead of u_store.g_bank\[0\].u_bank.u_macro/clk0"

write_db $::env(BAD_DB)
