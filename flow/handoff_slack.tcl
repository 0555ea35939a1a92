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

# Take the reference from the sign-off report of this layout
if {[catch {
  set report [read_signoff_report $::env(HANDOFF_SIGNOFF_REPORT)]
  set recorded [match_signoff_input $report $::env(HANDOFF_DEF) def]
  lassign [signoff_slack $report $mode $corner] signoff_setup signoff_hold
} message]} {
  puts "slack: FAIL $message"
  exit 1
}
puts "slack: reference from $::env(HANDOFF_SIGNOFF_REPORT) on [lindex $recorded 0]"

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
set results [open $check_dir/slack_${mode}_$corner.txt w]
foreach {check side reference} [list setup max $signoff_setup hold min $signoff_hold] {
  set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  set difference [expr {$slack - $reference}]
  puts $results [list $mode $corner $check $slack $reference]
  set line [format "%s %s %s %+.4f sign-off %+.4f difference %+.1f ps" \
    $mode $corner $check $slack $reference [expr {1000.0 * $difference}]]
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
puts "slack: $mode $corner matches the sign-off report"
