# Abstract and model pins

source flow/config.tcl
set out $::env(HANDOFF_DIR)
set abstract [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$out/$design.lef"}]
set models $::env(HANDOFF_MODELS)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Read the abstract and sort its pins by use and layer
read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "check: FAIL no macro $design in $abstract"
  exit 1
}
set signal_pins {}
set pin_layers [dict create]
foreach term [$master getMTerms] {
  set use [$term getSigType]
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      dict set pin_layers $use [[$shape getTechLayer] getName] 1
    }
  }
  if {$use in {SIGNAL CLOCK}} {
    lappend signal_pins [$term getName]
  } elseif {[$term getName] ni [list $power_net $ground_net]} {
    fail "supply pin [$term getName] is not $power_net or $ground_net"
  }
}
dict for {use layers} $pin_layers {
  puts "check: LEF $use pins on [lsort [dict keys $layers]]"
}
foreach use {POWER GROUND} {
  if {![dict exists $pin_layers $use] || [dict keys [dict get $pin_layers $use]] ne $grid_layer} {
    fail "$use pins are not on $grid_layer alone"
  }
}

# See the obstructions close met1 to met4 and leave the grid layer open
set blocked {}
foreach shape [$master getObstructions] {
  lappend blocked [[$shape getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "check: LEF obstructions on $blocked"
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}
if {$grid_layer in $blocked} {
  fail "an obstruction on $grid_layer covers the supply pins"
}

# Match every model's pins to the abstract's
if {[llength $models] == 0} {
  fail "no timing models to read"
}
foreach model $models {
  set file [open $model]
  set head [read $file 2000]
  close $file
  if {![regexp {library\s*\(\s*([^\s)]+)\s*\)} $head -> library]} {
    fail "no library name in $model"
    continue
  }
  read_liberty $model
  set model_pins {}
  foreach port [get_lib_pins $library/$design/*] {
    if {![$port is_bus]} {
      lappend model_pins [get_name $port]
    }
  }
  puts "check: [file tail $model] has [llength $model_pins] pins, the LEF [llength $signal_pins] signal pins"
  foreach name $signal_pins {
    if {$name ni $model_pins} {
      fail "LEF pin $name is not in [file tail $model]"
    }
  }
  foreach name $model_pins {
    if {$name ni $signal_pins} {
      fail "pin $name of [file tail $model] is not in the LEF"
    }
  }
}

if {$failures} {
  puts "check: abstract FAIL, $failures faults"
  exit 1
}
puts "check: abstract and [llength $models] models agree"
