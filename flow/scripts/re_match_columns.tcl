# Memory columns of the partition for a given core, shared by the macro
# placement and the outline estimate

# Logic strips between the columns share the width that the memories leave.
# The compare channel, on both sides of the copies, gets the larger shares, and
# its west side most: there the pins of the west store pair and of both copies
# face each other, and at 52% with weights of 1.25 against 1 that strip held
# 521 of the 560 overflowing gcells (run r11). The strips that hold only one
# column's pins had none.
set ::re_match_strip_weights {near 0.8 west_pair 0.6 channel_west 1.9 channel_east 1.1 east_pair 0.6}

# A lane without cells along the copies' pins, beside their halo. The copies
# bring about 1,000 pins to a 96 um edge whatever the extension width, while
# the strips shrink with it: at 16 bytes the compare channel's cells took 7 um
# and detailed routing left 1,538 violations there, all between the west store
# pair and the copies. The lane is a hard placement blockage, so it is left out
# of the free area like the halos. In whole sites.
set ::re_match_pin_lane 3.996

proc re_match_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Columns west to east as {master count x top orientation}, in um. Each column
# hangs from its top, a gap of two halos between memories.
proc re_match_columns {core_lx core_ux core_uy halo} {
  set gap [expr {2 * $halo}]
  lassign [re_match_master_size fakeram7_256x34] cache_width cache_height
  lassign [re_match_master_size fakeram_256x128] bank_width bank_height
  lassign [re_match_master_size fakeram7_64x256] copy_width copy_height

  set memory_width [expr {$cache_width + 4 * $bank_width + $copy_width + 7 * $gap + $::re_match_pin_lane}]
  set spare [expr {$core_ux - $core_lx - $memory_width}]
  if {$spare < 5 * 2.0} {
    error "re_match_columns: core of [expr {$core_ux - $core_lx}] um leaves $spare um for logic strips"
  }
  set weight_sum 0.0
  foreach {name weight} $::re_match_strip_weights {
    set weight_sum [expr {$weight_sum + $weight}]
  }
  foreach {name weight} $::re_match_strip_weights {
    set strip($name) [expr {floor($spare * $weight / $weight_sum / 0.054) * 0.054}]
  }

  # Columns hang from the top of the core, so a strip along the south edge stays
  # free for the clock and scan wiring.
  set top [expr {$core_uy - $halo}]
  set columns {}

  # Cache column at the near edge, pins east
  set x [expr {$core_lx + $halo}]
  lappend columns [list fakeram7_256x34 4 $x $top MY]

  # West pair of store columns, pins east toward the compare channel
  set x [expr {$x + $cache_width + $gap + $strip(near)}]
  lappend columns [list fakeram_256x128 2 $x $top MY]
  set x [expr {$x + $bank_width + $gap + $strip(west_pair)}]
  lappend columns [list fakeram_256x128 2 $x $top MY]

  # Copies in the channel, pins west, centred on the store columns
  set x [expr {$x + $bank_width + $gap + $strip(channel_west) + $::re_match_pin_lane}]
  set column_height [expr {2 * $bank_height + $gap}]
  set copies_top [expr {$top - ($column_height - 2 * $copy_height - $gap) / 2.0}]
  lappend columns [list fakeram7_64x256 2 $x $copies_top R0]

  # East pair of store columns, pins west toward the compare channel
  set x [expr {$x + $copy_width + $gap + $strip(channel_east)}]
  lappend columns [list fakeram_256x128 2 $x $top R0]
  set x [expr {$x + $bank_width + $gap + $strip(east_pair)}]
  lappend columns [list fakeram_256x128 2 $x $top R0]
  return $columns
}

# Memory boxes {x0 y0 x1 y1} in um of a column list, in placement order
proc re_match_column_boxes {columns halo} {
  set boxes {}
  foreach column $columns {
    lassign $column master count x top orientation
    lassign [re_match_master_size $master] width height
    set y [expr {$top - $height}]
    for {set i 0} {$i < $count} {incr i} {
      lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set y [expr {$y - $height - 2 * $halo}]
    }
  }
  return $boxes
}

# The pin lane's box {x0 y0 x1 y1} in um: west of the copies' halo, as tall as
# the copies with their halos
proc re_match_lane_box {columns halo} {
  foreach column $columns {
    lassign $column master count x top orientation
    if {$master eq "fakeram7_64x256"} {
      lassign [re_match_master_size $master] width height
      set bottom [expr {$top - $count * $height - ($count - 1) * 2 * $halo}]
      return [list [expr {$x - $halo - $::re_match_pin_lane}] [expr {$bottom - $halo}] \
        [expr {$x - $halo}] [expr {$top + $halo}]]
    }
  }
  error "re_match_lane_box: no copy column"
}
