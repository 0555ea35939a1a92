# Sign-off report spoiled two ways

# "layout" records the DEF with its last line dropped in place of the one
# handed off, and "figure" loses the shift mode's hold slack at ff.
lassign $argv source_path target_path kind def
set source [open $source_path]
set text [read $source]
close $source
switch $kind {
  layout {
    set other [lindex [exec sh -c {sed '$d' "$1" | sha256sum} sh $def] 0]
    set count [regsub -all {("[^"]*\.def":\s*")[0-9a-f]{64}"} $text "\\1$other\"" text]
  }
  figure {
    set count [regsub {\n\s*"hold_slack_shift_ff_n40C_1v95_ns":\s*[-0-9.eE+]+,} $text {} text]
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
