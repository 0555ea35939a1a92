# Netlist of a placed database

read_db $::env(EQUIV_DB)

# Leave out the cells without logic
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fakediode_*} \
  $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST) from $::env(EQUIV_DB)"
