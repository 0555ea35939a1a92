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
