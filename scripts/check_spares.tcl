# Spare cell check

source flow/config.tcl
source flow/scan.tcl
source flow/spares.tcl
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

# Walk a clock pin back to its root through buffers and inverters alone
# Return the root net's name, or an empty string behind any other cell.
proc free_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Walk a net back to its port through buffers and inverter pairs
proc buffered_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?(bufinv|bufbuf|buf|inv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} [[$driver getMaster] getName] -> clock kind]} {
      return ""
    }
    incr inversions [expr {$kind in {inv bufinv}}]
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Groups and their mix
set groups [spare_groups $block]
set expected [lsort [concat [lmap gate $spare_gates {expr {"sky130_fd_sc_hd__$gate"}}] \
  sky130_fd_sc_hd__$spare_tie sky130_fd_sc_hd__$spare_flop]]
set wrong_mix {}
dict for {group members} $groups {
  if {[lsort [lmap inst $members {[$inst getMaster] getName}]] ne $expected} {
    lappend wrong_mix $group
  }
}
result [expr {[dict size $groups] > 0 && [llength $wrong_mix] == 0}] mix \
  "[dict size $groups] groups of [llength $expected] cells, groups with another mix: {[lrange $wrong_mix 0 5]}"

# Ties, outputs and protection
# Spares that a metal-only change took into use are listed; they keep their
# protection and chain but not their ties and open outputs
set taken [dict create]
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  set list_file [open $::env(CHECK_USED)]
  foreach name [split [string trim [read $list_file]] \n] {
    if {[$block findInst $name] eq "NULL"} {
      error "check: taken spare $name is not in the design"
    }
    dict set taken $name 1
  }
  close $list_file
}
set bad_ties {}
set flops {}
dict for {group members} $groups {
  set tie ""
  foreach inst $members {
    if {[string match *conb* [[$inst getMaster] getName]]} {
      set tie $inst
    }
  }
  if {$tie eq ""} {
    lappend bad_ties "$group: no tie cell"
    continue
  }
  set low [[$tie findITerm LO] getNet]
  set high [[$tie findITerm HI] getNet]
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$inst eq $tie} {
      if {![$inst isDoNotTouch]} {
        lappend bad_ties "$name: not dont_touch"
      }
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      if {[buffered_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend bad_ties "$name: SCE not on scan_en"
      }
      foreach {pin net} [list D $low RESET_B $high] {
        if {[dict exists $taken $name]} {
          break
        }
        if {$net eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
          lappend bad_ties "$name: $pin not on [expr {$net eq "NULL" ? "NULL" : [$net getName]}]"
        }
      }
      set chain [[$inst findITerm SCD] getNet]
      if {$chain eq "NULL" || $chain eq $low || $chain eq $high} {
        lappend bad_ties "$name: SCD not on a chain"
      }
      if {[$inst isDoNotTouch]} {
        lappend bad_ties "$name: flop is dont_touch"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[dict exists $taken $name]} {
        break
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        lappend bad_ties "$name: [[$iterm getMTerm] getName] not tied low"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend bad_ties "$name: [[$iterm getMTerm] getName] not open"
      }
    }
    if {![$inst isDoNotTouch]} {
      lappend bad_ties "$name: not dont_touch"
    }
  }
}
result [expr {[llength $bad_ties] == 0}] ties "[llength $bad_ties] faults: {[lrange $bad_ties 0 5]}, [dict size $taken] spares taken into use"

# Keep-outs
set keepouts [spare_keepouts $block]
set misplaced {}
dict for {group members} $groups {
  foreach inst $members {
    lassign [spare_centre $inst $dbu] x y
    set kind [spare_keepout_at $keepouts $x $y 0.0]
    if {$kind ne "" || [$inst getPlacementStatus] eq "NONE"} {
      lappend misplaced "[$inst getName] $kind"
    }
  }
}
result [expr {[llength $misplaced] == 0}] keepouts \
  "spares in a halo, a channel mouth or the switch region: [llength $misplaced] {[lrange $misplaced 0 3]}"

# Distance from every logic cell to its nearest group, at the centre of the
# group's gates and tie; the flop stands beside a flop of its tree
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
  if {$count > 0} {
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
set worst 0.0
set worst_cell ""
set cells 0
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} {
    continue
  }
  incr cells
  lassign [spare_centre $inst $dbu] x y
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
  }
}
result [expr {$cells > 0 && [llength $centres] > 0 && $worst <= $spare_limit}] distance \
  [format "worst distance from %d logic cells to a group %.1f um (Manhattan), limit %.0f um, at %s" \
  $cells $worst $spare_limit $worst_cell]

# Name a tree by the inputs of the cell at its root
# The tree builder may clone that cell, and the clones share its inputs.
proc tree_name {root} {
  set block [ord::get_db_block]
  if {[$block findBTerm $root] ne "NULL"} {
    return $root
  }
  set net [$block findNet $root]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getNet] getName]
        }
      }
      return "[[[$iterm getInst] getMaster] getName] of [lsort $inputs]"
    }
  }
  return $root
}

# Spare flops on the free part of each tree
set trees [dict create]
set tree_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set root [scan_clock_root $inst]
    if {![dict exists $tree_names $root]} {
      dict set tree_names $root [tree_name $root]
    }
    dict set trees [dict get $tree_names $root] 1
  }
}
set spare_trees [dict create]
set gated {}
foreach flop $flops {
  set root [free_clock_root [$flop findITerm CLK]]
  set tree [expr {$root eq "" ? "" : [tree_name $root]}]
  if {$tree eq "" || ![dict exists $trees $tree]} {
    lappend gated [$flop getName]
  } else {
    dict lappend spare_trees $tree $flop
  }
}
set summary [lmap root [lsort [dict keys $trees]] {
  expr {[dict exists $spare_trees $root] ? "$root [llength [dict get $spare_trees $root]]" : "$root 0"}
}]
result [expr {[llength $gated] == 0 && [dict size $spare_trees] == [dict size $trees]}] clocks \
  "spare flops by tree root: {[join $summary {, }]}, behind a gate or off the trees: [llength $gated] {[lrange $gated 0 3]}"

puts "check: $failures failures"
exit [expr {$failures > 0}]
