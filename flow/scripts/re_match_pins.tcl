# Pin placement of the partition, near edge (spine side) to the west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus_bits {name} {
  set bits {}
  set count [llength [get_ports -quiet "${name}\[*\]"]]
  for {set i 0} {$i < $count} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  if {$count == 0 && [llength [get_ports -quiet $name]] == 1} {
    lappend bits $name
  }
  return $bits
}

# Near and far edges on M4, south to north
# A relayed bit leaves the far edge at the height at which it enters the near
# edge, so the wires between an inner and an outer placement run straight across
# the channel. Mirroring the west pair (MY) keeps the heights.
set near_pins [concat [bus_bits rst_n] [bus_bits anc_in] [bus_bits bc_in] \
  [bus_bits res_out] [bus_bits relay_res_out]]
set far_pins [concat [bus_bits relay_rst_n] [bus_bits anc_out] [bus_bits bc_out] \
  [bus_bits relay_res_in]]

set m4_pitch 0.048
set m4_offset 0.012
set corner_keepout 2.0
set span [expr {$die_height - 2 * $corner_keepout}]
set pitch [expr {floor($span / ([llength $near_pins] - 1) / $m4_pitch) * $m4_pitch}]
set first [expr {($die_height - $pitch * ([llength $near_pins] - 1)) / 2.0}]
set first [expr {round(($first - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}]

set y $first
foreach pin $near_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
set y $first
foreach pin $far_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# South edge on M5, clock at the centre
set m5_pitch 0.048
set m5_offset 0.012
set south_pitch [expr {21 * $m5_pitch}]
set centre [expr {round(($die_width / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary

set west_of_clock [concat [list scan_en] [lreverse [bus_bits part_id]] [lreverse [bus_bits scan_in]]]
set x $centre
foreach pin $west_of_clock {
  set x [expr {$x - $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}
set east_of_clock [concat [list scan_mode] [bus_bits scan_out]]
set x $centre
foreach pin $east_of_clock {
  set x [expr {$x + $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}
