# Check results spoiled two ways

# "missing" copies every result but the shift mode's slack at ff, and
# "needless" sets the model equal to flat timing wherever the first listed
# model difference applies, so that its bound is no longer needed.
source flow/handoff_reference.tcl
lassign $argv source_dir target_dir kind
file mkdir $target_dir
foreach path [glob -nocomplain -directory $target_dir slack_*.txt ports_*.txt] {
  file delete $path
}
set paths [glob -nocomplain -directory $source_dir slack_*_*.txt ports_*_*_*.txt]
set paths [lsearch -all -inline -not -regexp $paths {_(flat|model)\.txt$}]
if {![llength $paths]} {
  puts "bad: no results in $source_dir"
  exit 1
}
set count 0
foreach path $paths {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  switch $kind {
    missing {
      if {[file tail $path] eq "slack_shift_ff_n40C_1v95.txt"} {
        incr count
        continue
      }
    }
    needless {
      if {![llength $model_differences]} {
        puts "bad: no listed model difference to spoil"
        exit 1
      }
      set pattern [lindex $model_differences 0]
      set lines [lmap line $lines {
        lassign $line mode corner group quantity model flat difference port
        if {[string match ports_* [file tail $path]] && [string match $pattern "$mode $corner $group $quantity"]} {
          incr count
          list $mode $corner $group $quantity $flat $flat 0.0 $port
        } else {
          set line
        }
      }]
    }
    default {
      puts "bad: no spoiling called $kind"
      exit 1
    }
  }
  set file [open $target_dir/[file tail $path] w]
  puts $file [join $lines \n]
  close $file
}
if {$count == 0} {
  puts "bad: nothing to spoil in $source_dir"
  exit 1
}
puts "bad: $kind copy of the results of $source_dir in $target_dir, $count changes"
