# Clock trees

set stage cts
set previous 2_place
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Hold the spare ties and gates where placement left them
# Repair's cell moves took a tie 52 um into a channel mouth on run 26, where
# the spare check refuses it. The spare flops still go to their leaves.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Leave the k-clock port nets to the switch
# A tree there would add to every clk_core latency, while the switch sits in
# its own region within reach of the port.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -skip_nets {clk_kfast clk_kslow}

# Hold the switch's gates at their drawn sizes
# The gates are sized for a sharp edge at the root, and the tree builder and
# repair are kept from trading them down.
foreach name $switch_gates {
  set_dont_touch [get_cells u_clk.u_switch.$name.u_cell]
}

# Take the spare flops off their trees while the trees are built
# Spread over the whole die, they would change the clusters of every tree, so
# each joins the leaf of its nearest flop once the trees stand.
set spare_clocks [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set iterm [$inst findITerm CLK]
    dict set spare_clocks $inst [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $spare_clocks] spare flops held off the trees"

# Let the tree reach each SRAM clock pin directly while it is built
# The tree builder counts the time behind a gate, and these gates stand at the
# macro corners farthest from the root, so it would bring them in early by
# making every other branch later. The tree is built with the pins as its
# sinks instead, and each gate then takes its pin's place on the tree.
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match *dlclkp* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
        set clock_net [[$gate findITerm CLK] getNet]
        dict set sram_gates $gate [list [$clock_net getName] $inst [[$iterm getMTerm] getName] [$iterm getNet]]
        [$gate findITerm CLK] disconnect
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
  }
}
if {[dict size $sram_gates] != 20} {
  error "cts: found [dict size $sram_gates] SRAM clock gates, not 20"
}
puts "cts: [dict size $sram_gates] SRAM clock pins on clk_core while the tree is built"

# Build the trees from clock buffers, with every SRAM clock pin a sink
# The tree builder copies no gate, because a copy of a test multiplexer gives
# the ring or host tree a new root.
set start [clock seconds]
clock_tree_synthesis -no_gate_clones -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_leaf_buffer
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Put every clock gate that the tree builder made smaller back to its drawn size
# The builder sizes a gate by its load, and a smaller gate brought its
# registers in last once routed. At the drawn size the branch comes earlier,
# and the rounds below hold back what then comes early.
set restored 0
if {$clock_gate_restore} {
  foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_cell} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
      incr restored
    }
  }
}
puts "cts: $restored clock gates back at their drawn size"


# Buffer each clock gate that drives its registers over a slow edge
# The tree builder aims at its slew limit below a gate too, and a gate that
# drives 9 to 32 registers then gives them edges up to 0.34 ns at tt, where the
# registers' clock pins allow 0.15 ns. Such a gate gets a strong clock buffer on
# the way from the gate to its registers' centre, so that the gate drives only
# the buffer's input over a short wire and the buffer drives the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach cell [get_cells -hierarchical *] {
  if {![string match *dlclkp* [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins [get_full_name $cell]/GCLK]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  set registers 0
  set slew 0.0
  set x 0.0
  set y 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[dict exists $register_pins [get_full_name $pin]]} {
      incr registers
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  if {$registers > 0 && $slew > $clock_gate_slew} {
    set count [llength $loads]
    lassign [[$block findInst [get_full_name $cell]] getLocation] gate_x gate_y
    set leaf_x [expr {$gate_x + $clock_gate_leaf_share * ($x / double($count) - $gate_x)}]
    set leaf_y [expr {$gate_y + $clock_gate_leaf_share * ($y / double($count) - $gate_y)}]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads -buffer_name clock_gate_leaf \
      -net_name clock_gate_leaf -location [list [expr {$leaf_x / $dbu}] [expr {$leaf_y / $dbu}]]
    puts [format "cts: %s drives %d registers at %.3f ns and gets a leaf buffer" [get_full_name $cell] $registers $slew]
    incr buffered
  }
}
puts "cts: $buffered clock gates buffered"

# Split each leaf whose edge is slow
# The tree builder's clusters and the gates' leaf buffers leave some leaves
# of registers whose clock pins see an edge over the 0.15 ns that their clock pins allow at
# tt. Such a leaf gets a twin of its driver, on the driver's own input, for the
# half of its sinks farther from the driver, split across the longer side of
# their box; each half then comes a little earlier, and the rounds below hold
# back what comes early. Two passes, for a half that is still slow.
set split 0
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set slow_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set slew 0.0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr registers [dict exists $register_pins [get_full_name $pin]]
    }
    if {$driver ne "" && $registers > 1 && $slew > $clock_leaf_slew && [regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]
        && ![$driver isDoNotTouch]} {
      lappend slow_leaves [list $net $driver $sinks $slew]
    }
  }
  foreach leaf $slow_leaves {
    lassign $leaf net driver sinks slew
    set points {}
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm $sinks {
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
    set centres {}
    foreach part $halves {
      set x 0.0
      set y 0.0
      foreach point $part {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
    }
    lassign [$driver getLocation] dx dy
    set far [expr {abs([lindex $centres 0 0] - $dx) + abs([lindex $centres 0 1] - $dy) >
                   abs([lindex $centres 1 0] - $dx) + abs([lindex $centres 1 1] - $dy) ? 0 : 1}]
    set twin [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_$split]
    set twin_net [odb::dbNet_create $block clock_leaf_split_net_$split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    foreach iterm [$twin getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    foreach point [lindex $halves $far] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [lindex $centres $far] x y
    $twin setLocation [expr {round($x)}] [expr {round($y)}]
    $twin setPlacementStatus PLACED
    puts [format "cts: %s drove %d sinks at %.3f ns and gives %d to %s" [$net getName] [llength $sinks] $slew \
      [llength [lindex $halves $far]] [$twin getName]]
    incr split
  }
}
global_connect
puts "cts: $split slow leaves split"


# Give each k-clock one buffer ahead of the switch's own flops
# The switch gates take the port net as it is, so clk_core gains no delay.
foreach port {clk_kfast clk_kslow} {
  set sinks {}
  set x 0.0
  set y 0.0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
      set inst [$iterm getInst]
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set x [expr {$x + [lindex [$inst getLocation] 0] / double($dbu)}]
      set y [expr {$y + [lindex [$inst getLocation] 1] / double($dbu)}]
    }
  }
  set count [llength $sinks]
  if {$count == 0} {
    error "cts: $port reaches no flop"
  }
  set buffer [insert_buffer -buffer_cell $clock_port_buffer -load_pins $sinks -buffer_name ${port}_buffer \
    -net_name ${port}_flops -location [list [expr {$x / $count}] [expr {$y / $count}]]]
  set_dont_touch $buffer
  puts "cts: $port reaches its $count flops through [get_full_name $buffer]"
}

# Put each SRAM clock gate in its pin's place on the tree
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

dict for {gate entry} $sram_gates {
  lassign $entry root macro pin_name gated_net
  set iterm [$macro findITerm $pin_name]
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $gated_net
  [$gate findITerm CLK] connect $leaf
}

# Tap each SRAM clock gate whose pin comes late a stage earlier
# The gate and its pin add about 0.4 ns at ss to the place of the pin on the
# tree. Where a pin comes after the aim, or after the latest free flop less the
# margin, its gate takes a twin of its driver, on the driver's own input and
# beside it, then a twin of the driver one stage up, and so on. A twin drives
# the gate alone, so the gate sees a sharp edge and its wire loads no net of
# the tree.
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc latest_of {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Give a gate a twin of the driver one stage above its present tap
# The first twin copies the gate's own driver, and each later one the driver
# of the present twin's input. Returns the new twin, or "" where there is no
# clock buffer or inverter to copy.
proc gate_tap_up {gate} {
  global twins
  set block [ord::get_db_block]
  set present [clock_driver [[$gate findITerm CLK] getNet]]
  set target $present
  if {$present ne "" && [string match clock_gate_tap_* [$present getName]]} {
    set target [clock_driver [[$present findITerm A] getNet]]
  }
  if {$target eq "" || ![regexp {__clk(buf|inv)_} [[$target getMaster] getName]]} {
    return ""
  }
  set twin [odb::dbInst_create $block [$target getMaster] clock_gate_tap_$twins]
  set twin_net [odb::dbNet_create $block clock_gate_tap_net_$twins]
  incr twins
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$target findITerm A] getNet]
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  lassign [$target getLocation] x y
  $twin setOrient [$target getOrient]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $twin_net
  return $twin
}

# Remove a twin that drives nothing
proc drop_twin {twin} {
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[llength [[$iterm getNet] getITerms]] > 1} {
        return
      }
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $twin
}

set core_root [[[[$block findInst {u_clk.u_switch.u_join.u_cell}] findITerm Y] getNet] getName]
set twins 0
set tapped [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set free_latest 0.0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] && [free_leaf_root $iterm] eq $core_root} {
      set free_latest [expr {max($free_latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set tap_limit [expr {min($clock_insertion_aim, $free_latest - $clock_gate_margin)}]
  set moved 0
  foreach gate [dict keys $sram_gates] {
    set sinks [gate_sinks $gate]
    set first [latest_of $sinks]
    set arrival $first
    set stages 0
    while {$arrival > $tap_limit && $stages < 4} {
      set present [clock_driver [[$gate findITerm CLK] getNet]]
      if {[gate_tap_up $gate] eq ""} {
        break
      }
      if {[string match clock_gate_tap_* [$present getName]]} {
        drop_twin $present
      }
      incr stages
      estimate_parasitics -placement
      set arrival [latest_of $sinks]
    }
    if {$stages > 0} {
      puts [format "cts: pass %d, gate %s, latest sink %.3f ns, %d twins up, now %.3f ns" $pass [$gate getName] $first $stages $arrival]
      dict set tapped $gate 1
      incr moved
    }
  }
  puts [format "cts: pass %d tapped %d SRAM clock gates earlier to bring their pins by %.3f ns, the latest free flop at %.3f ns" \
    $pass $moved $tap_limit $free_latest]
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
foreach gate [dict keys $sram_gates] {
  puts [format "cts: SRAM gate %s on %s, pin at %.3f ns" [$gate getName] [[[$gate findITerm CLK] getNet] getName] [latest_of [gate_sinks $gate]]]
}
puts "cts: [dict size $tapped] of 20 SRAM clock gates tapped earlier"

# Bring in the gates above the latest clk_core sinks, one gate at a time
# Behind a logic gate the tree builder builds a tree of its own, sizes the gate
# by its load, and with the gate's leaf buffers these sinks come last. The gate
# above the latest gated sink goes back to its drawn size, or else takes the
# same twins as an SRAM gate, up to three stages. A change is kept only where
# the gate's own sinks come in by the gain and no sink comes later than before;
# each gate is tried once, latest first, down to the aim.
proc latest_core_sink {sram_pins} {
  set latest 0.0
  set latest_pin ""
  foreach pin [concat [all_registers -clock clk_core -edge_triggered -clock_pins] $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return [list $latest $latest_pin]
}

proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]]} {
        lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
# Rank the gated clk_core sinks by arrival, latest first, skipping tried gates
proc latest_gated_sink {sram_pins tried sram_gates} {
  set best 0.0
  set best_gate ""
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $best} {
      continue
    }
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq "" || [dict exists $tried $gate] || [dict exists $sram_gates $gate]} {
      continue
    }
    set best $arrival
    set best_gate $gate
  }
  return [list $best $best_gate]
}

proc tap_gates {round} {
  global block clock_gate_taps sram_pins sram_gates clock_insertion_aim clock_gate_cell clock_gate_gain
  estimate_parasitics -placement
  lassign [latest_core_sink $sram_pins] latest latest_pin
  set start_latest $latest
  set kept 0
  set tried [dict create]
  for {set step 0} {$step < $clock_gate_taps} {incr step} {
    lassign [latest_gated_sink $sram_pins $tried $sram_gates] arrival gate
    if {$gate eq "" || $arrival <= $clock_insertion_aim} {
      break
    }
    dict set tried $gate 1
    set sinks [gate_sinks $gate]

    # Try the gate at its drawn size first, where the tree builder made it smaller
    set master [[$gate getMaster] getName]
    if {$master ne $clock_gate_cell} {
      $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
      estimate_parasitics -placement
      lassign [latest_core_sink $sram_pins] now now_pin
      set own [latest_of $sinks]
      if {$own < $arrival - $clock_gate_gain && $now <= $latest + 0.001} {
        puts [format "cts: %s back from %s to its drawn size, its sinks from %.3f to %.3f ns" [$gate getName] $master $arrival $own]
        incr kept
        set latest $now
        continue
      }
      $gate swapMaster [[ord::get_db] findMaster $master]
    }

    # Then a twin, up to three stages above the present tap: the first stage
    # that brings the gate's sinks under the aim, else the one that gains most.
    # On run 26 the first stage that gained was taken, and bank 1's read gate
    # stopped one stage up with its sinks 0.05 ns earlier, still the latest
    # clk_core sinks. Going further up than the aim needs brings the sinks in
    # early, and the paths from them then take hold padding.
    set present [[$gate findITerm CLK] getNet]
    set made {}
    set best -1
    set best_own [expr {$arrival - $clock_gate_gain}]
    for {set stage 0} {$stage < 3} {incr stage} {
      set twin [gate_tap_up $gate]
      if {$twin eq ""} {
        break
      }
      lappend made $twin
      estimate_parasitics -placement
      lassign [latest_core_sink $sram_pins] trial trial_pin
      set trial_own [latest_of $sinks]
      if {$trial_own < $best_own && $trial <= $latest + 0.001} {
        set best $stage
        set best_own $trial_own
        if {$trial_own <= $clock_insertion_aim} {
          break
        }
      }
    }
    [$gate findITerm CLK] disconnect
    if {$best < 0} {
      [$gate findITerm CLK] connect $present
      foreach twin [lreverse $made] {
        drop_twin $twin
      }
      estimate_parasitics -placement
      continue
    }
    foreach iterm [[lindex $made $best] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$gate findITerm CLK] connect [$iterm getNet]
      }
    }
    foreach twin [lreverse $made] {
      drop_twin $twin
    }
    set made [lrange $made 0 $best]
    estimate_parasitics -placement
    lassign [latest_core_sink $sram_pins] now now_pin
    set own [latest_of $sinks]
    set old [clock_driver $present]
    if {$old ne "" && [string match clock_gate_tap_* [$old getName]]} {
      drop_twin $old
    }
    puts [format "cts: %s tapped %d stages earlier, its sinks from %.3f to %.3f ns" [$gate getName] [llength $made] $arrival $own]
    incr kept
    set latest $now
  }
  estimate_parasitics -placement
  lassign [latest_core_sink $sram_pins] latest latest_pin
  puts [format "cts: round %d, %d logic gates tapped earlier or sized back of %d tried, the latest clk_core sink from %.3f to %.3f ns" $round $kept [dict size $tried] $start_latest $latest]
}

tap_gates 1

# Split the tree nets that slow the latest clk_core sinks
# Above the leaves the tree builder loads a buffer with up to 0.45 pF, and on
# run 21 the latest sinks came behind such nets: a buffer driving nine
# buffers over 0.32 pF took 0.64 ns at ss, with a 0.49 ns edge. The sinks are
# taken latest first; on the way up from a sink to the root, the net with the
# slowest edge above the limit gets a twin of its driver, on the driver's own
# input and beside it, for the half of its loads farther from the driver,
# split across the longer side of their box. A twin set at the centre of its
# half, as a leaf's is, drew a wire from the net above and made the rest of
# that net 0.05 to 0.15 ns later. A split is kept only where the sinks below
# the net come in by the gain and no clk_core sink comes later than the
# tolerance after the latest before the first split; each net is tried once.
# The twin's pin makes the other loads of the net above a few ps later, and
# the latest sinks stand within a few ps of each other once the tree is
# balanced, so a rule that let no sink come later kept none of the first
# splits.
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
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
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc clock_split_candidate {pin tried} {
  global clock_split_slew
  set net [[sta::sta_to_db_pin $pin] getNet]
  set best ""
  set best_slew $clock_split_slew
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {__clk(buf|inv)_} $master]} {
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {![$driver isDoNotTouch] && ![dict exists $tried [$net getName]] && $loads >= 2} {
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
      }
      if {$slew > $best_slew} {
        set best $net
        set best_slew $slew
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $best $best_slew]
}

# Give a net's driver a twin for the half of its loads farther from it,
# beside the driver, so that the net above gains a pin and no wire; returns
# the twin and the loads that it took
proc clock_split_far_half {net index} {
  set block [ord::get_db_block]
  set driver [clock_driver $net]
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
  set centres {}
  foreach part $halves {
    set x 0.0
    set y 0.0
    foreach point $part {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
  }
  lassign [$driver getLocation] dx dy
  set far [expr {abs([lindex $centres 0 0] - $dx) + abs([lindex $centres 0 1] - $dy) >
                 abs([lindex $centres 1 0] - $dx) + abs([lindex $centres 1 1] - $dy) ? 0 : 1}]
  set twin [odb::dbInst_create $block [$driver getMaster] clock_tree_split_$index]
  set twin_net [odb::dbNet_create $block clock_tree_split_net_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  set moved {}
  foreach point [lindex $halves $far] {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $twin_net
    lappend moved $iterm
  }
  $twin setOrient [$driver getOrient]
  $twin setLocation $dx $dy
  $twin setPlacementStatus PLACED
  return [list $twin $moved]
}

estimate_parasitics -placement
lassign [latest_core_sink $sram_pins] latest latest_pin
set start_latest $latest
set tree_splits 0
set tried_nets [dict create]
for {set step 0} {$step < $clock_split_steps && $latest > $clock_split_aim} {incr step} {
  # The latest sink whose way up holds an untried net with a slow edge
  set ranked {}
  foreach pin [concat [all_registers -clock clk_core -edge_triggered -clock_pins] $sram_pins] {
    lappend ranked [list [get_property $pin arrival_max_rise] $pin]
  }
  set net ""
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 199] {
    lassign $entry arrival pin
    if {$arrival <= $clock_split_aim} {
      break
    }
    lassign [clock_split_candidate $pin $tried_nets] net slew
    if {$net ne ""} {
      break
    }
  }
  if {$net eq ""} {
    break
  }
  dict set tried_nets [$net getName] 1
  set sinks [clock_sinks_below $net]
  set first [latest_of $sinks]
  lassign [clock_split_far_half $net $tree_splits] twin moved
  estimate_parasitics -placement
  lassign [latest_core_sink $sram_pins] now now_pin
  set own [latest_of $sinks]
  if {$own < $first - $clock_split_gain && $now <= $start_latest + $clock_split_tolerance} {
    puts [format "cts: %s split at a %.3f ns edge, %d of its loads to %s, its sinks from %.3f to %.3f ns, the latest clk_core sink from %.3f to %.3f ns" \
      [$net getName] $slew [llength $moved] [$twin getName] $first $own $latest $now]
    set latest $now
    incr tree_splits
    continue
  }
  puts [format "cts: %s not split at a %.3f ns edge: its sinks from %.3f to %.3f ns, the latest clk_core sink from %.3f to %.3f ns at %s" \
    [$net getName] $slew $first $own $latest $now [get_full_name $now_pin]]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  drop_twin $twin
  estimate_parasitics -placement
}
estimate_parasitics -placement
lassign [latest_core_sink $sram_pins] latest latest_pin
puts [format "cts: %d tree nets split of %d tried, the latest clk_core sink from %.3f to %.3f ns" $tree_splits [dict size $tried_nets] $start_latest $latest]

# Try the gates again on the split tree
# A split takes load off the nets above a gate's tap, so a gate that gained
# nothing a stage further up before may gain there now: on run 26 bank 1's
# read gate, one stage up after the first round, still held the latest sinks
# at 3.589 ns after the splits, and one stage more brought them to 3.205 ns.
tap_gates 2

# Hold back each leaf whose every clk_core sink is reached well before the latest
# The tree builder balances the gated leaves against the free ones coarsely,
# so a leaf driver that comes early gets a clock buffer ahead of it, in rounds.
for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves [dict create]
  set latest 0.0
  foreach pin [concat [all_registers -clock clk_core -edge_triggered -clock_pins] $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend leaves [get_full_name $driver] $arrival
  }
  set held 0
  dict for {driver arrivals} $leaves {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property $cell ref_name]
    if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
      continue
    } elseif {[string match *dlclkp* $master]} {
      set input [get_pins [get_full_name $cell]/CLK]
    } elseif {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
      set input [get_pins [get_full_name $cell]/A]
    } else {
      continue
    }
    if {[tcl::mathfunc::max {*}$arrivals] < $latest - $clock_leaf_spread} {
      lassign [[$block findInst [get_full_name $cell]] getLocation] x y
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $input -buffer_name clock_delay \
        -net_name clock_delay -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr held
    }
  }
  puts [format "cts: round %d held back %d leaves reached before %.3f ns, the latest sink at %.3f ns" \
    $round $held [expr {$latest - $clock_leaf_spread}] $latest]
  if {$held == 0} {
    break
  }
}

# Hang each spare flop on a leaf of its tree, beside one of that leaf's sinks
# Hung where its group stands, a flop far from the leaf's sinks draws a long
# branch that slows the edge at every pin of the leaf, and the tree builder's
# leaves have little room left at tt. So each flop takes the nearest leaf that
# has room, carries no other spare and comes well before its tree's latest
# sink, and stands beside that leaf's sink, within reach of its group. The
# flop lends no sink a gate: the leaves come through buffers and inverters.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [spare_leaves]
set figures [spare_leaf_figures $leaves]
dict for {inst root} $spare_clocks {
  puts "cts: [spare_attach $leaves figures $inst $root]"
}
estimate_parasitics -placement
foreach clock {clk_core clk_host clk_ring} {
  set latest 0.0
  set latest_spare 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match spare_* [get_full_name $pin]]} {
      set latest_spare [expr {max($latest_spare, $arrival)}]
    } else {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  puts [format "cts: %s latest spare flop %.3f ns, latest other sink %.3f ns" $clock $latest_spare $latest]
}
puts "cts: [dict size $spare_clocks] spare flops hung on the leaves of their trees"

# Build the core reset's tree
source flow/reset_tree.tcl

# Time against the built trees, with the port budgets at their mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then setup, then give back the slack beyond the
# recovery margin for area and power, then hold, at the slow and fast corners
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Cover what repair placed beyond reach of the spare groups, each new flop
# beside a sink of a leaf with room
estimate_parasitics -placement
set leaves [spare_leaves]
set figures [spare_leaf_figures $leaves]
foreach {inst root} [spare_top_up] {
  puts "cts: [spare_attach $leaves figures $inst $root]"
}

# Legalize what repair added
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# Report timing at every corner
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Save the trees
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
