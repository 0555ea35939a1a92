# Traded pin pair for the pin order check

# Copy the die, units and pins of a DEF with the places of two pins traded
lassign $argv source_path target_path first second
set source [open $source_path]
set target [open $target_path w]
set in_pins 0
set swapped 0
while {[gets $source line] >= 0} {
  if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) } $line]} {
    puts $target $line
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^(\s*- )(\S+)( \+ NET )(\S+)(.*)$} $line -> lead name middle net rest]} {
    if {$name eq $first} {
      set line "$lead$second$middle$second$rest"
      incr swapped
    } elseif {$name eq $second} {
      set line "$lead$first$middle$first$rest"
      incr swapped
    }
  }
  puts $target $line
  if {[regexp {^END PINS} $line]} {
    break
  }
}
puts $target "END DESIGN"
close $source
close $target
if {$swapped != 2} {
  puts "bad: found $swapped of the pins $first and $second"
  exit 1
}
puts "bad: $first and $second traded places in $target_path"
