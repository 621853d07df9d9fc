# Pin placement of the top, on M5 over the spine column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set partition [[ord::get_db] findMaster re_match]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set spine_x0 [expr {$::env(EDGE_MARGIN) + $::env(OUTER_STRIP) + 2 * $partition_width + $::env(PARTITION_CHANNEL)}]
set centre [expr {$die_width / 2.0}]

set m5_pitch 0.048
set edge_keepout 1.5

proc bus_bits {name} {
  set count [llength [get_ports -quiet "${name}\[*\]"]]
  if {$count == 0} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# M5 tracks: 48 nm pitch from 12 nm
proc on_track {x} {
  return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
}

# Places pins outward from x, one pitch apart, in the given direction (1 east, -1 west).
proc place_row {pins x y step} {
  foreach pin $pins {
    set x [expr {$x + $step}]
    place_pin -pin_name $pin -layer M5 -location [list [on_track $x] $y] -force_to_die_boundary
  }
}

# South edge: ingress west of the clock, reset and scan east of it
set west_pins [concat [list in_valid in_start in_end in_ready] [bus_bits in_bytes] [bus_bits in_data]]
set east_pins [concat [list rst_n scan_en scan_mode] [bus_bits scan_in] [bus_bits scan_out]]
set side [expr {$centre - $spine_x0 - $edge_keepout}]
set count [expr {max([llength $west_pins], [llength $east_pins])}]
set pitch [expr {floor($side / $count / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list [on_track $centre] 0] -force_to_die_boundary
place_row $west_pins $centre 0 [expr {-$pitch}]
place_row $east_pins $centre 0 $pitch

# North edge: egress west, APB east
set west_pins [concat [list out_valid out_start out_end out_token out_ready] [bus_bits out_bytes] [bus_bits out_data]]
set east_pins [concat [list pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr] \
  [bus_bits apb_paddr] [bus_bits apb_pwdata] [bus_bits apb_prdata]]
set count [expr {max([llength $west_pins], [llength $east_pins])}]
set pitch [expr {floor($side / $count / $m5_pitch) * $m5_pitch}]
place_row $west_pins $centre $die_height [expr {-$pitch}]
place_row $east_pins $centre $die_height $pitch
