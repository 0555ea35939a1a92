# Sign-off report of the layout being handed off

source flow/handoff_reference.tcl
set path $::env(HANDOFF_SIGNOFF_REPORT)
set failures 0

proc fail {message} {
  global failures
  puts "report: FAIL $message"
  incr failures
}

if {[catch {read_signoff_report $path} report]} {
  puts "report: FAIL $report"
  exit 1
}
puts "report: $path, verdict [dict get $report verdict]"

# See that the report was made on this DEF and GDS
foreach {file extension} [list $::env(HANDOFF_DEF) def $::env(HANDOFF_GDS) gds] {
  if {[catch {match_signoff_input $report $file $extension} recorded]} {
    fail $recorded
  } else {
    puts "report: $file matches [lindex $recorded 0] of the report, SHA-256 [lindex $recorded 1]..."
  }
}

# See that every mode and corner has its figures
set setups {}
set holds {}
foreach mode $::env(HANDOFF_MODES) {
  foreach corner $::env(CORNERS) {
    if {[catch {signoff_slack $report $mode $corner} pair]} {
      fail $pair
      continue
    }
    lassign $pair setup hold
    lappend setups $setup
    lappend holds $hold
    puts [format "report: %s %s setup %+.4f hold %+.4f" $mode $corner $setup $hold]
  }
}

# See that the worst of them is the report's own worst slack
# A mode or corner that the hand-off leaves out would show here.
foreach {figure values} [list setup_slack_ns $setups hold_slack_ns $holds] {
  if {![dict exists $report figures $figure]} {
    fail "the sign-off report has no $figure"
  } elseif {[llength $values] && abs([tcl::mathfunc::min {*}$values] - [dict get $report figures $figure]) > 1e-6} {
    fail "the worst figure by mode and corner is not the report's $figure ([dict get $report figures $figure])"
  }
}

if {$failures} {
  puts "report: FAIL, $failures faults"
  exit 1
}
puts "report: figures of every mode and corner read"
