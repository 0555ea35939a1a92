# Spoiled spare groups for the spare check

source flow/config.tcl
source flow/spares.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_db $pnr_dir/2_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find each group's centre, at its gates and tie as the check takes it
set groups [spare_groups $block]
set centres [dict create]
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $members {
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    lassign [spare_centre $inst $dbu] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    incr count
  }
  dict set centres $group [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find the group whose logic lies farthest from the next group
set loss [dict create]
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} {
    continue
  }
  lassign [spare_centre $inst $dbu] x y
  set first ""
  set first_distance 1e9
  set second_distance 1e9
  dict for {group centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $first_distance} {
      set second_distance $first_distance
      set first $group
      set first_distance $distance
    } elseif {$distance < $second_distance} {
      set second_distance $distance
    }
  }
  if {![dict exists $loss $first] || [dict get $loss $first] < $second_distance} {
    dict set loss $first $second_distance
  }
}
set victim [lindex [lsort -stride 2 -index 1 -real -decreasing $loss] 0]
set after [dict get $loss $victim]
if {$after <= $spare_limit} {
  error [format "bad: no single group leaves logic beyond %.0f um" $spare_limit]
}

# Remove that group
foreach inst [dict get $groups $victim] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst [dict get $groups $victim] {
  odb::dbInst_destroy $inst
}
puts [format "bad: removed group %s, which leaves logic %.0f um from the next group" $victim $after]

write_db $::env(BAD_DB)
