# Placement

set stage place
set previous 1_floorplan
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Spread the cells, against timing where the stage asks for it
set start [clock seconds]
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Put a buffer on every port that switches, and repair, with the scan ports held
# The chains are not stitched yet, and the spares go in after this repair so
# that its buffers are counted where the groups are placed.
set scan_ports [get_ports {scan_en scan_in*}]
set_case_analysis 0 $scan_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
if {$place_repair} {
  estimate_parasitics -placement
  repair_design
}
unset_case_analysis $scan_ports

# Legalize, so that the spares are placed by where the logic will stand
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
set legal [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set legal [$inst getName] [[$inst getMaster] getName]
  }
}

# Add the spare groups where the logic lies
spare_create

# Stitch the chains by place, spare flops included
scan_stitch $scan_chains $scan_lockup $scan_gate $scan_band

# Buffer by hand the ports that buffer_ports passes over
# It leaves out inputs under case analysis and outputs that the flow's mode
# holds constant, such as scan_out behind its gate. Each buffer goes after the
# port's own driver, so the scan gate still ends its chain.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {__(buf|inv)_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set name [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer \
    -net_name ${name}_port -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr buffered
}
puts "place: $buffered ports buffered by hand"

# Repair the chains and the hand-placed buffers
if {$place_repair} {
  estimate_parasitics -placement
  repair_design
}

# Legalize
# Pad tie cells and and2_0 by a site, because either beside some cells
# (o21ai_0 and o21ai_1 among them) breaks npc.2 in the DRC deck.
# Only the spares and the cells added or resized since the first legalization
# move, so that the spares take free sites and leave the logic where it stood.
# A repair buffer of a region's net can be legalized far into its region, so
# the groups are topped up once the repair's cells stand, then legalized again.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
proc legalize_new {legal} {
  set block [ord::get_db_block]
  set locked 0
  dict for {name master} $legal {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  dict for {name master} $legal {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $locked
}
set start [clock seconds]
spare_top_up
legalize_new $legal
spare_top_up
set locked [legalize_new $legal]

# Move each spare cell that legalization left in a keep-out to a free site nearby
# A flop set beside its neighbour, or a cell of a group, can be pushed into a
# channel mouth, which the legalizer fills first because the placer left it
# empty, so the cell goes to the nearest empty run of sites outside every
# keep-out, with no further legalization. On run 26 a group's buf_4 was left
# in a mouth.
set keepouts [spare_keepouts $block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  lassign [spare_centre $inst $dbu] x y
  if {[spare_keepout_at $keepouts $x $y 0.0] eq ""} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {abs([$box xMin] / $dbu - $x) < 150 && abs([$box yMin] / $dbu - $y) < 150} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs($ry / $dbu - $y) > 100} {
      continue
    }
    for {set rx [$box xMin]} {$rx + $width <= [$box xMax]} {incr rx $site_width} {
      set cx [expr {($rx + $width / 2.0) / $dbu}]
      set cy [expr {($ry + $height / 2.0) / $dbu}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > 100 || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      if {[spare_keepout_at $keepouts $cx $cy 5.0] ne ""} {
        continue
      }
      set free 1
      foreach cell $near {
        lassign $cell x1 y1 x2 y2
        if {$rx < $x2 && $rx + $width > $x1 && $ry < $y2 && $ry + $height > $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $rx $ry [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "place: no free site within 100 um of [$inst getName] outside the keep-outs"
  }
  lassign $best rx ry orient
  $inst setOrient $orient
  $inst setLocation $rx $ry
  incr moved
}
puts "place: $moved spare cells moved out of the keep-outs"
check_placement
puts "place: $locked cells held in place"
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# Save the placement
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
