# Scan insertion

# Swap every register outside the clock switch for its scan twin
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)_(\d+)$} $name -> kind size]} {
      continue
    }
    if {[scan_excluded $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} {
      set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $name at [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
  }
  global_connect
  puts "scan: swapped $swapped registers, left [llength $kept] out of scan"
  foreach name $kept {
    puts "scan: left out $name"
  }
}

# Leave out the registers clocked straight from the k-clock ports
proc scan_excluded {inst} {
  set root [scan_clock_root $inst]
  return [expr {$root in {clk_kfast clk_kslow}}]
}

# Follow a register's clock back through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  return [scan_net_root [[scan_clock_pin $inst] getNet]]
}

# Follow a clock net back through buffers, inverters and clock gates
proc scan_net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set gate [$driver getInst]
    set kind [[$gate getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $kind]} {
      set net [[$gate findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $kind]} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  return [$net getName]
}

# Find the clock pin of a register or latch
proc scan_clock_pin {inst} {
  foreach pin {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no clock pin"
}

# Stitch the chains by clock tree and by place, with a lockup latch between trees
proc scan_stitch {chains lockup gate band} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Group the scan flops by the net at the root of their clock tree
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set location [$inst getLocation]
    dict lappend trees [scan_clock_root $inst] [list $inst [lindex $location 0] [lindex $location 1]]
  }
  set flops 0
  dict for {root members} $trees {
    incr flops [llength $members]
    puts "scan: tree $root has [llength $members] flops"
  }
  if {$flops == 0} {
    error "scan: no scan flops to stitch"
  }

  # Order each tree in rows of the band height, snaking from west to east and back
  set order {}
  foreach root [lsort [dict keys $trees]] {
    set rows [dict create]
    foreach member [dict get $trees $root] {
      dict lappend rows [expr {int([lindex $member 2] / ($band * $dbu))}] $member
    }
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      foreach member [lsort -real -index 1 $direction [dict get $rows $row]] {
        lappend order [list [lindex $member 0] $root]
      }
    }
  }

  # Cut the order into chains of equal length
  set scan_en [[$block findBTerm scan_en] getNet]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $flops / $chains}]
    set last [expr {($chain + 1) * $flops / $chains - 1}]
    set members [lrange $order $first $last]

    # End no chain on the first stage of a synchronizer
    set last [lindex $members end 0]
    if {[regexp {sync.*stage\[?0\]?} [$last getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_root ""
    set previous_clock ""
    foreach member $members {
      lassign $member inst root
      if {$previous_root ne "" && $root ne $previous_root} {
        set previous [scan_lockup $block $db $lockup $previous $previous_clock $previous_inst "scan_lockup_${chain}_$latches"]
        incr latches
      }
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_en
      set previous [scan_output_net $block $inst]
      set previous_root $root
      set previous_clock [[scan_clock_pin $inst] getNet]
      set previous_inst $inst
    }
    scan_drive_out $block $gate $chain $previous
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $chains chains, $flops flops, $latches lockup latches"
}

# Return the net on a flop's Q, making one if the pin is open
proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Add a latch that holds the last bit of one tree for half a cycle of its clock
proc scan_lockup {block db lockup data clock neighbour name} {
  set inst [odb::dbInst_create $block [$db findMaster $lockup] $name]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_q"]
  [$inst findITerm D] connect $data
  [$inst findITerm GATE_N] connect $clock
  [$inst findITerm Q] connect $out
  return $out
}

# Feed the chain's last bit to the scan_out gate of the netlist, in place of its tie
proc scan_drive_out {block gate chain tail} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $gate} {
    error "scan: scan_out\[$chain\] is not driven by a $gate"
  }
  set input [$driver findITerm B]
  set tie [$input getNet]
  $input connect $tail

  # Remove the tie cell once nothing else reads it
  if {$tie eq "NULL" || [llength [$tie getITerms]] != 1 || [llength [$tie getBTerms]] != 0} {
    return
  }
  set cell [[lindex [$tie getITerms] 0] getInst]
  set used 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
      set used 1
    }
  }
  if {!$used && [string match *conb* [[$cell getMaster] getName]]} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
}
