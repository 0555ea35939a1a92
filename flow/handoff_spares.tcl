# Spare cell list

source flow/config.tcl
source flow/spares.tcl
set out $::env(HANDOFF_DIR)/${design}_spares.csv

# Read the final layout from its DEF, with the slow corner's timing views
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
set slow [dict get $corners slow]
read_liberty $cells/lib/sky130_fd_sc_hd__$slow.lib
foreach master $macro_masters {
  read_liberty $views/${master}__$slow.lib
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc constraints/${design}_fast.sdc

# Name the clock of each spare flop
set clocks [dict create]
foreach clock {clk_core clk_host clk_ring} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocks [get_full_name $cell] $clock
  }
}

# Measure the worst distance from the logic to a group, at the group's gates
# and tie, since its flop stands beside a flop of its tree
set groups [spare_groups $block]
if {[dict size $groups] == 0} {
  error "handoff: no spare groups in $::env(HANDOFF_DEF)"
}
set centres {}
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
  lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
}
set worst 0.0
foreach inst [$block getInsts] {
  if {[spare_logic_cell $inst]} {
    lassign [spare_centre $inst $dbu] x y
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}

# Write one line for each spare cell
set file [open $out w]
puts $file "# Spare cells of $::env(HANDOFF_DEF), written by flow/handoff_spares.tcl"
puts $file [format "# Worst Manhattan distance from a logic cell to its nearest group: %.1f um" $worst]
puts $file "instance,cell,clock,group,x_um,y_um"
set count 0
dict for {group members} [lsort -stride 2 -integer $groups] {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set name [$inst getName]
    set clock ""
    if {[$inst findITerm CLK] ne "NULL"} {
      if {![dict exists $clocks $name]} {
        error "handoff: spare flop $name is on no clock"
      }
      set clock [dict get $clocks $name]
    }
    lassign [spare_centre $inst $dbu] x y
    puts $file [format "%s,%s,%s,%s,%.2f,%.2f" $name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $clock $group $x $y]
    incr count
  }
}
close $file
puts [format "handoff: %d spare cells in %d groups, worst distance to a group %.1f um, in %s" $count [dict size $groups] $worst $out]
