# Release 1.2 in metal: LOSS from spare cells

source flow/config.tcl
set_thread_count $::env(THREADS)
set patch_dir $::env(PATCH_DIR)

# Read the release 1.1 layout from its checked DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $::env(PATCH_BASE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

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

# Mean of the centres of some nets, each over the cells already on it
proc patch_anchor {nets} {
  set x 0.0
  set y 0.0
  foreach net $nets {
    set nx 0.0
    set ny 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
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
set used [dict create]
proc patch_group {anchor cells {clock ""}} {
  global spares used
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
      if {![dict exists $used $name]} {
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
  global spares used
  foreach name [lsort -dictionary [dict keys $spares spare_${group}_*]] {
    if {[dict get $spares $name cell] eq $cell && ![dict exists $used $name]} {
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

# Nets of release 1.1 that the change reads
# The address decode of the register file: word_address[15:8] == 0 and
# word_address[7:4] == 0 are gates of their own, word_address[3] has an
# inverter, and execute_word and execute_read are single gates.
set address0 [patch_net {u_regs.word_address[0]$_DFFE_PP_} Q sdfxtp_1]
set address1 [patch_net {u_regs.word_address[1]$_DFFE_PP_} Q sdfxtp_1]
set address2 [patch_net {u_regs.word_address[2]$_DFFE_PP_} Q sdfxtp_2]
set address3_low [patch_net rebuffer1273 Y inv_4]
set upper_zero [patch_net remap14636 Y nor3_1]
set middle_zero [patch_net u_regs._1742_ X and3_1]
set execute_word [patch_net u_regs._1739_ Y nor2_1]
set execute_read [patch_net u_regs._1054_ X and3_2]
# execute_read with an address of 0, which reads ID
set read_identifier [patch_net u_regs._1072_ X and3_1]
foreach bit {0 1} {
  set status_next($bit) [patch_net "u_regs.frame_status\[$bit\]\$_DFFE_PP0P_" D sdfrtp_1]
  set status($bit) [patch_net "u_regs.frame_status\[$bit\]\$_DFFE_PP0P_" Q sdfrtp_1]
}
foreach bit {0 1 2} {
  set response_next($bit) [patch_net "u_regs.response_data\[$bit\]\$_DFFE_PP_" D sdfxtp_1]
  set word_data($bit) [patch_net "u_regs.word_data\[$bit\]\$_DFFE_PP_" Q sdfxtp_1]
}
# The counters' strobes: SWEEPS_DROPPED, SWEEPS_ABORTED and HOST_DROPPED
set strobe(0) [patch_net {u_ingest.sweep_dropped$_DFF_PP0_} Q sdfrtp_1]
set strobe(1) [patch_net {u_ingest.sweep_aborted$_DFF_PP0_} Q sdfrtp_1]
set strobe(2) [patch_net {u_host.sweep_dropped$_DFF_PP0_} Q sdfrtp_1]

# Decode LOSS and gate the strobes with it, beside the decode
# is_loss = word_address == 0x0008; the status flops hold their value on a
# write to LOSS, where release 1.1 stored BAD_ADDRESS.
set group [patch_group [patch_anchor [list $address0 $address1 $address2 $address3_low $upper_zero $middle_zero $execute_word $status_next(0) $status_next(1)]] \
  {nor2_2 nor2_2 nand2_2 nand2_2 o21ai_1 a21oi_1 inv_2 mux2_1 a22o_1}]
set low [patch_tie $group LO]
set high [patch_tie $group HI]

# word_address[3:2] == 2'b10
set cell [patch_take $group nor2_2]
patch_hook $cell A $address2
patch_hook $cell B $address3_low
set address_32 [patch_drive $cell Y patch_address_32]

# word_address[1:0] == 2'b00
set cell [patch_take $group nor2_2]
patch_hook $cell A $address0
patch_hook $cell B $address1
set address_10 [patch_drive $cell Y patch_address_10]

# Low nibble other than 8
set cell [patch_take $group nand2_2]
patch_hook $cell A $address_32
patch_hook $cell B $address_10
set low_other [patch_drive $cell Y patch_low_other]

# Upper bits other than 0
set cell [patch_take $group nand2_2]
patch_hook $cell A $upper_zero
patch_hook $cell B $middle_zero
set high_other [patch_drive $cell Y patch_high_other]

# is_loss, an o21ai with B1 high serving as a NOR
set cell [patch_take $group o21ai_1]
patch_hook $cell A1 $low_other
patch_hook $cell A2 $high_other
patch_hook $cell B1 $high
set is_loss [patch_drive $cell Y patch_is_loss]

# ~(execute_word & is_loss), an a21oi with B1 low serving as a NAND
set cell [patch_take $group a21oi_1]
patch_hook $cell A1 $is_loss
patch_hook $cell A2 $execute_word
set write_loss_low [patch_drive $cell Y patch_write_loss_n]

# execute_word & is_loss
set cell [patch_take $group inv_2]
patch_hook $cell A $write_loss_low
set write_loss [patch_drive $cell Y patch_write_loss]

# Status bit 0 holds on a LOSS write
set cell [patch_take $group mux2_1]
patch_hook $cell A0 $status_next(0)
patch_hook $cell A1 $status(0)
patch_hook $cell S $write_loss
patch_hook [patch_inst {u_regs.frame_status[0]$_DFFE_PP0P_}] D [patch_drive $cell X patch_status_next_0]

# Status bit 1 holds on a LOSS write, as an a22o select
set cell [patch_take $group a22o_1]
patch_hook $cell A1 $status_next(1)
patch_hook $cell A2 $write_loss_low
patch_hook $cell B1 $status(1)
patch_hook $cell B2 $write_loss
patch_hook [patch_inst {u_regs.frame_status[1]$_DFFE_PP0P_}] D [patch_drive $cell X patch_status_next_1]

# Flags, each beside the nets that it joins
# loss <= (loss & ~(write_loss & word_data)) | strobe, reset by the core reset
foreach bit {0 1 2} {
  set group [patch_group [patch_anchor [list $strobe($bit) $word_data($bit) $response_next($bit)]] {nand2_2 a22o_1} clk_core]
  set high [patch_tie $group HI]
  set flop [patch_take $group sdfrtp_1]
  set flag($bit) [[$flop findITerm Q] getNet]

  # ~(write_loss & word_data[bit]), the clear
  set cell [patch_take $group nand2_2]
  patch_hook $cell A $write_loss
  patch_hook $cell B $word_data($bit)
  set keep [patch_drive $cell Y patch_keep_$bit]

  # Next state; a strobe in the clearing cycle wins
  set cell [patch_take $group a22o_1]
  patch_hook $cell A1 $flag($bit)
  patch_hook $cell A2 $keep
  patch_hook $cell B1 $strobe($bit)
  patch_hook $cell B2 $high
  patch_hook $flop D [patch_drive $cell X patch_flag_next_$bit]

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
}

# Read LOSS and the new ID bit, beside the response register
set group [patch_group [patch_anchor [list $response_next(0) $response_next(1) $response_next(2) $read_identifier $execute_read]] \
  {nand2_2 nand2_2 inv_2 inv_2 nor2_2 o21ai_1 a22o_1 a21oi_1}]
set high [patch_tie $group HI]

# execute_read & is_loss
set cell [patch_take $group nand2_2]
patch_hook $cell A $is_loss
patch_hook $cell B $execute_read
set read_loss_low [patch_drive $cell Y patch_read_loss_n]
set cell [patch_take $group inv_2]
patch_hook $cell A $read_loss_low
set read_loss [patch_drive $cell Y patch_read_loss]

# Bit 0: ID reads 1 there, and LOSS reads flag 0
set cell [patch_take $group nor2_2]
patch_hook $cell A $response_next(0)
patch_hook $cell B $read_identifier
set other_low [patch_drive $cell Y patch_response_other_n_0]
set cell [patch_take $group nand2_2]
patch_hook $cell A $read_loss
patch_hook $cell B $flag(0)
set loss_low [patch_drive $cell Y patch_response_loss_n_0]
# An o21ai with A2 low serves as a NAND
set cell [patch_take $group o21ai_1]
patch_hook $cell A1 $loss_low
patch_hook $cell B1 $other_low
patch_hook [patch_inst {u_regs.response_data[0]$_DFFE_PP_}] D [patch_drive $cell Y patch_response_next_0]

# Bit 1
set cell [patch_take $group a22o_1]
patch_hook $cell A1 $read_loss
patch_hook $cell A2 $flag(1)
patch_hook $cell B1 $response_next(1)
patch_hook $cell B2 $high
patch_hook [patch_inst {u_regs.response_data[1]$_DFFE_PP_}] D [patch_drive $cell X patch_response_next_1]

# Bit 2
set cell [patch_take $group a21oi_1]
patch_hook $cell A1 $read_loss
patch_hook $cell A2 $flag(2)
patch_hook $cell B1 $response_next(2)
set response_low [patch_drive $cell Y patch_response_next_n_2]
set cell [patch_take $group inv_2]
patch_hook $cell A $response_low
patch_hook [patch_inst {u_regs.response_data[2]$_DFFE_PP_}] D [patch_drive $cell Y patch_response_next_2]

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
set out [open $patch_dir/used_spares.txt w]
dict for {name group} $used {
  puts $out $name
}
close $out
puts "patch: [dict size $used] spares taken, [dict size $changed] nets changed"
write_def $patch_dir/1_edit.def
