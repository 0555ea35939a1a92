# Fill and final views

set stage finish
set previous 5_route
source flow/setup.tcl

# Fill the gaps in the rows and join every new supply pin
filler_placement $fill_cells
global_connect
check_placement

# Time the extracted wires at every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/6_final.spef
read_spef $pnr_dir/6_final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Write the final database, DEF and netlist
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
