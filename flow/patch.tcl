# Release 1.2 in metal: LOSS from spare cells

source flow/config.tcl
set_thread_count $::env(THREADS)
set patch_dir $::env(PATCH_DIR)

# Spares that the change must not take: with every other wire of release 1.1
# held, the router found no access to these pins (DRT-0073)
set patch_avoid {spare_41_nand2_2_1}

# Read the release 1.1 layout from its checked DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $::env(PATCH_BASE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the core reset tree of the base by level, loads last
source flow/reset_procs.tcl
read_liberty $cells/lib/sky130_fd_sc_hd__[dict get $corners slow].lib
foreach master $macro_masters {
  read_liberty $views/${master}__[dict get $corners slow].lib
}
set reset_levels [core_reset_levels [core_reset_driver [core_reset_gate $reset_synchronizer]]]
puts "patch: core reset tree of the base by level, loads last: $reset_levels"

# Read the spare list
set spares [dict create]
set fields {}
set list_file [open $patch_dir/${design}_spares.csv]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {$fields eq {}} {
    set fields [split $line ,]
    continue
  }
  foreach field $fields value [split $line ,] {
    dict set spares [lindex [split $line ,] 0] $field $value
  }
}
close $list_file
if {[dict size $spares] == 0} {
  error "patch: the spare list is empty"
}
puts "patch: [dict size $spares] spares in the list"

# Object queries
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc patch_iterm {name pin} {
  set iterm [[patch_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $name/$pin"
  }
  return $iterm
}

# Find the net on a pin of a cell, and hold the cell to the kind expected
proc patch_net {name pin master} {
  set inst [patch_inst $name]
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
    error "patch: $name is [[$inst getMaster] getName], not $master"
  }
  set net [[patch_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: $name/$pin is open"
  }
  return $net
}

proc patch_xy {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Mean of the centres of some nets, each over the cells on it
proc patch_anchor {nets} {
  set x 0.0
  set y 0.0
  foreach net $nets {
    set nx 0.0
    set ny 0.0
    set count 0
    foreach iterm [$net getITerms] {
      lassign [patch_xy $iterm] ix iy
      set nx [expr {$nx + $ix}]
      set ny [expr {$ny + $iy}]
      incr count
    }
    set x [expr {$x + $nx / $count}]
    set y [expr {$y + $ny / $count}]
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# Choose the nearest group with the cells free, its flop on the clock given
# Spares whose pins the router can't reach with every other wire held count
# as taken.
set used [dict create]
set avoided [dict create]
foreach name $patch_avoid {
  dict set avoided $name 1
}
proc patch_group {anchor cells {clock ""}} {
  global spares used avoided
  lassign $anchor ax ay
  set best ""
  set best_distance 1e9
  set groups [dict create]
  dict for {name fields} $spares {
    dict lappend groups [dict get $fields group] $name
  }
  dict for {group names} $groups {
    set free [dict create]
    set x 0.0
    set y 0.0
    set count 0
    set flop_clock ""
    foreach name $names {
      set cell [dict get $spares $name cell]
      if {$cell eq "sdfrtp_1"} {
        set flop_clock [dict get $spares $name clock]
      }
      if {$cell eq "sdfrtp_1" || $cell eq "conb_1"} {
        if {$cell eq "sdfrtp_1" && [dict exists $used $name]} {
          set flop_clock taken
        }
        continue
      }
      set x [expr {$x + [dict get $spares $name x_um]}]
      set y [expr {$y + [dict get $spares $name y_um]}]
      incr count
      if {![dict exists $used $name] && ![dict exists $avoided $name]} {
        dict lappend free $cell $name
      }
    }
    if {$clock ne "" && $flop_clock ne $clock} {
      continue
    }
    set room 1
    foreach cell [lsort -unique $cells] {
      set need [llength [lsearch -all $cells $cell]]
      if {![dict exists $free $cell] || [llength [dict get $free $cell]] < $need} {
        set room 0
      }
    }
    if {!$room} {
      continue
    }
    set distance [expr {abs($x / $count - $ax) + abs($y / $count - $ay)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no group has $cells free"
  }
  puts [format "patch: group %s, %.1f um from the cells that it joins" $best $best_distance]
  return $best
}

# Take a free spare of a kind from a group
proc patch_take {group cell} {
  global spares used avoided
  foreach name [lsort -dictionary [dict keys $spares spare_${group}_*]] {
    if {[dict get $spares $name cell] eq $cell && ![dict exists $used $name] && ![dict exists $avoided $name]} {
      dict set used $name $group
      puts "patch: takes $name"
      return [patch_inst $name]
    }
  }
  error "patch: group $group has no free $cell"
}

# Move a pin to a net, noting both nets as changed
set changed [dict create]
proc patch_hook {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

# Give a spare's output a new net
proc patch_drive {inst pin name} {
  global changed
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm $pin] connect $net
  dict set changed $name 1
  return $net
}

# Tie nets of a group
proc patch_tie {group level} {
  return [[patch_iterm spare_${group}_tie $level] getNet]
}

# Find the copies of a net behind the buffers and inverter pairs already on it
proc patch_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?buf_\d+$} $master]} {
        lappend copies [[$inst findITerm X] getNet]
      } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
        foreach next [[[$inst findITerm Y] getNet] getITerms] {
          if {[$next isInputSignal] && [regexp {__(clk)?inv_\d+$} [[[$next getInst] getMaster] getName]]} {
            lappend copies [[[$next getInst] findITerm Y] getNet]
          }
        }
      }
    }
  }
  return $copies
}

# Place of a net's driver
proc patch_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [patch_xy $iterm]
    }
  }
  error "patch: net [$net getName] has no driver"
}

# The copy of a net whose driver lies nearest a point, the net itself aside
proc patch_nearest_copy {net xy} {
  lassign $xy px py
  set best ""
  set best_distance 1e9
  foreach copy [lrange [patch_copies $net] 1 end] {
    lassign [patch_source $copy] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: net [$net getName] has no copy"
  }
  return $best
}

# Centre of a group's gates
proc patch_centre {group} {
  global spares
  set x 0.0
  set y 0.0
  set count 0
  dict for {name fields} $spares {
    if {[dict get $fields group] == $group && [dict get $fields cell] ni {sdfrtp_1 conb_1}} {
      set x [expr {$x + [dict get $fields x_um]}]
      set y [expr {$y + [dict get $fields y_um]}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Nets of release 1.1 that the change reads
# The register file decodes word_address[7:4] == 0 in one gate and holds
# buffered copies of ~word_address[2], ~word_address[3], word_address[15:10]
# != 0 and execute_word; execute_read is a single gate. Weak drivers among
# them feed spares beside them only, and any net that runs far starts at a
# buffer, an inverter or a two-drive gate, to keep every edge within 0.75 ns.
set address8 [patch_net {u_regs.word_address[8]$_DFFE_PP_} Q sdfxtp_1]
set address9 [patch_net {u_regs.word_address[9]$_DFFE_PP_} Q sdfxtp_1]
set address2_low [patch_net u_regs._1044_ Y inv_2]
set address3_low [patch_net rebuffer1273 Y inv_4]
set upper_other [patch_net rebuffer3933 X buf_2]
set middle_zero [patch_net u_regs._1742_ X and3_1]
set execute_word [patch_net rebuffer5766 X buf_2]
set execute_read [patch_net u_regs._1054_ X and3_2]
# execute_read with an address of 0, which reads ID, through an inverter pair
set read_identifier [patch_net rebuffer8698 Y inv_2]
foreach bit {0 1} {
  set status_next($bit) [patch_net "u_regs.frame_status\[$bit\]\$_DFFE_PP0P_" D sdfrtp_1]
  set status($bit) [patch_net "u_regs.frame_status\[$bit\]\$_DFFE_PP0P_" Q sdfrtp_1]
}
foreach bit {0 1 2} {
  set word_data($bit) [patch_net "u_regs.word_data\[$bit\]\$_DFFE_PP_" Q sdfxtp_1]
}
# The counters' strobes: SWEEPS_DROPPED, SWEEPS_ABORTED and HOST_DROPPED
# Each is taken from a copy already on it, so that the strobe flop drives no
# more wire. The first strobe starts the fast mode's worst path of release
# 1.0, into sweeps_dropped[30].
set strobe_flop(0) [patch_net {u_ingest.sweep_dropped$_DFF_PP0_} Q sdfrtp_1]
set strobe_flop(1) [patch_net {u_ingest.sweep_aborted$_DFF_PP0_} Q sdfrtp_1]
set strobe_flop(2) [patch_net {u_host.sweep_dropped$_DFF_PP0_} Q sdfrtp_1]

# The response's next state: bits 0 and 1 end in an o21ai whose B1 input
# gates the whole load, and bit 2 in an a221o
set response_gate(0) [patch_inst u_regs._1143_]
set response_gate(1) [patch_inst u_regs._1159_]
foreach bit {0 1} {
  set response_load($bit) [patch_net [$response_gate($bit) getName] B1 o21ai_1]
  if {[[patch_net [$response_gate($bit) getName] Y o21ai_1] getName] ne [[[patch_iterm "u_regs.response_data\[$bit\]\$_DFFE_PP_" D] getNet] getName]} {
    error "patch: [$response_gate($bit) getName] does not drive response_data\[$bit\]"
  }
}
set response_next(2) [patch_net {u_regs.response_data[2]$_DFFE_PP_} D sdfxtp_1]
patch_net u_regs._1178_ X a221o_1

# Beside the decode: word_address[9:4] == 0, word_address[2:0] == 0,
# execute_read gated, and the status flops, which hold their value on a write
# to LOSS where release 1.1 stored BAD_ADDRESS
set address0 [patch_net {u_regs.word_address[0]$_DFFE_PP_} Q sdfxtp_1]
set address1 [patch_net {u_regs.word_address[1]$_DFFE_PP_} Q sdfxtp_1]
set near [patch_group [patch_anchor [list $address0 $address1 $address8 $address9 $middle_zero $execute_read $status_next(0) $status_next(1)]] \
  {o21ai_1 nand2_2 nand2_2 inv_2 inv_2 mux2_1 a22o_1 nor2_2 a21oi_1 buf_4}]
set high [patch_tie $near HI]

# ~(word_address[9] | word_address[8]), an o21ai with B1 high serving as a NOR
set cell [patch_take $near o21ai_1]
patch_hook $cell A1 $address8
patch_hook $cell A2 $address9
patch_hook $cell B1 $high
set address98_zero [patch_drive $cell Y patch_address98_zero]

# word_address[9:4] == 0, both ways
set cell [patch_take $near nand2_2]
patch_hook $cell A $address98_zero
patch_hook $cell B $middle_zero
set middle_other [patch_drive $cell Y patch_middle_other]
set cell [patch_take $near inv_2]
patch_hook $cell A $middle_other
set middle_zero_all [patch_drive $cell Y patch_middle_zero]

# ~(execute_read & word_address[9:4] == 0)
set cell [patch_take $near nand2_2]
patch_hook $cell A $execute_read
patch_hook $cell B $middle_zero_all
set read_middle_low [patch_drive $cell Y patch_read_middle_n]

# ~(word_address[2:0] == 0), an a21oi with B1 low serving as a NAND, buffered
set cell [patch_take $near nor2_2]
patch_hook $cell A $address0
patch_hook $cell B $address1
set address10_zero [patch_drive $cell Y patch_address10_zero]
set cell [patch_take $near a21oi_1]
patch_hook $cell A1 $address10_zero
patch_hook $cell A2 $address2_low
set low_zero_low [patch_drive $cell Y patch_low_zero_n]
set cell [patch_take $near buf_4]
patch_hook $cell A $low_zero_low
set low_zero_far [patch_drive $cell X patch_low_zero_far]

# The decode of LOSS and its strobes, next to it
set decode [patch_group [patch_anchor [list $address3_low $upper_other $execute_word]] \
  {nand2_2 nand2_2 nor2_2 nor2_2 a21oi_1 o21ai_1 a22o_1 inv_2 inv_2 buf_4 mux2_1}]

set high_decode [patch_tie $decode HI]

# word_address[3:0] == 4'b1000
set cell [patch_take $decode nor2_2]
patch_hook $cell A $low_zero_far
patch_hook $cell B $address3_low
set low_eight [patch_drive $cell Y patch_low_eight]

# is_loss = word_address == 0x0008
set cell [patch_take $decode nand2_2]
patch_hook $cell A $low_eight
patch_hook $cell B $middle_zero_all
set low_other [patch_drive $cell Y patch_low_other]
set cell [patch_take $decode nor2_2]
patch_hook $cell A $low_other
patch_hook $cell B $upper_other
set is_loss [patch_drive $cell Y patch_is_loss]

# write_loss = execute_word & is_loss, an a21oi with B1 low serving as a NAND
set cell [patch_take $decode a21oi_1]
patch_hook $cell A1 $is_loss
patch_hook $cell A2 $execute_word
set write_loss_low [patch_drive $cell Y patch_write_loss_n]
set cell [patch_take $decode inv_2]
patch_hook $cell A $write_loss_low
set write_loss [patch_drive $cell Y patch_write_loss]

# read_loss = execute_read & is_loss, a mux with A1 low serving as an AND
set cell [patch_take $decode mux2_1]
patch_hook $cell A0 $is_loss
patch_hook $cell S $read_middle_low
set read_loss [patch_drive $cell X patch_read_loss]
set cell [patch_take $decode inv_2]
patch_hook $cell A $read_loss
set read_loss_low [patch_drive $cell Y patch_read_loss_n]

# Status bit 0 holds on a LOSS write
set cell [patch_take $near mux2_1]
patch_hook $cell A0 $status_next(0)
patch_hook $cell A1 $status(0)
patch_hook $cell S $write_loss
patch_hook [patch_inst {u_regs.frame_status[0]$_DFFE_PP0P_}] D [patch_drive $cell X patch_status_next_0]

# Status bit 1 holds on a LOSS write, as an a22o select
set cell [patch_take $near inv_2]
patch_hook $cell A $write_loss
set write_loss_near_low [patch_drive $cell Y patch_write_loss_near_n]
set cell [patch_take $near a22o_1]
patch_hook $cell A1 $status_next(1)
patch_hook $cell A2 $write_loss_near_low
patch_hook $cell B1 $status(1)
patch_hook $cell B2 $write_loss
patch_hook [patch_inst {u_regs.frame_status[1]$_DFFE_PP0P_}] D [patch_drive $cell X patch_status_next_1]

# The clears, keep = ~(write_loss & word_data), in the decode group from the
# copies of word_data nearest it. Bit 0's copy there is inverted, so an a22o
# ORs ~write_loss with it; bit 1's NAND is an o21ai with A2 low, buffered.
set centre [patch_centre $decode]
set data_low(0) ""
foreach copy [patch_copies [patch_net {u_regs.word_data[0]$_DFFE_PP_} Q sdfxtp_1]] {
  foreach iterm [$copy getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__inv_\d+$} [[$inst getMaster] getName]]} {
      set inverted [[$inst findITerm Y] getNet]
      lassign [patch_source $inverted] x y
      if {$data_low(0) eq "" || abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) < $data_low_distance} {
        set data_low(0) $inverted
        set data_low_distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      }
    }
  }
}
if {$data_low(0) eq ""} {
  error "patch: no inverted copy of word_data\[0\]"
}
set word_data_near(1) [patch_nearest_copy $word_data(1) $centre]
set word_data_near(2) [patch_nearest_copy $word_data(2) $centre]
puts "patch: ~word_data\[0\] from net [$data_low(0) getName], word_data\[1\] from [$word_data_near(1) getName], word_data\[2\] from [$word_data_near(2) getName]"

set cell [patch_take $decode a22o_1]
patch_hook $cell A1 $write_loss_low
patch_hook $cell A2 $high_decode
patch_hook $cell B1 $data_low(0)
patch_hook $cell B2 $high_decode
set keep(0) [patch_drive $cell X patch_keep_0]

set cell [patch_take $decode nand2_2]
patch_hook $cell A $write_loss
patch_hook $cell B $word_data_near(2)
set keep(2) [patch_drive $cell Y patch_keep_2]

set cell [patch_take $decode o21ai_1]
patch_hook $cell A1 $write_loss
patch_hook $cell B1 $word_data_near(1)
set keep_near [patch_drive $cell Y patch_keep_near_1]
set cell [patch_take $decode buf_4]
patch_hook $cell A $keep_near
set keep(1) [patch_drive $cell X patch_keep_1]

# The first strobe's copy is a buf_2 that already runs far, so it gets a
# buffer from the group nearest its driver
set strobe(0) [lindex [patch_copies $strobe_flop(0)] end]
set repeat [patch_group [patch_source $strobe(0)] {buf_4}]
set cell [patch_take $repeat buf_4]
patch_hook $cell A $strobe(0)
set strobe(0) [patch_drive $cell X patch_strobe_0]
set strobe(1) [lindex [patch_copies $strobe_flop(1)] end]
set strobe(2) [lindex [patch_copies $strobe_flop(2)] end]

# Flags. Those whose clear comes from a gate stand beside it, and the one
# whose clear is buffered stands beside its strobe.
# loss <= (loss & keep) | strobe, reset by the core reset
set flag_anchor(0) [list $keep(0)]
set flag_anchor(1) [list $keep(1) $strobe(1)]
set flag_anchor(2) [list $keep(2)]
set reset_loads 0
foreach bit {1 0 2} {
  set group [patch_group [patch_anchor $flag_anchor($bit)] {a22o_1 buf_4} clk_core]
  puts "patch: strobe $bit from net [$strobe($bit) getName]"
  set high [patch_tie $group HI]
  set flop [patch_take $group sdfrtp_1]
  set flag($bit) [[$flop findITerm Q] getNet]

  # Next state; a strobe in the clearing cycle wins
  set cell [patch_take $group a22o_1]
  patch_hook $cell A1 $flag($bit)
  patch_hook $cell A2 $keep($bit)
  patch_hook $cell B1 $strobe($bit)
  patch_hook $cell B2 $high
  patch_hook $flop D [patch_drive $cell X patch_flag_next_$bit]

  # Buffer the flag to the response
  set cell [patch_take $group buf_4]
  patch_hook $cell A $flag($bit)
  set flag_far($bit) [patch_drive $cell X patch_flag_$bit]

  # Take the core reset from the nearest register of u_regs
  lassign [patch_xy [$flop findITerm CLK]] fx fy
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]]} {
      continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    lassign [patch_xy $reset] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $nearest_distance} {
      set nearest $reset
      set nearest_distance $distance
    }
  }
  puts [format "patch: flag %d resets from %s, %.1f um away" $bit [[$nearest getNet] getName] $nearest_distance]
  patch_hook $flop RESET_B [$nearest getNet]
  incr reset_loads
}

# Read LOSS and the new ID bit, beside the response register
# Release 1.1 loads 0 into the response for a read of 0x0008 and bit 0 of
# ID. Bits 0 and 1 are forced high by holding low the B1 input of their last
# gate, which keeps that weak gate's short wire to the flop; bit 2 is ORed in.
set group [patch_group [patch_anchor [list $response_load(0) $response_load(1) $response_next(2) $read_identifier]] \
  {inv_2 nand2_2 nand2_2 nor2_2 a21oi_1 mux2_1 a22o_1}]
set high [patch_tie $group HI]
set cell [patch_take $group inv_2]
patch_hook $cell A $read_loss_low
set read_loss_near [patch_drive $cell Y patch_read_loss_near]

# Bit 0: B1 & ~read_identifier & ~(read_loss & flag 0)
set cell [patch_take $group nand2_2]
patch_hook $cell A $read_loss_near
patch_hook $cell B $flag_far(0)
set loss_low [patch_drive $cell Y patch_response_loss_n_0]
set cell [patch_take $group nand2_2]
patch_hook $cell A $response_load(0)
patch_hook $cell B $loss_low
set load_low [patch_drive $cell Y patch_response_load_n_0]
set cell [patch_take $group nor2_2]
patch_hook $cell A $load_low
patch_hook $cell B $read_identifier
patch_hook $response_gate(0) B1 [patch_drive $cell Y patch_response_load_0]

# Bit 1: B1 & ~(read_loss & flag 1); the a21oi with B1 low serves as a NAND
# and the mux with A0 low as an AND
set cell [patch_take $group a21oi_1]
patch_hook $cell A1 $read_loss_near
patch_hook $cell A2 $flag_far(1)
set loss_low [patch_drive $cell Y patch_response_loss_n_1]
set cell [patch_take $group mux2_1]
patch_hook $cell A1 $response_load(1)
patch_hook $cell S $loss_low
patch_hook $response_gate(1) B1 [patch_drive $cell X patch_response_load_1]

# Bit 2, ORed
set cell [patch_take $group a22o_1]
patch_hook $cell A1 $read_loss_near
patch_hook $cell A2 $flag_far(2)
patch_hook $cell B1 $response_next(2)
patch_hook $cell B2 $high
patch_hook [patch_inst {u_regs.response_data[2]$_DFFE_PP_}] D [patch_drive $cell X patch_response_next_2]

# Drop the wires of every changed net, and write the edited design
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $patch_dir/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
# Note the tree that the patched layout must have: the base's, with the flags
# as new loads
set out [open $patch_dir/reset_tree.txt w]
puts $out [lreplace $reset_levels end end [expr {[lindex $reset_levels end] + $reset_loads}]]
close $out
set out [open $patch_dir/used_spares.txt w]
dict for {name group} $used {
  puts $out $name
}
close $out
puts "patch: [dict size $used] spares taken, [dict size $changed] nets changed"
write_def $patch_dir/1_edit.def
