# Release 1.2 in metal: route the changed nets alone

source flow/config.tcl
set_thread_count $::env(THREADS)
set patch_dir $::env(PATCH_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}
read_def $patch_dir/1_edit.def
set block [ord::get_db_block]

set changed [dict create]
set list_file [open $patch_dir/changed_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "patch: changed net $name is not in the design"
  }
  dict set changed $name 1
}
close $list_file

# Hold every other wire as a special wire of its net
# The router leaves special nets alone and treats their shapes as fixed
# metal of their own net, so no other wire moves.
set held {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "patch: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets on met1 to met4
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $patch_dir/route.guide -congestion_report_file $patch_dir/congestion.rpt -verbose
detailed_route -output_drc $patch_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $patch_dir/antenna.rpt

# Write the changed nets' wires alone
# Some held shapes, such as a port's pin patch, have no form as a special wire
# in DEF, and the held wires are taken from the edited design anyway.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $patch_dir/2_route.def
