# Memory placement of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0
set gap [expr {2 * $halo}]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc memories_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stacks the named memories downward from the top of the core, a gap between each.
proc place_column {names x top orientation height gap} {
  set y [expr {$top - $height}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y - $height - $gap}]
  }
}

set caches [memories_of $block fakeram7_256x34]
set banks [memories_of $block fakeram_256x128]
set copies [memories_of $block fakeram7_64x256]
if {[llength $caches] != 4 || [llength $banks] != 8 || [llength $copies] != 2} {
  error "re_match_macros: expected 4 cache ways, 8 store banks and 2 copies, found\
    [llength $caches], [llength $banks] and [llength $copies]"
}
lassign [master_size $block fakeram7_256x34] cache_width cache_height
lassign [master_size $block fakeram_256x128] bank_width bank_height
lassign [master_size $block fakeram7_64x256] copy_width copy_height

# Logic strips between the columns share the width that the memories leave.
# The compare channel, on both sides of the copies, gets the larger shares, and
# its west side most: there the pins of the west store pair and of both copies
# face each other, and at 52% with weights of 1.25 against 1 that strip held
# 521 of the 560 overflowing gcells (run r11). The strips that hold only one
# column's pins had none.
set strip_weights {near 0.8 west_pair 0.6 channel_west 1.9 channel_east 1.1 east_pair 0.6}
set memory_width [expr {$cache_width + 4 * $bank_width + $copy_width + 7 * $gap}]
set spare [expr {$core_ux - $core_lx - $memory_width}]
if {$spare < 5 * 2.0} {
  error "re_match_macros: core of [expr {$core_ux - $core_lx}] um leaves $spare um for logic strips"
}
set weight_sum 0.0
foreach {name weight} $strip_weights {
  set weight_sum [expr {$weight_sum + $weight}]
}
foreach {name weight} $strip_weights {
  set strip($name) [expr {floor($spare * $weight / $weight_sum / 0.054) * 0.054}]
}

# Columns hang from the top of the core, so a strip along the south edge stays
# free for the clock and scan wiring.
set top [expr {$core_uy - $halo}]

# Cache column at the near edge, pins east
set x [expr {$core_lx + $halo}]
place_column $caches $x $top MY $cache_height $gap

# West pair of store columns, pins east toward the compare channel
set x [expr {$x + $cache_width + $gap + $strip(near)}]
place_column [lrange $banks 0 1] $x $top MY $bank_height $gap
set x [expr {$x + $bank_width + $gap + $strip(west_pair)}]
place_column [lrange $banks 2 3] $x $top MY $bank_height $gap

# Copies in the channel, pins west, centred on the store columns
set x [expr {$x + $bank_width + $gap + $strip(channel_west)}]
set column_height [expr {2 * $bank_height + $gap}]
set copies_top [expr {$top - ($column_height - 2 * $copy_height - $gap) / 2.0}]
place_column $copies $x $copies_top R0 $copy_height $gap

# East pair of store columns, pins west toward the compare channel
set x [expr {$x + $copy_width + $gap + $strip(channel_east)}]
place_column [lrange $banks 4 5] $x $top R0 $bank_height $gap
set x [expr {$x + $bank_width + $gap + $strip(east_pair)}]
place_column [lrange $banks 6 7] $x $top R0 $bank_height $gap

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
