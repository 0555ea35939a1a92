# Abstract with the supply pins covered

# Copy the abstract with a met5 obstruction over the die's lower left corner,
# as the writer leaves it before the flow takes that layer out.
lassign $argv source_path target_path
set source [open $source_path]
set text [read $source]
close $source
set count [regsub -line {^(\s*)OBS\s*$} $text "\\1OBS\n\\1  LAYER met5 ;\n\\1    RECT 0 0 100 100 ;" text]
if {$count != 1} {
  puts "bad: found $count OBS groups in $source_path"
  exit 1
}
set target [open $target_path w]
puts -nonewline $target $text
close $target
puts "bad: met5 obstruction added in $target_path"
