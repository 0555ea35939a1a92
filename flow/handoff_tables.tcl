# Comparison tables of the hand-off checks

source flow/handoff_reference.tcl
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$::env(HANDOFF_DIR)/check"}]
set corners $::env(CORNERS)
set failures 0
file delete $check_dir/tables.rst

proc fail {message} {
  global failures
  puts "tables: FAIL $message"
  incr failures
}

# Read the records of one check, each a list of the given length with
# numbers at the given places
proc read_records {path length numbers} {
  if {![file isfile $path]} {
    fail "$path is missing"
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set records {}
  foreach line $lines {
    set valid [expr {![catch {llength $line} count] && $count == $length}]
    foreach place $numbers {
      if {$valid && ![string is double -strict [lindex $line $place]]} {
        set valid 0
      }
    }
    if {!$valid} {
      fail "$path has a line that does not read: $line"
      continue
    }
    lappend records $line
  }
  if {![llength $records]} {
    fail "$path holds no figures"
  }
  return $records
}

# Name the layout that the figures belong to
if {[catch {
  set report [read_signoff_report $::env(HANDOFF_SIGNOFF_REPORT)]
  set recorded [match_signoff_input $report $::env(HANDOFF_DEF) def]
} message]} {
  puts "tables: FAIL $message"
  exit 1
}
set layout [lindex $recorded 1]
puts "tables: $::env(HANDOFF_DEF), recorded as [lindex $recorded 0] with SHA-256 $layout..."

# Slack of each mode's constraints against the sign-off run
set slack_rows {}
foreach mode $::env(HANDOFF_MODES) {
  foreach corner $corners {
    set figures [dict create]
    foreach record [read_records $check_dir/slack_${mode}_$corner.txt 5 {3 4}] {
      lassign $record - - check slack reference
      dict set figures $check [list $slack $reference]
    }
    if {![dict exists $figures setup] || ![dict exists $figures hold]} {
      fail "slack_${mode}_$corner.txt lacks setup or hold"
      continue
    }
    lappend slack_rows [list [string totitle $mode] $corner {*}[dict get $figures setup] {*}[dict get $figures hold]]
  }
}

# Port figures of each model against flat timing
set names {setup "Setup requirement" hold "Hold requirement" late "Clock to output, late" early "Clock to output, early"}
set port_figures [dict create]
foreach mode $::env(MODEL_MODES) {
  foreach corner $corners {
    foreach record [read_records $check_dir/ports_${mode}_$corner.txt 8 {4 5 6}] {
      lassign $record - - group quantity model flat difference port
      dict set port_figures $mode [list $group $quantity] $corner [list $model $flat $difference $port]
    }
  }
}

# See that every listed model difference is still needed
# An entry is needed when a figure that it matches lies beyond the tolerance.
set notes {}
foreach {pattern bound cause} $model_differences {
  set matched 0
  set needed 0
  dict for {mode rows} $port_figures {
    dict for {row by_corner} $rows {
      dict for {corner figure} $by_corner {
        lassign $row group quantity
        if {![string match $pattern "$mode $corner $group $quantity"]} {
          continue
        }
        incr matched
        lassign $figure model flat difference port
        if {abs($difference) > $tolerance} {
          incr needed
          lappend notes [format "%s %s %s %s differs by %+.1f ps at %s, within the listed %.1f ps" \
            $mode $corner $group $quantity [expr {1000.0 * $difference}] $port [expr {1000.0 * $bound}]]
        }
      }
    }
  }
  if {!$matched} {
    fail "the listed difference {$pattern} matches no figure"
  } elseif {!$needed} {
    fail "the listed difference {$pattern} is not needed on this layout, every figure that it matches is within [expr {1000.0 * $tolerance}] ps"
  }
}

# Write the tables as reStructuredText
set text {}
lappend text ".. list-table:: Worst slack in ns from the hand-off SDCs against the sign-off run, layout $layout" \
  "   :header-rows: 1" "" "   * - Mode" "     - Corner" "     - Setup" "     - Setup at sign-off" \
  "     - Hold" "     - Hold at sign-off"
foreach row $slack_rows {
  lassign $row mode corner setup signoff_setup hold signoff_hold
  lappend text "   * - $mode" "     - $corner"
  foreach value [list $setup $signoff_setup $hold $signoff_hold] {
    lappend text [format "     - %+.4f" $value]
  }
}
dict for {mode rows} $port_figures {
  lappend text "" ".. list-table:: [string totitle $mode] mode, model / flat timing in ns with the largest difference of one port, layout $layout" \
    "   :header-rows: 1" "" "   * - Ports" "     - Figure"
  foreach corner $corners {
    lappend text "     - $corner"
  }
  set groups {}
  foreach row [dict keys $rows] {
    if {[lindex $row 0] ni $groups} {
      lappend groups [lindex $row 0]
    }
  }
  foreach group $groups {
    dict for {quantity name} $names {
      if {![dict exists $rows [list $group $quantity]]} {
        continue
      }
      set by_corner [dict get $rows [list $group $quantity]]
      lappend text "   * - $group" "     - $name"
      foreach corner $corners {
        if {![dict exists $by_corner $corner]} {
          fail "$mode $group $quantity has no figure at $corner"
          continue
        }
        lassign [dict get $by_corner $corner] model flat difference
        lappend text [format "     - %.3f / %.3f, %+.1f ps" $model $flat [expr {1000.0 * $difference}]]
      }
    }
  }
}

foreach note $notes {
  puts "tables: $note"
}
if {$failures} {
  puts "tables: FAIL, $failures faults"
  exit 1
}
set file [open $check_dir/tables.rst w]
puts $file [join $text \n]
close $file
puts "tables: [llength $slack_rows] slack rows and [dict size $port_figures] model tables written to $check_dir/tables.rst"
