# Hand-off constraints spoiled two ways

# "ideal" drops every port budget's reference pin, as a write made before
# the clock trees were built would, and "sourced" reads the sign-off
# command's own SDC procedures.
lassign $argv source_path target_path kind
set source [open $source_path]
set text [read $source]
close $source
switch $kind {
  ideal {
    set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
  }
  sourced {
    set text "source /opt/signoff/sdc.tcl\n$text"
    set count 1
  }
  default {
    puts "bad: no spoiling called $kind"
    exit 1
  }
}
if {$count == 0} {
  puts "bad: nothing to spoil in $source_path"
  exit 1
}
set target [open $target_path w]
puts -nonewline $target $text
close $target
puts "bad: $kind copy of $source_path in $target_path, $count changes"
