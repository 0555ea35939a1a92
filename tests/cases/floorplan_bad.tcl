# Spoiled floorplan for the floorplan check

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_db $pnr_dir/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Narrow a channel and leave the 6.9 um grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store.*bank\D*3\D} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 40 * $dbu}]
    puts "bad: moved [$inst getName] 40 um south"
  }
}

# Turn a bank so that a clock pin lands in the far corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store.*bank\D*4\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad: turned [$inst getName] to R0"
  }
}

# Swap the first and last pins of the east stretch
set first [lindex [[$block findBTerm "m_axis_tdata\[63\]"] getBPins] 0]
set last [lindex [[$block findBTerm "smp_data\[0\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set last_box [lindex [$last getBoxes] 0]
set dy [expr {[$first_box yMin] - [$last_box yMin]}]
foreach {pin shift} [list $first [expr {-$dy}] $last $dy] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set rect [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$rect
}
puts "bad: swapped m_axis_tdata\[63\] and smp_data\[0\]"

# Break a scan chain at the first scan flop found
foreach inst [$block getInsts] {
  set input [$inst findITerm SCD]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    $input disconnect
    puts "bad: cut the chain at [$inst getName]"
    break
  }
}

# Move 400 cells of the south butterfly's region into the channel between its bank columns
set region [$block findRegion bank_group_0]
set moved 0
foreach inst [$region getRegionInsts] {
  if {$moved >= 400} {
    break
  }
  $inst setLocation [expr {round((760 + ($moved % 8) * 5) * $dbu)}] [expr {round((400 + ($moved / 8) * 7) * $dbu)}]
  incr moved
}
puts "bad: moved $moved cells of bank_group_0 into the channel between banks 4 and 5"

write_db $::env(BAD_DB)
