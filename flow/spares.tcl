# Spare cells

# Name the cells that count as placed logic
# Taps, fill, decap, clock buffers and inverters and the spares themselves
# are left out.
proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {__(tapvpwrvgnd|fill|decap|clkbuf|clkinv|clkdlybuf)} [$master getName]]}]
}

# Return the boxes where no group may stand: macros with their halos, the
# channel mouths at every macro corner and the clock switch region
proc spare_keepouts {block} {
  global macro_halo mouth_depth
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $dbu}]
    set y1 [expr {[$box yMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set y2 [expr {[$box yMax] / $dbu}]
    lappend boxes [list macro [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    foreach {cx cy sx sy} [list $x1 $y1 -1 -1 $x2 $y1 1 -1 $x1 $y2 -1 1 $x2 $y2 1 1] {
      set mx [expr {$cx + $sx * $mouth_depth}]
      set my [expr {$cy + $sy * $mouth_depth}]
      lappend boxes [list mouth [expr {min($cx, $mx)}] [expr {min($cy, $my)}] [expr {max($cx, $mx)}] [expr {max($cy, $my)}]]
    }
  }
  set region [$block findRegion clock_switch]
  if {$region eq "NULL"} {
    error "spares: no clock_switch region"
  }
  foreach box [$region getBoundaries] {
    lappend boxes [list switch [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  return $boxes
}

# Name the keep-out that holds a point, with a margin, or return an empty string
proc spare_keepout_at {boxes x y margin} {
  foreach box $boxes {
    lassign $box kind x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return $kind
    }
  }
  return ""
}

# Find the free point nearest a point, stepping out of the keep-outs that hold it
proc spare_free_point {boxes x y margin core} {
  lassign $core core_x1 core_y1 core_x2 core_y2
  set points [list [list [expr {min(max($x, $core_x1), $core_x2)}] [expr {min(max($y, $core_y1), $core_y2)}]]]
  for {set step 0} {$step < 4} {incr step} {
    set best ""
    set best_distance 1e9
    set next {}
    foreach point $points {
      lassign $point px py
      if {$px < $core_x1 || $px > $core_x2 || $py < $core_y1 || $py > $core_y2} {
        continue
      }
      if {[spare_keepout_at $boxes $px $py $margin] eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
        continue
      }
      foreach box $boxes {
        lassign $box kind x1 y1 x2 y2
        if {$px > $x1 - $margin && $px < $x2 + $margin && $py > $y1 - $margin && $py < $y2 + $margin} {
          lappend next [list [expr {$x1 - $margin - 1.0}] $py] [list [expr {$x2 + $margin + 1.0}] $py] \
            [list $px [expr {$y1 - $margin - 1.0}]] [list $px [expr {$y2 + $margin + 1.0}]]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
    set points $next
  }
  return ""
}

# Return the centre of an instance in microns
proc spare_centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Find the spare groups of a design: a dict from group number to its cells
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Build one spare group about a site, its flop on the tree from a root net
proc spare_build {group sx sy root} {
  global spare_gates spare_tie spare_flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Tie cell with one net for each level
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$spare_tie] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  # Gates with every input held low and the outputs open
  set index 0
  foreach gate $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$gate] spare_${group}_${gate}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    lappend members $inst
    incr index
  }
  $tie setDoNotTouch 1

  # Flop out of reset, on the tree of the flops around it
  # Its scan input and enable are left to the chain stitching.
  set flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$spare_flop] spare_${group}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  set bterm [$block findBTerm $root]
  set clock [expr {$bterm ne "NULL" ? [$bterm getNet] : [$block findNet $root]}]
  if {$clock eq "NULL"} {
    error "spares: no clock net $root for group $group"
  }
  [$flop findITerm CLK] connect $clock
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend members $flop

  # Place the group in three short rows about its site and keep it in the site's region
  set row_height [expr {[[[lindex $members 0] getMaster] getHeight] / $dbu}]
  foreach row {0 1 2} {
    set cells [lrange $members [expr {$row * 5}] [expr {$row * 5 + 4}]]
    set width 0.0
    foreach inst $cells {
      set width [expr {$width + [[$inst getMaster] getWidth] / $dbu}]
    }
    set x [expr {$sx - $width / 2.0}]
    set y [expr {$sy + ($row - 1) * $row_height}]
    foreach inst $cells {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] / $dbu}]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$sx >= [$box xMin] / $dbu && $sx <= [$box xMax] / $dbu && $sy >= [$box yMin] / $dbu && $sy <= [$box yMax] / $dbu} {
        foreach inst $members {
          $region addInst $inst
        }
      }
    }
  }
  return $flop
}

# Set a spare flop beside another cell, in its row and its region, for the
# legalizer to settle
proc spare_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setOrient [$other getOrient]
  $inst setLocation [expr {$x + [[$other getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] removeInst $inst
  }
  if {[$other getRegion] ne "NULL"} {
    [$other getRegion] addInst $inst
  }
}

# Name a tree root's net
proc spare_root_net {root} {
  set bterm [[ord::get_db_block] findBTerm $root]
  return [expr {$bterm ne "NULL" ? [[$bterm getNet] getName] : $root}]
}

# Tell whether a flop's tree reaches it through buffers and inverters alone
proc spare_free_flop {inst root} {
  return [expr {[free_leaf_root [$inst findITerm CLK]] eq [spare_root_net $root]}]
}

# Create the spare groups where logic is placed
proc spare_create {} {
  global spare_gates spare_tie spare_flop spare_pitch spare_reach
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set keepouts [spare_keepouts $block]
  set margin 15.0

  # Collect the placed logic and the scan flops with their clock roots
  set logic {}
  set free {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    lassign [spare_centre $inst $dbu] x y
    lappend logic [list $x $y]
    if {[spare_keepout_at $keepouts $x $y $margin] eq ""} {
      lappend free [list $x $y]
    }
    if {[$inst findITerm SCE] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      set root [scan_clock_root $inst]
      if {[spare_free_flop $inst $root] && [spare_keepout_at $keepouts $x $y 0.0] eq ""} {
        lappend flops [list $x $y $root $inst]
      }
    }
  }
  if {[llength $free] == 0 || [llength $flops] == 0} {
    error "spares: no placed logic or no scan flops to place groups by"
  }

  set core [$block getCoreArea]

  # Count the free core south of the bank rows as logic too
  # Repair in later stages puts buffers there on long nets to the south pins,
  # where no logic stands yet. Groups north of the rows, counted the same way,
  # made the clk_core tree 0.4 ns later.
  set rows_low 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set rows_low [expr {min($rows_low, [[$inst getBBox] yMin] / $dbu)}]
    }
  }
  set lattice [expr {$spare_pitch / 4.0}]
  for {set x [expr {[$core xMin] / $dbu + $lattice / 2.0}]} {$x < [$core xMax] / $dbu} {set x [expr {$x + $lattice}]} {
    for {set y [expr {[$core yMin] / $dbu + $lattice / 2.0}]} {$y < $rows_low} {set y [expr {$y + $lattice}]} {
      if {[spare_keepout_at $keepouts $x $y 0.0] eq ""} {
        lappend logic [list $x $y]
      }
    }
  }

  # Take one site for each point of a diagonal lattice that has logic nearest
  # it, at the free place nearest that point
  # Diamonds of the reach about the lattice points tile the core, so a site on
  # each point leaves no logic farther than the reach.
  set x0 [expr {[$core xMin] / $dbu}]
  set y0 [expr {[$core yMin] / $dbu}]
  set core_box [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {[$core xMax] / $dbu - $margin}] [expr {[$core yMax] / $dbu - $margin}]]
  set points [dict create]
  foreach point $logic {
    lassign $point x y
    set u [expr {($x - $x0) / $spare_reach}]
    set v [expr {($y - $y0) / $spare_reach}]
    set i [expr {round(($u + $v) / 2.0)}]
    set j [expr {round(($u - $v) / 2.0)}]
    dict set points "$i $j" 1
  }
  set sites {}
  foreach point [lsort -dictionary [dict keys $points]] {
    lassign $point i j
    set site [spare_free_point $keepouts [expr {$x0 + $spare_reach * ($i + $j)}] [expr {$y0 + $spare_reach * ($i - $j)}] $margin $core_box]
    if {$site ne ""} {
      lappend sites $site
    }
  }
  puts "spares: [llength $sites] sites on a diagonal lattice of $spare_reach um"

  # Add a site at the free logic cell nearest the farthest logic, until every
  # logic cell lies within reach
  set nearest {}
  foreach point $logic {
    lassign $point x y
    set distance 1e9
    foreach site $sites {
      set distance [expr {min($distance, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
    }
    lappend nearest $distance
  }
  while {1} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $spare_reach} {
      break
    }
    lassign [lindex $logic [lsearch -exact -real $nearest $worst]] fx fy
    set best [spare_free_point $keepouts $fx $fy $margin $core_box]
    if {$best eq "" || abs([lindex $best 0] - $fx) + abs([lindex $best 1] - $fy) > $spare_reach} {
      error [format "spares: no free place within %.0f um of the logic at (%.0f, %.0f)" $spare_reach $fx $fy]
    }
    lappend sites $best
    lassign $best sx sy
    set nearest [lmap distance $nearest point $logic {
      expr {min($distance, abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy))}
    }]
    puts [format "spares: logic at (%.0f, %.0f) lay %.0f um from a site, site added at (%.0f, %.0f)" $fx $fy $worst $sx $sy]
  }
  puts [format "spares: %d sites, every logic cell within %.0f um" [llength $sites] [tcl::mathfunc::max {*}$nearest]]

  # Clock each site's flop from the tree that most of the nearest free flops
  # belong to, and set it beside the nearest flop of that tree
  # Most registers of the bank groups' channels and of the transform lie
  # behind clock gates, so a flop of the free part of a tree may lie far from
  # a site; there the flop stands apart from its group, and the chains are
  # stitched through it where it stands. The vote keeps a lone flop that the
  # placer pulled away from its own logic from claiming the sites around it.
  global spare_tree_vote
  set site_flops {}
  foreach site $sites {
    lassign $site sx sy
    set ranked [lsort -real -index 0 [lmap entry $flops {
      list [expr {abs([lindex $entry 0] - $sx) + abs([lindex $entry 1] - $sy)}] {*}$entry
    }]]
    set votes [dict create]
    foreach entry [lrange $ranked 0 [expr {$spare_tree_vote - 1}]] {
      dict incr votes [lindex $entry 3]
    }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set chosen ""
    foreach entry $ranked {
      if {[lindex $entry 3] eq $root && [spare_beside_free $keepouts [lindex $entry 4] $dbu]} {
        set chosen $entry
        break
      }
    }
    if {$chosen eq ""} {
      error [format "spares: no flop of the tree from %s with room beside it for the site at (%.0f, %.0f)" $root $sx $sy]
    }
    lappend site_flops $chosen
  }

  # Give a tree that won no site the site nearest a flop of its free part
  foreach root [lsort -unique [lmap entry $flops {lindex $entry 2}]] {
    if {$root in [lmap entry $site_flops {lindex $entry 3}]} {
      continue
    }
    set best ""
    set best_distance 1e9
    foreach site $sites index [lsearch -all $sites *] {
      lassign $site sx sy
      foreach entry $flops {
        set distance [expr {abs([lindex $entry 0] - $sx) + abs([lindex $entry 1] - $sy)}]
        if {[lindex $entry 2] eq $root && $distance < $best_distance} {
          set best [list $index [list $distance {*}$entry]]
          set best_distance $distance
        }
      }
    }
    lset site_flops {*}$best
    puts [format "spares: site %d takes the tree from %s, a flop of it %.0f um away" [lindex $best 0] $root $best_distance]
  }

  # Build each group at its site
  set group 0
  set roots [dict create]
  set farthest 0.0
  foreach site $sites entry $site_flops {
    lassign $site sx sy
    lassign $entry distance x y root neighbour
    set flop [spare_build $group $sx $sy $root]
    spare_beside $flop $neighbour
    set farthest [expr {max($farthest, $distance)}]
    dict incr roots $root
    incr group
  }
  puts [format "spares: each flop beside the nearest flop of the free part of a tree, the farthest %.0f um from its site" $farthest]
  global_connect
  dict for {root count} $roots {
    puts "spares: $count flops on the tree from $root"
  }
  puts "spares: $group groups of [expr {[llength $spare_gates] + 2}] cells"
}

# Find the next element of a scan chain behind a net, through buffers and inverters
# Repair may resize a lockup latch, so any drive of its cell counts.
proc spare_chain_next {net} {
  global scan_lockup
  regsub {_[0-9]+$} $scan_lockup {_[0-9]+} lockup_cells
  set nets [list $net]
  while {[llength $nets] > 0 && [llength $nets] < 1000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [regexp "^$lockup_cells\$" $kind])} {
        return $inst
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|bufinv)_\d+$} $kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Map each chained flop to its chain, and count each chain's flops
proc spare_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set members [dict create]
  set lengths [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set lengths $chain 0
    set inst [spare_chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$inst ne ""} {
      if {[$inst findITerm SCD] ne "NULL"} {
        dict set members [$inst getName] $chain
        dict incr lengths $chain
      }
      set inst [spare_chain_next [[$inst findITerm Q] getNet]]
    }
  }
  return [list $members $lengths]
}

# Lift or restore the hold on the groups' tie nets
# Antenna repair leaves a net under dont_touch alone, and a spare flop that
# hangs on a leaf away from its group can take its tie net over the antenna
# ratio on met4. The ties are freed for a second round of antenna repair
# with diodes alone, since the first round, given the ties, put buffers on
# eight of them in place of their tie cells.
proc spare_ties_free {free} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
      $net setDoNotTouch [expr {!$free}]
    }
  }
}

# Add groups for logic that repair placed beyond reach of every group
# Each new flop goes into the chain just ahead of the nearest chained flop of
# the free part of a tree, on its tree, so that no lockup latch is needed. It
# stands beside that flop when the flop lies within reach of the group, and
# in its group otherwise, because a flop far from its group pulls the group's
# tie nets after it and their edges break the slew limit.
proc spare_top_up {} {
  global spare_reach
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set keepouts [spare_keepouts $block]
  set margin 15.0
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu + $margin}] [expr {[$core yMin] / $dbu + $margin}] \
    [expr {[$core xMax] / $dbu - $margin}] [expr {[$core yMax] / $dbu - $margin}]]

  # Collect the groups, the logic and the chained flops
  set groups [spare_groups $block]
  set centres {}
  dict for {group members} $groups {
    lappend centres [spare_centre [$block findInst spare_${group}_tie] $dbu]
  }
  set next [expr {[tcl::mathfunc::max {*}[dict keys $groups]] + 1}]
  set logic {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    lappend logic [spare_centre $inst $dbu]
    set input [$inst findITerm SCD]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [scan_clock_root $inst]
      if {[spare_free_flop $inst $root]} {
        lappend flops [concat [spare_centre $inst $dbu] [list $root $inst]]
      }
    }
  }

  lassign [spare_chains] chain_of lengths

  # Cover the farthest logic until every cell lies within reach
  set added 0
  set new_flops {}
  while {1} {
    set worst 0.0
    foreach point $logic {
      lassign $point x y
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set far $point
      }
    }
    if {$worst <= $spare_reach} {
      break
    }
    lassign $far fx fy
    set site [spare_free_point $keepouts $fx $fy $margin $core_box]
    if {$site eq "" || abs([lindex $site 0] - $fx) + abs([lindex $site 1] - $fy) > $spare_reach} {
      error [format "spares: no free place within %.0f um of the logic at (%.0f, %.0f)" $spare_reach $fx $fy]
    }
    lassign $site sx sy

    # Take the nearest chained flop of the free part of a tree, in a chain
    # short enough to keep the chains within two flops of each other
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set after ""
    set best_distance 1e9
    foreach entry $flops {
      lassign $entry x y candidate_root candidate
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      set name [$candidate getName]
      if {$distance < $best_distance && [dict exists $chain_of $name] && [dict get $lengths [dict get $chain_of $name]] <= $shortest + 1} {
        set after $candidate
        set root $candidate_root
        set best_distance $distance
      }
    }
    if {$after eq ""} {
      error "spares: no chained flop in a short chain near ($sx, $sy)"
    }
    dict incr lengths [dict get $chain_of [$after getName]]
    set flop [spare_build $next $sx $sy $root]
    if {$best_distance <= $spare_reach} {
      spare_beside $flop $after
    }

    # Put the flop into the chain ahead of that flop
    set input [$after findITerm SCD]
    set previous [$input getNet]
    set link [odb::dbNet_create $block spare_${next}_flop_scan_q]
    $input disconnect
    $input connect $link
    [$flop findITerm Q] connect $link
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect [[$after findITerm SCE] getNet]
    puts [format "spares: logic at (%.0f, %.0f) lay %.0f um from a group, group %d added at (%.0f, %.0f), its flop ahead of %s, %.0f um away" \
      $fx $fy $worst $next $sx $sy [$after getName] $best_distance]
    lappend centres $site
    lappend new_flops $flop $root
    incr next
    incr added
  }
  global_connect
  puts "spares: $added groups added after repair"
  return $new_flops
}

# Find a spare flop's leaf: walk a clock pin back through clock buffers and
# inverters alone, so that no spare lies behind a clock gate
proc free_leaf_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect the leaves of every tree: the clock nets of its flops, by tree root
proc spare_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [free_leaf_root $iterm] [list $x $y [$iterm getNet] [$inst getName]]
  }
  return $leaves
}

# Measure each free leaf of the trees on the present wires: the worst slew at
# its sinks, its driver with the arrival of the edge there, and how many spare
# flops hang on it already; and the latest and earliest sink of each tree
proc spare_leaf_figures {leaves} {
  set slews [dict create]
  set drivers [dict create]
  set spans [dict create]
  dict for {root sinks} $leaves {
    set latest 0.0
    set earliest 1e9
    foreach sink $sinks {
      lassign $sink x y net name
      set pin [get_pins $name/CLK]
      set arrival [get_property $pin arrival_max_rise]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      set key [$net getName]
      if {![dict exists $slews $key] || [dict get $slews $key] < $slew} {
        dict set slews $key $slew
      }
      if {![dict exists $drivers $key]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set output [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]
            dict set drivers $key [list $root $net $driver [get_property $output arrival_max_rise]]
          }
        }
      }
    }
    dict set spans $root [list $earliest $latest]
  }
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      dict incr taken [[[$inst findITerm CLK] getNet] getName]
    }
  }
  return [list $slews $drivers $spans $taken]
}

# Count the spare flops on a leaf
proc spare_taken {taken net} {
  return [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
}

# Tell whether a driver and the place beside it, where a flop would stand,
# lie clear of the halos, mouths and switch region
# The margin covers the few rows and sites by which legalization moves the flop.
proc spare_beside_free {keepouts driver dbu} {
  lassign [spare_centre $driver $dbu] cx cy
  set beside [expr {$cx + [[$driver getMaster] getWidth] / $dbu + 5.0}]
  return [expr {[spare_keepout_at $keepouts $cx $cy 10.0] eq "" && [spare_keepout_at $keepouts $beside $cy 10.0] eq ""}]
}

# Hang a spare flop on a leaf of its tree and set it beside that leaf's driver
# The leaf is the one with the earliest edge at its driver among those whose
# driver lies within reach of the flop, that carry fewer spares than the limit
# and whose edge at the slow corner stays within the limit with a step for each
# spare. Its driver's edge must come before the tree's latest sink by the
# margin, or by half the tree's spread where that is less, as on the host and
# ring trees, whose sinks come within a few ps of each other. Beside the driver
# the flop adds a pin and a few microns to the leaf at its start, so it comes
# before every sink of that leaf. The search widens from the reach by doubling,
# twice at most: on run 21 it went on to 64 times the reach, and two flops
# that found room 1,870 um from their groups drew their tied reset over that
# wire, at 0.90 and 1.01 ns against the slew limit of 0.75 ns.
proc spare_attach {leaves figures_name inst root} {
  upvar $figures_name figures
  global spare_move spare_leaf_slew spare_leaf_step spare_clock_margin spare_leaf_spares spare_twin_cell
  lassign $figures slews drivers spans taken
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set keepouts [spare_keepouts $block]
  if {![dict exists $spans $root]} {
    error "spares: no free leaf of the tree from $root for [$inst getName]"
  }
  lassign [$inst getLocation] fx fy
  lassign [dict get $spans $root] earliest latest
  set limit [expr {$latest - min($spare_clock_margin, ($latest - $earliest) / 2.0)}]
  set best ""
  for {set reach $spare_move} {$reach <= 4 * $spare_move} {set reach [expr {2 * $reach}]} {
    set best_arrival 1e9
    dict for {key entry} $drivers {
      lassign $entry leaf_root net driver arrival
      if {$leaf_root ne $root} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $fx) + abs($y - $fy)) / $dbu}]
      if {$distance > $reach || $arrival >= $best_arrival || $arrival > $limit
          || [dict get $slews $key] + $spare_leaf_step * ([spare_taken $taken $net] + 1) > $spare_leaf_slew
          || [spare_taken $taken $net] >= $spare_leaf_spares} {
        continue
      }
      if {![spare_beside_free $keepouts $driver $dbu]} {
        continue
      }
      set best $driver
      set best_net $net
      set best_distance $distance
      set best_arrival $arrival
    }
    if {$best ne ""} {
      break
    }
  }
  # Give the tree a new leaf where no leaf within that reach has room
  # A small clock buffer on the input of the nearest leaf driver that comes
  # early enough carries spare flops alone, so its edge comes before the
  # driver's loads and it adds little to the net above: on run 22 eight
  # clkbuf_16 twins on one net, with the clock changes of the ECO stage,
  # brought that net's edge to 0.76 ns at ss against the slew limit of 0.75 ns.
  if {$best eq ""} {
    set nearest ""
    dict for {key entry} $drivers {
      lassign $entry leaf_root net driver arrival
      if {$leaf_root ne $root || $arrival > $limit || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]
          || ![spare_beside_free $keepouts $driver $dbu]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $fx) + abs($y - $fy)) / $dbu}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_arrival $arrival
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error [format "spares: no leaf with room within %.0f um of %s on the tree from %s, and none to copy" \
        [expr {4 * $spare_move}] [$inst getName] $root]
    }
    # Name it after the twins that stand already, from any stage
    set index 0
    while {[$block findInst clock_spare_leaf_$index] ne "NULL" || [$block findNet clock_spare_leaf_net_$index] ne "NULL"} {
      incr index
    }
    # On the host and ring trees the twin copies its leaf driver's cell. There
    # the leaves' inputs see slow edges, 0.63 ns at ss on the ring tree of run
    # 26, and a clkbuf_4 twin came 0.07 ns after the clkbuf_16 leaf that it
    # copied, its spares 47 ps after the tree's latest sink.
    set twin_master $spare_twin_cell
    set join [$block findInst u_clk.u_switch.u_join.u_cell]
    if {$join eq "NULL" || $root ne [[[$join findITerm Y] getNet] getName]} {
      set twin_master [[$nearest getMaster] getName]
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_master] clock_spare_leaf_$index]
    set twin_net [odb::dbNet_create $block clock_spare_leaf_net_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$nearest findITerm A] getNet]
    foreach twin_iterm [$twin getITerms] {
      if {[$twin_iterm isOutputSignal]} {
        $twin_iterm connect $twin_net
      }
    }
    spare_beside $twin $nearest
    dict set drivers [$twin_net getName] [list $root $twin_net $twin $nearest_arrival]
    dict set slews [$twin_net getName] 0.0
    set best $twin
    set best_net $twin_net
    set best_distance $nearest_distance
    set best_arrival $nearest_arrival
    puts [format "spares: no leaf of the tree from %s had room for %s, so %s copies %s" $root [$inst getName] \
      [$twin getName] [$nearest getName]]
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best_net
  dict incr taken [$best_net getName]
  set figures [list $slews $drivers $spans $taken]

  spare_beside $inst $best
  return [format "%s on %s beside %s, moved %.1f um, leaf edge %.3f ns, driver's edge at %.3f ns, latest sink %.3f ns" \
    [$inst getName] [$best_net getName] [$best getName] $best_distance [dict get $slews [$best_net getName]] $best_arrival $latest]
}
