# Sign-off reference of the hand-off checks

package require json

# Largest difference in ns that a hand-off view may show against the sign-off
# run or against flat timing
set tolerance 0.005

# Differences of the models from flat timing that may pass the tolerance,
# each as a pattern of mode, corner, port group and figure, with its largest
# size in ns and its cause
# The check of the tables fails on an entry that no figure of the layout
# needs, so the list holds only what the layout being handed off shows.
set model_differences {
  {fast * smp_* hold} 0.018
  "flat timing takes clk_core's late latency for hold, up to 17.5 ps above its early one because the switch gates pass the slower edge, and the model's arcs carry one latency"
  {slow * smp_* setup} 0.018
  "flat timing takes clk_core's early latency for setup, up to 17.6 ps below its late one because the switch gates pass the slower edge, and the model's arcs carry one latency"
  {* ss_100C_1v60 m_axis_* late} 0.009
  "the model lies above the router's timing between its table points, and the driving cell gives the model's lumped clock pin a slower edge than the routed port wire"
  {* ss_100C_1v60 ring_out_* late} 0.009
  "the model gives ring_out_data[5], which a clkbuf_1 output buffer drives, a late arc 8.1 ps above the router's timing on run 37; the cause is not traced"
  {* ss_100C_1v60 ring_out_* early} 0.007
  "the model gives ring_out_data[5] an early arc 5.9 ps below the router's timing on run 37, as it widens the late one; the cause is not traced"
}

# Read the sign-off report
proc read_signoff_report {path} {
  if {![file isfile $path]} {
    error "there is no sign-off report at $path, run make signoff first"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} report]} {
    error "$path is not a sign-off report: $report"
  }
  foreach key {verdict figures inputs} {
    if {![dict exists $report $key]} {
      error "$path has no $key"
    }
  }
  return $report
}

# Match a file of the layout to the one that the report records
# The report keeps each input's SHA-256 under its path in the working copy.
# The hash decides, so a frozen copy of the same layout matches too.
proc match_signoff_input {report path extension} {
  set hash [lindex [exec sha256sum $path] 0]
  set recorded [dict filter [dict get $report inputs] key *.$extension]
  if {[dict size $recorded] == 0} {
    error "the sign-off report records no .$extension file"
  }
  dict for {name value} $recorded {
    if {$value eq $hash} {
      return "$name [string range $hash 0 11]"
    }
  }
  set names [lmap {name value} $recorded {format "%s (%s)" $name [string range $value 0 11]}]
  error "the sign-off report is for another layout: $path is [string range $hash 0 11], the report records [join $names {, }]"
}

# Worst setup and hold slack in ns of one mode and corner
# Setup covers recovery, clock gating and output paths too, and hold covers
# removal.
proc signoff_slack {report mode corner} {
  set pair {}
  foreach check {setup hold} {
    set figure ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $figure]} {
      error "the sign-off report has no $figure"
    }
    set value [dict get $report figures $figure]
    if {![string is double -strict $value]} {
      error "the sign-off report's $figure is not a number: $value"
    }
    lappend pair $value
  }
  return $pair
}
