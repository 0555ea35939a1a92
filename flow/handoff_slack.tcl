# Hand-off constraints against the sign-off run

source flow/config.tcl
source flow/handoff_reference.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set constraints [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$out/${design}_$mode.sdc"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$out/check"}]
file mkdir $check_dir
set failures 0

proc fail {message} {
  global failures
  puts "slack: FAIL $message"
  incr failures
}

# See that the layout is the one that was signed off
set stamp [open $out/inputs.sha]
set layout ""
foreach line [split [read $stamp] \n] {
  if {[lindex $line 1] eq $::env(HANDOFF_DEF)} {
    set layout [lindex $line 0]
  }
}
close $stamp
if {$layout ne $signoff_def_sha256} {
  puts "slack: FAIL $::env(HANDOFF_DEF) is not the DEF of run $signoff_run"
  exit 1
}

# See that the figures are those of the run record
set record [open runs/signoff.csv]
set recorded [dict create]
foreach line [lrange [split [string trim [read $record]] \n] 1 end] {
  lassign [split $line ,] name figure value
  dict set recorded $figure $value
}
close $record
set setups {}
set holds {}
foreach by_corner [dict values $signoff_slack] {
  foreach pair [dict values $by_corner] {
    lappend setups [lindex $pair 0]
    lappend holds [lindex $pair 1]
  }
}
foreach {figure values} [list setup_slack_ns $setups hold_slack_ns $holds] {
  if {![dict exists $recorded $figure]
      || abs([tcl::mathfunc::min {*}$values] - [dict get $recorded $figure]) > 1e-5} {
    fail "the worst of the figures of run $signoff_run is not $figure of runs/signoff.csv"
  }
}

# See that the constraints stand alone
set file [open $constraints]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  if {[string match #* [string trim $line]]} {
    continue
  }
  if {[regexp {(^|[\s\[;])(source|include|at_mean_arrival|mean_clock_arrival|leaf_pin|register_clock)\M} $line -> _ word]} {
    fail "[file tail $constraints] line $number calls $word"
  }
}

# Read the hand-off netlist and parasitics with the corner's Liberty
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $macro_masters {
  read_liberty $views/${master}__$corner.lib
}
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef

# Read the constraints and take any warning as a fault
sta::redirect_string_begin
set code [catch {read_sdc $constraints} result]
set messages [sta::redirect_string_end]
if {$code} {
  fail "reading [file tail $constraints]: $result"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading [file tail $constraints]: $line"
  }
}

# Compare the worst slack with the sign-off run
if {![dict exists $signoff_slack $mode $corner]} {
  puts "slack: FAIL run $signoff_run has no sign-off figures for $mode at $corner"
  exit 1
}
lassign [dict get $signoff_slack $mode $corner] signoff_setup signoff_hold
set results [open $check_dir/slack_${mode}_$corner.txt w]
foreach {check side reference} [list setup max $signoff_setup hold min $signoff_hold] {
  set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  set difference [expr {$slack - $reference}]
  set line [format "%s %s %s %+.4f sign-off %+.4f difference %+.1f ps" \
    $mode $corner $check $slack $reference [expr {1000.0 * $difference}]]
  puts $results $line
  if {abs($difference) > $tolerance} {
    fail $line
  } else {
    puts "slack: $line"
  }
}
close $results

if {$failures} {
  puts "slack: $mode $corner FAIL, $failures faults"
  exit 1
}
puts "slack: $mode $corner matches run $signoff_run"
