# Port timing, flat or from a timing model

source flow/config.tcl
source flow/handoff_reference.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set model [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$out/${design}_${mode}_$corner.lib"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$out/check"}]
file mkdir $check_dir
set failures 0

proc fail {message} {
  global failures
  puts "ports: FAIL $message"
  incr failures
}

# Port groups with their clocks
set sample_clock [dict get {fast clk_kfast slow clk_kslow} $mode]
set groups [list \
  smp_* input {smp_data[*] smp_valid smp_sweep} $sample_clock \
  m_axis_tready input m_axis_tready clk_host \
  ring_in_* input {ring_in_data[*] ring_in_frame} clk_ring \
  m_axis_* output {m_axis_tdata[*] m_axis_tlast m_axis_tvalid} clk_host \
  ring_out_* output {ring_out_data[*] ring_out_frame} clk_ring]

# Keep the mode's clocks, case analysis and port environment
# Port budgets, derates and uncertainty are left out, so that what is timed is
# the block's own requirement. The model carries no derate, and its read-back
# has no inner pins for the generated clock or the budgets' reference pins.
set source [open $out/${design}_$mode.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set generated [regexp -all -inline {create_generated_clock -name (\S+)} $text]
set kept {}
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {"" set_input_delay set_output_delay set_timing_derate set_clock_uncertainty} || [string match #* $command]} {
    continue
  }
  if {$view eq "model"} {
    if {$command ni {create_clock set_propagated_clock set_case_analysis set_driving_cell set_load set_max_transition}
        || [string match {*get_pins*} $line]} {
      continue
    }
    set inner 0
    foreach {_ clock} $generated {
      if {[regexp "\\m$clock\\M" $line]} {
        set inner 1
      }
    }
    if {$inner} {
      continue
    }
  }
  lappend kept $line
}
set port_constraints $check_dir/ports_${mode}_${corner}_$view.sdc
set target [open $port_constraints w]
puts $target [join $kept \n]
close $target

# Read the flat block, or the model in a top of its own
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
if {$view eq "flat"} {
  foreach master $macro_masters {
    read_liberty $views/${master}__$corner.lib
  }
  read_verilog $out/$design.v
  link_design $design
  read_spef $out/${design}_$corner.spef
  puts "ports: flat $design.v with ${design}_$corner.spef, $mode mode"
} else {
  set file [open $model]
  set head [read $file 2000]
  close $file
  if {![regexp {library\s*\(\s*([^\s)]+)\s*\)} $head -> library]} {
    puts "ports: FAIL no library name in $model"
    exit 1
  }
  read_liberty $model
  set buses [dict create]
  set wires {}
  foreach port [get_lib_pins $library/$design/*] {
    if {[$port is_bus] || [$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set direction [expr {[sta::liberty_port_direction $port] eq "output" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set wires $base $direction
    } else {
      dict set wires $name $direction
    }
  }
  set top $check_dir/model_top_${mode}_$corner.v
  set file [open $top w]
  puts $file "module ${design}_top ([join [dict keys $wires] {, }]);"
  set connections {}
  dict for {name direction} $wires {
    if {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      puts $file "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design ${design}_top
  puts "ports: [file tail $model] in a top of its own, $mode mode"
}
sta::redirect_string_begin
set code [catch {read_sdc $port_constraints} result]
set messages [sta::redirect_string_end]
if {$code} {
  fail "reading [file tail $port_constraints]: $result"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading [file tail $port_constraints]: $line"
  }
}

# Count every port from its clock's edge at the clock port
foreach {group direction patterns clock} $groups {
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $patterns]
  }
}

# Slack, capture clock period and arrival of the worst path from or to one port
# The timer frees a search's paths at the next search, so each is read at once.
proc worst_path {side args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  list [ns [$path slack]] [ns [[$path target_clk] period]] [ns [$path data_arrival_time]]
}

proc ns {time} {
  expr {[sta::time_sta_ui $time]}
}

# Setup and hold requirement of each input, clock to output of each output
# A setup requirement is the capture clock's period less the slack, and a
# hold requirement is the hold slack negated, with the input changing at the
# clock port's edge.
set figures {}
foreach {group direction patterns clock} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set setup [worst_path max -from $port]
      set hold [worst_path min -from $port]
      if {$setup eq "" || $hold eq ""} {
        fail "$name has no setup or hold check"
        continue
      }
      lassign $setup slack period
      lappend figures [list $group setup $name [expr {$period - $slack}]]
      lappend figures [list $group hold $name [expr {-[lindex $hold 0]}]]
    } else {
      set late [worst_path max -to $port]
      set early [worst_path min -to $port]
      if {$late eq "" || $early eq ""} {
        fail "$name has no path from $clock"
        continue
      }
      lappend figures [list $group late $name [lindex $late 2]]
      lappend figures [list $group early $name [lindex $early 2]]
    }
  }
}
set results [open $check_dir/ports_${mode}_${corner}_$view.txt w]
foreach figure $figures {
  puts $results [format "%s %s %s %.4f" {*}$figure]
}
close $results

# Compare the model with flat timing port by port
# Each group's worst figure is given beside the largest difference of any
# of its ports, and a difference above the tolerance fails unless the
# reference file explains it.
if {$view eq "model"} {
  set flat [dict create]
  set file [open $check_dir/ports_${mode}_${corner}_flat.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line group quantity name value
    dict set flat [list $group $quantity $name] $value
  }
  close $file
  set summary [dict create]
  foreach figure $figures {
    lassign $figure group quantity name value
    set key [list $group $quantity $name]
    if {![dict exists $flat $key]} {
      fail "$group $quantity of $name is in the model's timing but not in flat timing"
      continue
    }
    set reference [dict get $flat $key]
    dict unset flat $key
    dict lappend summary [list $group $quantity] [list $value $reference [expr {$value - $reference}] $name]
  }
  dict for {key value} $flat {
    fail "[lrange $key 0 1] of [lindex $key 2] is in flat timing but not in the model's"
  }
  set table [open $check_dir/ports_${mode}_${corner}.txt w]
  foreach {quantity pick} {setup max hold max late max early min} {
    foreach {group direction patterns clock} $groups {
      if {![dict exists $summary [list $group $quantity]]} {
        continue
      }
      set rows [dict get $summary [list $group $quantity]]
      set model_worst [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 0}]]
      set flat_worst [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 1}]]
      set largest [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 2])}] {*}$row}]] 0]
      lassign $largest size value reference difference port
      set allowed $tolerance
      set reason ""
      foreach {pattern bound cause} $model_differences {
        if {[string match $pattern "$mode $corner $group $quantity"]} {
          set allowed $bound
          set reason " ($cause)"
        }
      }
      set text [format "%s %s %-13s %-5s model %.4f flat %.4f, largest port difference %+.1f ps at %s" \
        $mode $corner $group $quantity $model_worst $flat_worst [expr {1000.0 * $difference}] $port]
      puts $table [list $mode $corner $group $quantity $model_worst $flat_worst $difference $port]
      if {$size > $allowed} {
        fail $text
      } else {
        puts "ports: $text[expr {$size > $tolerance ? $reason : ""}]"
      }
    }
  }
  close $table
  if {[dict size $summary] != 2 * [llength $groups] / 4} {
    fail "[dict size $summary] port figures compared, [expr {2 * [llength $groups] / 4}] expected"
  }
}

if {$failures} {
  puts "ports: $mode $corner $view FAIL, $failures faults"
  exit 1
}
puts "ports: $mode $corner $view done"
