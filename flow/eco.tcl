# Engineering change on the routed design

# Repair against the shift mode's constraints, where every tree runs on
# clk_scan and paths between the trees see their full difference in latency
set stage eco
set previous 6_final
set stage_sdc constraints/abha_sdm_shift.sdc
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Time the routed wires
remove_fillers
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/7_eco_before.spef
read_spef $pnr_dir/7_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Bring in the latest clk_core sinks on the routed wires
# The tree stage judges the tree on placed wires, and routing added 0.11 to
# 0.26 ns to the latest sinks, branch by branch, on the release 1.3 layouts,
# against 3.5 ns of insertion. Here each latest sink, on the extracted wires,
# gets one change on its way up from the root: a clock gate on that way takes
# a twin of its driver, on the driver's input and beside it, so that it no
# longer waits on the driver's other loads; where no gate is left to tap, the
# clock buffer net with the slowest edge gives the half of its loads farther
# from its driver to a twin beside the driver. Each change is placed, routed
# and extracted in a trial, and kept only if the summed excess of the sinks
# over the aim falls by the gain, the latest sink comes no later than it was
# before the first change, the skew stays within the limit, or shrinks where
# the tree came in over it, and no pin of the nets it touches sees an edge
# slower than the stage allows. The summed excess
# judges a change better than the latest sink alone, since the latest sinks
# of both halves of the tree stand within a few ps of each other. Under this
# stage's shift constraints every clk_core sink is timed through the switch's
# join, so a sink's latency is counted from the join's output, and the aim
# is the insertion aim less the larger of the two modes' offsets from the
# k-clock port to the join, as measured on this layout before the stage.
set clock_join_pin u_clk.u_switch.u_join.u_cell/Y
set join_offset 0.0
foreach mode {fast slow} {
  set input [open $pnr_dir/6_final_join_$mode.txt]
  set offset [string trim [read $input]]
  close $input
  if {![string is double -strict $offset] || $offset <= 0.0} {
    error "eco: no join offset for $mode mode: '$offset'"
  }
  puts [format "eco: %s mode, the k-clock port to the join %.3f ns" $mode $offset]
  set join_offset [expr {max($join_offset, $offset)}]
}
set clock_eco_latency [expr {$clock_eco_insertion - $join_offset}]
puts [format "eco: clock aim %.3f ns from the join, %.2f ns from the ports" $clock_eco_latency $clock_eco_insertion]

# The hook gives the trial commands: eco_trial_begin, and eco_trial_end with
# 1 to keep what followed or 0 to take it back, wiring and parasitics too
if {![info exists ::env(ECO_HOOK)] || ![file exists $::env(ECO_HOOK)]} {
  error "eco: the clock changes need ECO_HOOK, a script that gives the trial commands"
}
source $::env(ECO_HOOK)

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clk_core sinks, flops and SRAM clock pins, behind the join
proc clock_eco_sinks {} {
  global clock_join_pin
  set block [ord::get_db_block]
  set root [[[$block findInst [lindex [split $clock_join_pin /] 0]] findITerm Y] getNet]
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_} $master] || [string match *dlclkp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Latency of the latest and earliest sinks from the join's output
proc clock_eco_span {sinks} {
  global clock_join_pin clock_eco_latency
  set root [get_property [get_pins $clock_join_pin] arrival_max_rise]
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set excess 0.0
  set ranked {}
  foreach pin $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] - $root}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $clock_eco_latency} {
      set excess [expr {$excess + $arrival - $clock_eco_latency}]
      lappend ranked [list $arrival $pin]
    }
  }
  return [list $latest $earliest $latest_pin $excess [lsort -real -decreasing -index 0 $ranked]]
}

# Choose the change for a sink: the lowest clock gate above it not yet
# tapped, else the clock buffer net with the slowest edge above it
proc clock_eco_choice {pin tried} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set split ""
  set split_slew 0.0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_eco_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set above [clock_eco_driver [[$driver findITerm CLK] getNet]]
      if {![dict exists $tried [$driver getName]] && $above ne ""
          && [regexp {__clk(buf|inv)_} [[$above getMaster] getName]]} {
        return [list tap $driver]
      }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {__clk(buf|inv)_} $master]} {
      break
    }
    if {![$driver isDoNotTouch] && ![dict exists $tried [$net getName]]
        && [llength [$net getITerms]] > 2} {
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr {max($slew, [get_property $load slew_max_rise])}]
        }
      }
      if {$slew > $split_slew} {
        set split $net
        set split_slew $slew
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$split ne ""} {
    return [list split $split]
  }
  return {}
}

# Make a twin of a clock buffer or inverter beside it, on its input
proc clock_eco_twin {driver name} {
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  lassign [$driver getLocation] x y
  $twin setOrient [$driver getOrient]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  if {[$driver getRegion] ne "NULL"} {
    [$driver getRegion] addInst $twin
  }
  return $twin
}

# Apply a change; returns the nets whose pins changed
proc clock_eco_apply {choice index} {
  lassign $choice kind object
  if {$kind eq "tap"} {
    set clock_pin [$object findITerm CLK]
    set old [$clock_pin getNet]
    set twin [clock_eco_twin [clock_eco_driver $old] clock_eco_tap_$index]
    $clock_pin disconnect
    foreach iterm [$twin getITerms] {
      if {[$iterm isOutputSignal]} {
        $clock_pin connect [$iterm getNet]
      }
    }
    return [list $old [[$twin findITerm A] getNet] [$clock_pin getNet]]
  }
  set net $object
  set driver [clock_eco_driver $net]
  set points {}
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  set points [lsort -real -index [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  lassign [$driver getLocation] dx dy
  set distances {}
  foreach part $halves {
    set sum 0.0
    foreach point $part {
      set sum [expr {$sum + abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy)}]
    }
    lappend distances [expr {$sum / [llength $part]}]
  }
  set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  set twin [clock_eco_twin $driver clock_eco_split_$index]
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      set twin_net [$iterm getNet]
    }
  }
  foreach point [lindex $halves $far] {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  return [list $net [[$twin findITerm A] getNet] $twin_net]
}

# The slowest edge at the loads of the given nets
proc clock_eco_slew {nets} {
  set slew 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  return $slew
}

# Place, route and extract a change
proc clock_eco_route {nets} {
  global pnr_dir extraction_rules
  set block [ord::get_db_block]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set changed [dict create]
  foreach net $nets {
    dict set changed [$net getName] $net
  }
  foreach inst [$block getInsts] {
    if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $pnr_dir/7_eco_clock_trial.spef
  read_spef $pnr_dir/7_eco_clock_trial.spef
  return [dict size $changed]
}

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set clock_sinks [clock_eco_sinks]
lassign [clock_eco_span $clock_sinks] latest earliest latest_pin excess ranked
puts [format "eco: %d clk_core sinks, latency from the join %.3f to %.3f ns, latest at %s, %d sinks over %.3f ns by %.3f ns in all" \
  [llength $clock_sinks] $earliest $latest [get_full_name $latest_pin] [llength $ranked] $clock_eco_latency $excess]
set start_latest $latest
set clock_tried [dict create]
set clock_kept 0
for {set step 0} {$step < $clock_eco_steps && $latest > $clock_eco_latency} {incr step} {
  # The latest sink with a change left to try
  set choice {}
  foreach entry $ranked {
    set choice [clock_eco_choice [lindex $entry 1] $clock_tried]
    if {[llength $choice] > 0} {
      break
    }
  }
  if {[llength $choice] == 0} {
    puts "eco: no change left to try above the sinks over the aim"
    break
  }
  lassign $choice kind object
  set label [$object getName]
  dict set clock_tried $label 1
  eco_trial_begin
  global_route -start_incremental
  set nets [clock_eco_apply $choice $step]
  set routed [clock_eco_route $nets]
  set clock_sinks [clock_eco_sinks]
  lassign [clock_eco_span $clock_sinks] now now_earliest now_pin now_excess now_ranked
  set slew [clock_eco_slew $nets]
  if {$now_excess < $excess - $clock_eco_gain && $now <= $start_latest
      && $now - $now_earliest <= max($clock_eco_skew, $latest - $earliest) && $slew <= $clock_eco_slew} {
    eco_trial_end 1
    puts [format "eco: %s %s kept, %d nets routed again, latency %.3f to %.3f ns at %s, excess %.3f to %.3f ns" \
      $kind $label $routed $now_earliest $now [get_full_name $now_pin] $excess $now_excess]
    set latest $now
    set earliest $now_earliest
    set latest_pin $now_pin
    set excess $now_excess
    set ranked $now_ranked
    incr clock_kept
    # What was taken back may pay on the changed tree
    set clock_tried [dict create]
  } else {
    eco_trial_end 0
    puts [format "eco: %s %s taken back, latency %.3f to %.3f ns at %s, excess %.3f ns, slowest edge %.3f ns" \
      $kind $label $now_earliest $now [get_full_name $now_pin] $now_excess $slew]
    set clock_sinks [clock_eco_sinks]
  }
}
puts [format "eco: %d clock changes kept, the latest clk_core sink from %.3f to %.3f ns after the join" $clock_kept $start_latest $latest]

# Cover the cells that repair placed beyond reach of the spare groups
# Each new group's flop stands beside a sink of a leaf with room and joins a
# chain, and the repair that follows buffers that chain's new net and pads its
# hold, before anything is routed. Repair may place cells beyond reach again,
# so this goes in rounds.
proc eco_cover {} {
  global eco_slew_margin eco_hold_margin
  set groups 0
  for {set round 1} {$round <= 3} {incr round} {
    set leaves [spare_leaves]
    set figures [spare_leaf_figures $leaves]
    set added [spare_top_up]
    foreach {inst root} $added {
      puts "eco: [spare_attach $leaves figures $inst $root]"
    }
    if {[llength $added] == 0} {
      return $groups
    }
    incr groups [expr {[llength $added] / 2}]
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  error "eco: logic still lies beyond reach of the spare groups after three rounds"
}

# Note each cell's place, so that only new and moved cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Move each leaf driver that reaches one register over a slow edge beside it
# The tree builder can leave a leaf whose other sinks went to other leaves:
# on run 35 clkbuf_leaf_10__1239_ drove u_ring.u_node.frame_line[0] alone,
# 975 um away, with a 200 ps edge at tt against the 150 ps that clock pins
# allow. Beside its register the driver takes the long wire on its input,
# where a buffer's pin allows 0.75 ns. A dummy load of antenna repair on the
# leaf moves too: on run 36 one left behind kept the leaf 1 mm long and the
# edge at 197 ps.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  # Loads that drive nothing, such as antenna repair's dummy cells, do not
  # count, and they move with the driver
  set real {}
  set dummies {}
  foreach iterm $loads {
    set drives 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        set drives 1
      }
    }
    if {$drives} {
      lappend real $iterm
    } else {
      lappend dummies [$iterm getInst]
    }
  }
  set loads $real
  if {$driver eq "" || [llength $loads] != 1 || [$driver isDoNotTouch]
      || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} {
    continue
  }
  set load [lindex $loads 0]
  set register [$load getInst]
  if {[[$load getMTerm] getName] ne "CLK" || [$register findITerm Q] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$register getName]/CLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts [format "eco: leaf %s drives %s alone, clock edge %.3f ns" [$driver getName] [$register getName] $slew]
  if {$slew <= $clock_leaf_slew} {
    continue
  }
  lassign [$register getLocation] x y
  set x [expr {$x + [[$register getMaster] getWidth]}]
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts [format "eco: %s moved beside %s, whose clock edge was %.3f ns" [$driver getName] [$register getName] $slew]
  incr moved_leaves
}
puts "eco: $moved_leaves leaf drivers moved beside their one register"

# Repair slew, then pad the hold paths, with setup held in all modes by the slack left
# The test ports are freed while slew is repaired, because repair passes over
# the nets that they hold constant, and sign-off does not. Repair aims 20% under
# the slew limit: on run 15 it judged its new nets on the incremental global
# route, and three of their pins came out at 0.83 ns against 0.75 ns once routed.
set start [clock seconds]
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Put the host tree's scan clock on the net of the core's
# The flow constraints leave clk_scan unclocked, so repair buffers it as data.
# On run 25 that gave the host clock multiplexer's scan input five more cells
# than the core's test gate 17 um away, the host tree started 0.7 ns after the
# others in shift mode, and hold repair then put 8 ns of delay cells on
# m_axis_tready, past the fast mode's setup. The multiplexer's scan input joins
# the test gate's net, and the buffers left driving nothing are removed.
proc scan_clock_inversions {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $inversions
    }
    set driver [clock_eco_driver $net]
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} {
      error "eco: [[$iterm getInst] getName] does not reach clk_scan through buffers alone"
    }
    if {[regexp {__(clk)?inv} [[$driver getMaster] getName]]} {
      incr inversions
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  error "eco: no clk_scan port above [[$iterm getInst] getName]"
}
set test_input [[$block findInst u_clk.u_switch.u_test_gate.u_cell] findITerm A]
set host_input [[$block findInst u_clk.u_host_mux.u_cell] findITerm A1]
set scan_clock_nets [list [[$test_input getNet] getName]]
if {[$test_input getNet] ne [$host_input getNet]} {
  if {[scan_clock_inversions $test_input] % 2 != [scan_clock_inversions $host_input] % 2} {
    error "eco: the test gate and the host multiplexer see clk_scan with opposite polarity"
  }
  set old_net [$host_input getNet]
  disconnect_pin [get_nets [$old_net getName]] [get_pins u_clk.u_host_mux.u_cell/A1]
  connect_pin [get_nets [lindex $scan_clock_nets 0]] [get_pins u_clk.u_host_mux.u_cell/A1]
  set removed 0
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [clock_eco_driver $old_net]
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} {
      break
    }
    set next ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    delete_instance [get_cells [$driver getName]]
    delete_net [get_nets [$old_net getName]]
    incr removed
    if {$next eq ""} {
      break
    }
    set old_net $next
    lappend scan_clock_nets [$old_net getName]
  }
  puts "eco: the host multiplexer's scan input joined the test gate's net, $removed buffers removed"
}

repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: [eco_cover] spare groups added after repair"
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# Free the wires of every net on a new or moved cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach name $scan_clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: repair touched [dict size $changed] nets in [expr {[clock seconds] - $start}] s"

# Route the touched nets and repair antennas on them
set start [clock seconds]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
spare_ties_free 1
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
spare_ties_free 0

# Cover the diodes that antenna repair placed beyond reach of the spare
# groups, repair what that adds, and free the wires of every net on a new or
# moved cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set added [eco_cover]
puts "eco: $added spare groups added after antenna repair"
if {$added > 0} {
  detailed_placement
  check_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
if {$added > 0} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  spare_ties_free 1
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
  spare_ties_free 0
}
detailed_route -output_drc $pnr_dir/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set markers 0
if {[file exists $pnr_dir/7_eco_drc.rpt]} {
  set report [open $pnr_dir/7_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: detailed route took [expr {[clock seconds] - $start}] s, $markers violations left"

# Fill again and join the supplies
filler_placement $fill_cells
global_connect
check_placement

# Report the result
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/7_eco.spef
read_spef $pnr_dir/7_eco.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Check that the core reset tree is still the one that was built
source flow/reset_procs.tcl
puts "eco: core reset tree by level, loads last: [core_reset_tree_check $reset_synchronizer], as built"

# Write the changed database, DEF and netlist
write_db $pnr_dir/7_eco.odb
write_def $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v
