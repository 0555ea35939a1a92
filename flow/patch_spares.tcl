# Spare list of the patched layout

# Write the list as for the base, then add each spare's use
source flow/handoff_spares.tcl

set list_file [open $out]
set lines [split [string trim [read $list_file]] \n]
close $list_file

# Mark a gate that drives logic, and a flop that takes its D from logic
set file [open $out w]
set taken 0
foreach line $lines {
  if {[string match "#*" $line]} {
    puts $file $line
    continue
  }
  if {[string match "instance,*" $line]} {
    puts $file "$line,use"
    continue
  }
  lassign [split $line ,] name cell clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "handoff: spare $name of the list is not in $::env(HANDOFF_DEF)"
  }
  set use spare
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {([$iterm isOutputSignal] && $clock eq "" && ![string match spare_* [$net getName]])
        || ([[$iterm getMTerm] getName] eq "D" && ![string match spare_* [$net getName]])} {
      set use patch
    }
  }
  if {$use eq "patch"} {
    incr taken
  }
  puts $file "$line,$use"
}
close $file
puts "handoff: $taken spare cells marked in use in $out"
