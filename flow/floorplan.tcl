# Floorplan

set stage floorplan
source flow/setup.tcl
set dbu [$block getDbUnitsPerMicron]

# Derive the outline that the target utilization asks for
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set width [expr {sqrt($needed / 1.6)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.0f%% asks for %.0f x %.0f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $width [expr {1.6 * $width}]]
puts [format "floorplan: frozen outline %.0f x %.0f um gives %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# Make the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
source flow/pins.tcl

# Find the clock source point between the k-clock pins
set source_x 0.0
set source_y 0.0
foreach name {clk_kfast clk_kslow} {
  set box [[$block findBTerm $name] getBBox]
  set source_x [expr {$source_x + ([$box xMin] + [$box xMax]) / (4.0 * $dbu)}]
  set source_y [expr {$source_y + ([$box yMin] + [$box yMax]) / (4.0 * $dbu)}]
}

# Sort the macros into banks, reference and twiddle by name
set banks [dict create]
set reference ""
set twiddle ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_store.*bank\D*(\d+)} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_twiddle* $name] || [string match *u_fft* $name]} {
    set twiddle $inst
  } elseif {[string match *u_ref* $name] || [string match *u_corr* $name]} {
    set reference $inst
  } else {
    error "floorplan: macro $name belongs to no region"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $reference eq "" || $twiddle eq ""} {
  error "floorplan: expected banks 0 to 7, a reference and a twiddle SRAM, found banks {[dict keys $banks]}"
}

# Snap a macro so that its top edge lies just above a grid line
proc snap_top {top direction} {
  global macro_grid_pitch macro_top_offset
  set steps [expr {($top - $macro_top_offset) / $macro_grid_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$steps * $macro_grid_pitch + $macro_top_offset}]
}

# Lay out the two bank groups about the middle band
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set west_x [expr {$core_margin + ceil($channel / $site_width) * $site_width}]
set east_x [expr {$west_x + ceil(($bank_width + $channel) / $site_width) * $site_width}]
set band_low [expr {$die_height / 2.0 - $band_height / 2.0}]
set band_high [expr {$die_height / 2.0 + $band_height / 2.0}]
set south_inner [expr {[snap_top [expr {$band_low - $channel}] down] - $bank_height}]
set south_outer [expr {[snap_top [expr {$south_inner - $channel}] down] - $bank_height}]
set north_inner [expr {[snap_top [expr {$band_high + $channel + $bank_height}] up] - $bank_height}]
set north_outer [expr {[snap_top [expr {$north_inner + $bank_height + $channel + $bank_height}] up] - $bank_height}]
set slots [dict create \
  0 [list $west_x $south_inner] 1 [list $east_x $south_inner] \
  4 [list $west_x $south_outer] 5 [list $east_x $south_outer] \
  2 [list $west_x $north_inner] 3 [list $east_x $north_inner] \
  6 [list $west_x $north_outer] 7 [list $east_x $north_outer]]

# Put the reference SRAM at the west end of the band, the twiddle SRAM east of it
set reference_height [expr {[[$reference getMaster] getHeight] / double($dbu)}]
set twiddle_width [expr {[[$twiddle getMaster] getWidth] / double($dbu)}]
set twiddle_height [expr {[[$twiddle getMaster] getHeight] / double($dbu)}]
set reference_y [expr {[snap_top [expr {$die_height / 2.0 + $reference_height / 2.0}] down] - $reference_height}]
set twiddle_x [expr {$east_x + floor(($bank_width - $twiddle_width) / $site_width) * $site_width}]
set twiddle_y [expr {[snap_top [expr {$die_height / 2.0 + $twiddle_height / 2.0}] down] - $twiddle_height}]

# Place each macro in the orientation that brings its clock pins nearest the source
set placements [list]
dict for {index inst} $banks {
  lappend placements $inst [dict get $slots $index]
}
lappend placements $reference [list $west_x $reference_y]
lappend placements $twiddle [list $twiddle_x $twiddle_y]
foreach {inst location} $placements {
  lassign $location x y
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set clocks {}
  set reads {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
    if {[string match clk* [$mterm getName]]} {
      lappend clocks $point
    } elseif {[string match dout1* [$mterm getName]]} {
      lappend reads $point
    }
  }
  set best ""
  foreach orient {R0 MX MY R180} {
    set reach 0.0
    foreach point $clocks {
      lassign $point px py
      if {$orient in {MY R180}} {
        set px [expr {$width - $px}]
      }
      if {$orient in {MX R180}} {
        set py [expr {$height - $py}]
      }
      set reach [expr {max($reach, abs($x + $px - $source_x) + abs($y + $py - $source_y))}]
    }
    set read_y [lindex [lindex $reads 0] 1]
    if {$orient in {MX R180}} {
      set read_y [expr {$height - $read_y}]
    }
    set cost [expr {round($reach) + abs($y + $read_y - $die_height / 2.0) / 1e4}]
    if {$best eq "" || $cost < $best_cost} {
      set best $orient
      set best_cost $cost
      set best_reach $reach
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $best -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s, clock pins within %.0f um of the source" \
    [$inst getName] $x $y $best $best_reach]
}

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set macros_by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

# Place each SRAM clock gate just outside its macro, across the halo from the pin it drives
# Each gate drives one clock pin, so its output wire stays a few um long and the
# gate stands where the tree would otherwise put a leaf for that pin.
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]
set site_dbu [expr {round($site_width * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gates 0
foreach inst $macros_by_name {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lassign [$iterm getAvgXY] found px py
    set gate_width [[$gate getMaster] getWidth]
    set gate_height [[$gate getMaster] getHeight]
    set clear [expr {round(($macro_halo + $site_width) * $dbu)}]

    # Find the macro edge that holds the pin
    set sides [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clear - $gate_width}] [expr {$py - $gate_height / 2}] -1 0] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clear}] [expr {$py - $gate_height / 2}] 1 0] \
      [list [expr {$py - [$box yMin]}] [expr {$px - $gate_width / 2}] [expr {[$box yMin] - $clear - $gate_height}] 0 -1] \
      [list [expr {[$box yMax] - $py}] [expr {$px - $gate_width / 2}] [expr {[$box yMax] + $clear}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y step_x step_y

    # Snap to the nearest row on the pin's side, then step along it past any cell
    set best ""
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2 orient
      if {$step_y < 0 && $ry2 > [$box yMin] - $clear || $step_y > 0 && $ry1 < [$box yMax] + $clear} {
        continue
      }
      if {$x < $rx1 || $x + $gate_width > $rx2} {
        continue
      }
      set cost [expr {abs($ry1 - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $row
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "floorplan: no row beside [$inst getName]/[[$iterm getMTerm] getName] for its clock gate"
    }
    lassign $best rx1 ry1 rx2 ry2 orient
    set x [expr {$rx1 + round(($x - $rx1) / double($site_dbu)) * $site_dbu}]
    set away [expr {$step_x != 0 ? $step_x : ($px > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1)}]
    for {set tries 0} {$tries < 100} {incr tries} {
      set free 1
      foreach cell $taken {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x < $cx2 && $x + $gate_width > $cx1 && $ry1 < $cy2 && $ry1 + $gate_height > $cy1} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
      set x [expr {$x + $away * $site_dbu}]
    }
    $gate setOrient $orient
    $gate setLocation $x $ry1
    $gate setPlacementStatus FIRM
    lappend taken [list $x $ry1 [expr {$x + $gate_width}] [expr {$ry1 + $gate_height}]]
    puts [format "floorplan: %s at (%.1f, %.1f), %.1f um from %s/%s" [$gate getName] [expr {$x / double($dbu)}] \
      [expr {$ry1 / double($dbu)}] [expr {(abs($x + $gate_width / 2 - $px) + abs($ry1 + $gate_height / 2 - $py)) / double($dbu)}] \
      [$inst getName] [[$iterm getMTerm] getName]]
    incr gates
  }
}
puts "floorplan: $gates SRAM clock gates placed at their pins"

# Keep the placer out of the macro halos and off the channel mouths
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  foreach corner [list [list $x1 $y1 -1 -1] [list $x2 $y1 1 -1] [list $x1 $y2 -1 1] [list $x2 $y2 1 1]] {
    lassign $corner cx cy sx sy
    set mx [expr {$cx + $sx * $mouth_depth}]
    set my [expr {$cy + $sy * $mouth_depth}]
    set region [list [expr {max(0.0, min($cx, $mx))}] [expr {max(0.0, min($cy, $my))}] \
      [expr {min($die_width, max($cx, $mx))}] [expr {min($die_height, max($cy, $my))}]]
    create_blockage -region $region -soft
  }
}

# Keep the global placer out of the channels between two SRAMs
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels 0
foreach inst $macros {
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  foreach other $macros {
    set box [$other getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] ox1 oy1 ox2 oy2
    set low_y [expr {max($y1, $oy1)}]
    set high_y [expr {min($y2, $oy2)}]
    set low_x [expr {max($x1, $ox1)}]
    set high_x [expr {min($x2, $ox2)}]
    if {$ox1 > $x2 && $ox1 - $x2 <= 2 * $channel && $high_y > $low_y} {
      create_blockage -region [list [expr {$x2 + $macro_halo}] $low_y [expr {$ox1 - $macro_halo}] $high_y] -soft
      incr channels
    } elseif {$oy1 > $y2 && $oy1 - $y2 <= 2 * $channel && $high_x > $low_x} {
      create_blockage -region [list $low_x [expr {$y2 + $macro_halo}] $high_x [expr {$oy1 - $macro_halo}]] -soft
      incr channels
    }
  }
}
puts "floorplan: soft blockages over $channels channels between SRAMs"

# Build the power grid
source flow/pdn.tcl

# Swap the registers for scan flops
source flow/scan.tcl
scan_swap

# Tell the bank group of a cell from its name, or -1
proc bank_group {name} {
  if {[regexp {^u_fft\.g_butterfly\\?\[(\d)\\?\]} $name -> index]} {
    return $index
  }
  if {[regexp {^u_store\.g_bank\\?\[(\d)\\?\]} $name -> index]} {
    return [expr {$index / 2 % 2}]
  }
  return -1
}

# Give each crossbar gate of the store the group that all its neighbours belong to
set groups [dict create]
foreach inst [$block getInsts] {
  set group [bank_group [$inst getName]]
  if {$group >= 0} {
    dict set groups $inst $group
  }
}
set crossbar [lmap inst [$block getInsts] {
  expr {[string match {u_store._*} [$inst getName]] && [$inst findITerm CLK] eq "NULL" ? $inst : [continue]}
}]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $crossbar {
    if {[dict exists $groups $inst]} {
      continue
    }
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $crossbar_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $groups $neighbour]} {
          lappend seen [dict get $groups $neighbour]
        }
      }
    }
    if {[llength [lsort -unique $seen]] == 1} {
      dict set groups $inst [lindex $seen 0]
    }
  }
}

# Guide each butterfly and its crossbar east of its bank group
set group_east [expr {$east_x + $bank_width + $channel}]
set group_boxes [dict create \
  0 [list $group_east $south_outer [expr {$die_width - $core_margin}] $band_low] \
  1 [list $group_east $band_high [expr {$die_width - $core_margin}] [expr {$north_outer + $bank_height}]]]
dict for {group box} $group_boxes {
  set region [odb::dbRegion_create $block "bank_group_$group"]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set members 0
  set gates 0
  dict for {inst member_group} $groups {
    if {$member_group == $group && ![string match u_store.g_bank* [$inst getName]]} {
      $region addInst $inst
      incr members
      incr gates [string match u_store.* [$inst getName]]
    }
  }
  puts [format "floorplan: region bank_group_%d (%.0f, %.0f) to (%.0f, %.0f) holds %d cells, %d of them crossbar gates" \
    $group {*}$box $members $gates]
}

# Hold the clock switch, with the core's scan leg, and the host test multiplexer beside the k-clock pins
set clock_box [list [expr {$die_width - $core_margin - $switch_size}] [expr {$source_y - $switch_size / 2.0}] \
  [expr {$die_width - $core_margin}] [expr {$source_y + $switch_size / 2.0}]]
set region [odb::dbRegion_create $block clock_switch]
odb::dbBox_create $region {*}[lmap value $clock_box {expr {round($value * $dbu)}}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clk\.(u_switch|u_host_mux)\.} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts [format "floorplan: region clock_switch (%.0f, %.0f) to (%.0f, %.0f) holds %d cells" {*}$clock_box $members]

# Save the floorplan
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
