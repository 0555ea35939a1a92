# Layout picture

source flow/config.tcl

# Read the views and the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $::env(PICTURE_DEF)

# Drop the grid, rows and taps in this session, since they would hide the logic
set block [ord::get_db_block]
foreach net [list $power_net $ground_net] {
  foreach wire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
  }
}

# Save a small image
save_image -width 600 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
