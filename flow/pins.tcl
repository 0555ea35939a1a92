# Pin placement

# Expand a bus from its high bit down
proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# East edge, north to south, in the order of the interface
set east_pins [concat \
  [bus_bits m_axis_tdata 63 0] \
  {m_axis_tlast m_axis_tvalid m_axis_tready} \
  {clk_host rst_host_n} \
  {clk_kfast clk_kslow rst_core_n} \
  {smp_sweep smp_valid} \
  [bus_bits smp_data 55 0]]

# South edge, west to east
set south_pins [concat \
  [bus_bits ring_in_data 7 0] {ring_in_frame} \
  [bus_bits ring_out_data 7 0] {ring_out_frame} \
  {clk_ring rst_ring_n} \
  {clk_scan scan_mode scan_en} \
  [bus_bits scan_in 7 0] \
  [bus_bits scan_out 7 0]]

# Check that the lists and the netlist name the same ports
set listed [lsort [concat $east_pins $south_pins]]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {$listed ne $ports} {
  set missing [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
  set extra [lmap port $listed {expr {$port in $ports ? [continue] : $port}}]
  error "pins: port list differs from the netlist, unlisted {$missing}, absent {$extra}"
}

# Place the east stretch centered on the edge, on met3 tracks
set track [[[ord::get_db_tech] findLayer $east_pin_layer] getPitch]
set track [expr {$track / 1000.0}]
set span [expr {($east_pin_pitch * ([llength $east_pins] - 1))}]
set y [expr {$die_height / 2.0 + $span / 2.0}]
set y [expr {round(($y - $track / 2.0) / $track) * $track + $track / 2.0}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer $east_pin_layer -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $east_pin_pitch}]
}
puts "pins: [llength $east_pins] on the east edge, [format %.1f $span] um centered at y = [format %.1f [expr {$die_height / 2.0}]]"

# Place the south stretch centered on the edge, on met2 tracks
set track [[[ord::get_db_tech] findLayer $south_pin_layer] getPitch]
set track [expr {$track / 1000.0}]
set span [expr {($south_pin_pitch * ([llength $south_pins] - 1))}]
set x [expr {$die_width / 2.0 - $span / 2.0}]
set x [expr {round(($x - $track / 2.0) / $track) * $track + $track / 2.0}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pin_pitch}]
}
puts "pins: [llength $south_pins] on the south edge, [format %.1f $span] um centered at x = [format %.1f [expr {$die_width / 2.0}]]"
