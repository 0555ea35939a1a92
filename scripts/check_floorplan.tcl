# Floorplan and scan check

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Report one result and count the failures
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Outline and aspect ratio
lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set aspect [expr {$height / $width}]
result [expr {$aspect >= 1.5 && $aspect <= 1.7}] aspect [format "%.0f x %.0f um, height over width %.3f (1.5 to 1.7)" $width $height $aspect]
result [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] outline \
  [format "die %.2f x %.2f um against the frozen %.2f x %.2f um" $width $height $die_width $die_height]

# Utilization with the macros counted, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] ne $tap_master && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - 100.0 * $target_utilization) <= 3.0}] utilization \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% within 3 points" \
  $utilization $cell_area $macro_area [expr {100.0 * $target_utilization}]]

# Macro count, placement and channels
result [expr {[llength $macros] == 10}] macros "[llength $macros] SRAMs placed, 10 expected"
set worst_channel 1e9
set worst_pair ""
foreach inst $macros {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    result 0 fixed "[$inst getName] is $status"
  }
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  foreach gap [list [expr {$x1 - $core_x1}] [expr {$y1 - $core_y1}] [expr {$core_x2 - $x2}] [expr {$core_y2 - $y2}]] {
    if {$gap < $worst_channel} {
      set worst_channel $gap
      set worst_pair "[$inst getName] and the core edge"
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [microns [$other getBBox]] ox1 oy1 ox2 oy2
    set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $worst_channel} {
      set worst_channel $gap
      set worst_pair "[$inst getName] and [$other getName]"
    }
  }
}
result [expr {$worst_channel >= $channel - 0.01}] channels \
  [format "narrowest channel %.2f um (%s), at least %.0f um" $worst_channel $worst_pair $channel]

# SRAM top edges just above the 6.9 um grid
set worst_offset 0.0
foreach inst $macros {
  set top [lindex [microns [$inst getBBox]] 3]
  set offset [expr {fmod($top, $macro_grid_pitch)}]
  set worst_offset [expr {max($worst_offset, abs($offset - $macro_top_offset))}]
}
result [expr {$worst_offset < 0.01}] macro_grid \
  [format "SRAM top edges within %.3f um of %.1f um above a multiple of %.1f um" $worst_offset $macro_top_offset $macro_grid_pitch]

# Halos hold no logic
set intruders 0
foreach inst $cells {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  foreach macro $macros {
    lassign [microns [$macro getBBox]] mx1 my1 mx2 my2
    if {$x2 > $mx1 - $macro_halo + 0.01 && $x1 < $mx2 + $macro_halo - 0.01 && \
        $y2 > $my1 - $macro_halo + 0.01 && $y1 < $my2 + $macro_halo - 0.01} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] halos "$intruders cells within $macro_halo um of an SRAM"

# Soft blockages at the channel mouths
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 4 * [llength $macros]}] mouths "$soft soft blockages, [expr {4 * [llength $macros]}] expected at the SRAM corners"

# Clock source between the k-clock pins
set source_x 0.0
set source_y 0.0
foreach name {clk_kfast clk_kslow} {
  lassign [microns [[$block findBTerm $name] getBBox]] x1 y1 x2 y2
  set source_x [expr {$source_x + ($x1 + $x2) / 4.0}]
  set source_y [expr {$source_y + ($y1 + $y2) / 4.0}]
}

# Orientation: clock pins within 3.0 mm of the source, and no turn brings them nearer
foreach inst $macros {
  set master [$inst getMaster]
  set mw [expr {[$master getWidth] / $dbu}]
  set mh [expr {[$master getHeight] / $dbu}]
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  set reaches [dict create]
  foreach orient {R0 MX MY R180} {
    set reach 0.0
    foreach mterm [$master getMTerms] {
      if {![string match clk* [$mterm getName]]} {
        continue
      }
      lassign [microns [$mterm getBBox]] px1 py1 px2 py2
      set px [expr {($px1 + $px2) / 2.0}]
      set py [expr {($py1 + $py2) / 2.0}]
      if {$orient in {MY R180}} {
        set px [expr {$mw - $px}]
      }
      if {$orient in {MX R180}} {
        set py [expr {$mh - $py}]
      }
      set reach [expr {max($reach, abs($x1 + $px - $source_x) + abs($y1 + $py - $source_y))}]
    }
    dict set reaches $orient $reach
  }
  set orient [$inst getOrient]
  set reach [dict get $reaches $orient]
  set best [tcl::mathfunc::min {*}[dict values $reaches]]
  result [expr {$reach <= 3000.0 && $reach <= $best + 0.01}] orientation \
    [format "%s %s, clock pins within %.0f um of the source (best turn %.0f, limit 3000)" [$inst getName] $orient $reach $best]
}

# Pin order from the interface document
set lines [split [read [open doc/interface.rst]] "\n"]
set start [lsearch -exact $lines "Pin order"]
set section ""
for {set i [expr {$start + 2}]} {$start >= 0 && $i < [llength $lines]} {incr i} {
  if {[regexp {^-+$} [lindex $lines [expr {$i + 1}]]]} {
    break
  }
  append section [lindex $lines $i] "\n"
}
if {$section eq ""} {
  result 0 pin_order "no Pin order section found in doc/interface.rst"
}
proc expand_items {paragraph} {
  set names {}
  foreach item [regexp -all -inline {#\.[^#]*} $paragraph] {
    foreach word [split [string map {"#." "" "," " " "\n" " "} $item]] {
      if {$word eq "" || $word eq "down" || $word eq "to"} {
        continue
      }
      lappend names $word
    }
  }
  set expanded {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus high] && [regexp "^${bus}\\\[(\\d+)\\\]\$" [lindex $names [expr {$i + 1}]] -> low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend expanded "$bus\[$bit\]"
      }
      incr i
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}
set split [string first "The ring and scan ports" $section]
set east_order [expand_items [string range $section 0 $split-1]]
set south_order [expand_items [string range $section $split end]]

# Pin sides and order
proc pin_center {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  lassign [microns [$term getBBox]] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $x2 $y1]
}
set misplaced {}
set previous 1e9
foreach name $east_order {
  lassign [pin_center $name] x y x2 y1
  if {$x eq "" || abs($x2 - $die_x2) > 0.01 || $y >= $previous} {
    lappend misplaced $name
  }
  if {$y ne ""} {
    set previous $y
  }
}
result [expr {[llength $east_order] > 0 && [llength $misplaced] == 0}] east_pins \
  "[llength $east_order] pins north to south on the east edge, out of place: {[lrange $misplaced 0 5]}"
set first [lindex [pin_center [lindex $east_order 0]] 1]
set last [lindex [pin_center [lindex $east_order end]] 1]
set middle [expr {($first + $last) / 2.0}]
result [expr {abs($middle - ($die_y1 + $die_y2) / 2.0) <= $east_pin_pitch}] east_center \
  [format "stretch %.1f to %.1f um, middle %.1f um against the edge's %.1f um" $last $first $middle [expr {($die_y1 + $die_y2) / 2.0}]]
set misplaced {}
set previous -1e9
foreach name $south_order {
  lassign [pin_center $name] x y x2 y1
  if {$x eq "" || abs($y1 - $die_y1) > 0.01 || $x <= $previous} {
    lappend misplaced $name
  }
  if {$x ne ""} {
    set previous $x
  }
}
result [expr {[llength $south_order] > 0 && [llength $misplaced] == 0}] south_pins \
  "[llength $south_order] pins west to east on the south edge, out of place: {[lrange $misplaced 0 5]}"
set listed [llength [concat $east_order $south_order]]
set signal_terms 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_terms
  }
}
result [expr {$listed == $signal_terms}] pin_count "$listed pins in the pin order, $signal_terms signal ports"

# Layers of the pins and of the grid
set tech [ord::get_db_tech]
set grid_level [[$tech findLayer $grid_layer] getRoutingLevel]
set high_pins {}
set low_supply {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$level != $grid_level} {
          lappend low_supply [$term getName]
        }
      } elseif {$level >= $grid_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] signal_pin_layers "signal pins on $grid_layer or above: {[lrange $high_pins 0 5]}"
result [expr {[llength $low_supply] == 0}] supply_pin_layers "supply pins off $grid_layer: {[lsort -unique $low_supply]}"
lassign [split $signal_layers -] low high
result [expr {$low eq "met1" && $high eq "met4" && $grid_layer eq "met5"}] routing_layers \
  "signals $signal_layers, clocks $clock_layers, grid $grid_layer"
lassign [split $clock_layers -] low high
result [expr {[[$tech findLayer $high] getRoutingLevel] < $grid_level}] clock_layers "clocks stay below $grid_layer"

# Grid straps only on met1, met4 and met5, leaving the patches of via stacks aside
set layers {}
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result 0 grid "no net $name"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -unique $layers]
result [expr {$layers eq {met1 met4 met5}}] grid_layers "grid straps on {$layers}"

# Every SRAM supply pin joined and reached by vias inside the macro
foreach inst $macros {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  foreach name [list $power_net $ground_net] {
    set vias 0
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        lassign [microns $box] bx1 by1 bx2 by2
        if {$bx1 >= $x1 && $bx2 <= $x2 && $by1 >= $y1 && $by2 <= $y2} {
          incr vias
        }
      }
    }
    set pin [expr {$name eq $power_net ? $macro_power : $macro_ground}]
    set iterm [$inst findITerm $pin]
    set joined [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name}]
    result [expr {$joined && $vias > 0}] sram_supply "[$inst getName] $pin on $name with $vias vias from $grid_layer"
  }
}

# Name the scan_out port that a gate drives, if any, directly or through
# the port's buffers
proc scan_gate_port {inst} {
  set net [[$inst findITerm X] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [$port getName]
      }
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "DIODE" ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return ""
}

# Find the scan sinks of a net, through the buffers and inverter pairs that
# repair added, and count a sink reached through an odd number of inverters.
# Repair may resize a lockup latch, so any drive of its cell counts.
proc scan_sinks {net} {
  global scan_lockup scan_gate
  regsub {_[0-9]+$} $scan_lockup {_[0-9]+} lockup_cells
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0 && [llength $nets] < 1000} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend sinks [list flop $inst $inverted]
      } elseif {$pin eq "D" && [regexp "^$lockup_cells\$" $kind]} {
        lappend sinks [list latch $inst $inverted]
      } elseif {$pin eq "B" && $kind eq $scan_gate && [scan_gate_port $inst] ne ""} {
        lappend sinks [list gate $inst $inverted]
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $kind]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out $inverted]
        }
      } elseif {$pin eq "A" && [regexp {__(inv|clkinv|bufinv)_\d+$} $kind]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {!$inverted}]]
        }
      }
    }
  }
  return $sinks
}

# Scan chains from scan_in to scan_out
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set latches 0
  set reached 0
  set forks 0
  while {$net ne "NULL" && $length < 100000} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      incr forks [expr {[llength $sinks] > 1}]
      break
    }
    lassign [lindex $sinks 0] kind inst inverted
    set net "NULL"
    if {$inverted} {
      incr forks
      break
    }
    if {$kind eq "flop"} {
      incr length
      dict set chained [$inst getName] $chain
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      set reached [expr {[scan_gate_port $inst] eq "scan_out\[$chain\]"}]
    }
  }
  lappend lengths $length
  result [expr {$reached && $length > 0 && $forks == 0}] chain_$chain \
    "$length flops and $latches lockup latches from scan_in\[$chain\] to scan_out\[$chain\]"
}
set scan_flops 0
set unchained {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
}
result [expr {[llength $lengths] == $scan_chains && [llength $unchained] == 0 && $scan_flops > 0}] chains \
  "$scan_chains chains hold [dict size $chained] of $scan_flops scan flops, unchained: {[lrange $unchained 0 3]}"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$longest - $shortest <= 2}] chain_balance "chains of $shortest to $longest flops"

# Region guides hold all their members
set regions [lsort [lmap region [$block getRegions] {$region getName}]]
result [expr {$regions eq {bank_group_0 bank_group_1 clock_switch}}] regions "regions {$regions}"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members [$region getRegionInsts]
  set outside 0
  foreach inst $members {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  result [expr {[llength $members] > 0 && $outside == 0}] region_[$region getName] \
    [format "%d cells, %d outside (%.0f, %.0f) to (%.0f, %.0f)" [llength $members] $outside {*}[microns $box]]
}

# Channels between SRAMs hold little logic
set channel_limit 10.0
set worst_density 0.0
set channels 0
foreach blockage [$block getBlockages] {
  lassign [microns [$blockage getBBox]] x1 y1 x2 y2
  if {![$blockage isSoft] || (($x2 - $x1) <= 2 * $channel && ($y2 - $y1) <= 2 * $channel)} {
    continue
  }
  incr channels
  set area 0.0
  foreach inst $cells {
    lassign [microns [$inst getBBox]] cx1 cy1 cx2 cy2
    if {$cx1 >= $x1 && $cx2 <= $x2 && $cy1 >= $y1 && $cy2 <= $y2} {
      set area [expr {$area + ($cx2 - $cx1) * ($cy2 - $cy1)}]
    }
  }
  set worst_density [expr {max($worst_density, 100.0 * $area / (($x2 - $x1) * ($y2 - $y1)))}]
}
result [expr {$channels >= 8 && $worst_density <= $channel_limit}] channel_logic \
  [format "%d channels between SRAMs, densest %.1f%% of cells, limit %.0f%%" $channels $worst_density $channel_limit]

# Wire layers, once the design is routed
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set signal_lengths [dict create]
set trunk_lengths [dict create]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed

  # A clock net that feeds clock buffers alone is part of a trunk
  set trunk [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
    dict incr signal_lengths [[$shape getTechLayer] getName] [expr {round($length)}]
    if {$trunk} {
      dict incr trunk_lengths [[$shape getTechLayer] getName] [expr {round($length)}]
    }
  }
}
if {$routed > 0} {
  result [expr {![dict exists $signal_lengths $grid_layer]}] routed_layers "signal wire by layer in um: $signal_lengths"
  set total [tcl::mathop::+ 0 {*}[dict values $trunk_lengths]]
  set upper 0
  foreach layer {met3 met4} {
    if {[dict exists $trunk_lengths $layer]} {
      incr upper [dict get $trunk_lengths $layer]
    }
  }
  result [expr {$total > 0 && $upper >= 0.9 * $total}] clock_trunk_layers \
    [format "%.1f%% of %d um of clock trunk on met3 and met4, at least 90%%" [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}] $total]
} else {
  puts "check: placed design, wire layers not checked"
}

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
