# Release 1.2 in metal: database of the patched layout

source flow/config.tcl
set_thread_count $::env(THREADS)
set patch_dir $::env(PATCH_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $patch_dir/$design.def
set block [ord::get_db_block]

# Protect the spare gates, ties and tie nets again, as in the base's database,
# since DEF carries no dont_touch
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Hold every net with pins to exactly one driver
set undriven 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    puts "patch: net [$net getName] has $drivers drivers"
    incr undriven
  }
}
if {$undriven > 0} {
  error "patch: $undriven nets without exactly one driver"
}
puts "patch: every net has one driver"
# Hold the core reset tree to the base's with the flags added, and record it
# for the reset report, as the clock tree stage records the base's
source flow/reset_procs.tcl
read_liberty $cells/lib/sky130_fd_sc_hd__[dict get $corners slow].lib
foreach master $macro_masters {
  read_liberty $views/${master}__[dict get $corners slow].lib
}
set list_file [open $patch_dir/reset_tree.txt]
set expected [string trim [read $list_file]]
close $list_file
set found [core_reset_levels [core_reset_driver [core_reset_gate $reset_synchronizer]]]
if {$found ne $expected} {
  error "patch: the core reset tree has $found by level, loads last, against $expected"
}
odb::dbStringProperty_create $block core_reset_tree $found
puts "patch: core reset tree by level, loads last: $found"

write_db $patch_dir/$design.odb
