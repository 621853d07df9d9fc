# Partition and staging memory placement of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set halo 1.0

set partition [[ord::get_db] findMaster re_match]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)
set south $::env(SOUTH_CHANNEL)
set margin $::env(EDGE_MARGIN)
set strip $::env(OUTER_STRIP)
set spine_width [expr {$die_width - 4 * $partition_width - 2 * $channel - 2 * $margin - 2 * $strip}]

# The master's near edge is its west edge, so the west pair is mirrored (MY) to
# face the spine column. The partitions are left for place_macro to snap, which
# puts their edge pins on the top's tracks; placed exactly at the south channel
# height, a pin of the west inner partition had no access point.
set x [expr {$margin + $strip}]
foreach name {u_match_west_outer u_match_west_inner} {
  place_macro -macro_name $name -location [list $x $south] -orientation MY
  set x [expr {$x + $partition_width + $channel}]
}
set spine_x0 [expr {$x - $channel}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set x $spine_x1
foreach name {u_match_east_inner u_match_east_outer} {
  place_macro -macro_name $name -location [list $x $south] -orientation R0
  set x [expr {$x + $partition_width + $channel}]
}

# Staging memories stacked in the middle of the spine column, between ingress at
# the south edge and egress and APB at the north edge, pins west to the logic
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set master [[ord::get_db] findMaster fakeram7_64x256]
set memory_width [expr {[$master getWidth] / double($dbu)}]
set memory_height [expr {[$master getHeight] / double($dbu)}]
set stack_height [expr {[llength $memories] * $memory_height + ([llength $memories] - 1) * 2 * $halo}]
set x [expr {$spine_x1 - 2 * $halo - $memory_width}]
set y [expr {($die_height + $south - $stack_height) / 2.0}]
foreach name $memories {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y + $memory_height + 2 * $halo}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# South channel beside the spine
# Left open, the placer spread about 7,500 spine cells along the channel under the
# inner partitions, and the nets back to the spine overflowed it. Soft blockages
# keep global placement out and leave room for clock and repair buffers.
set channel_top [expr {round($south * $dbu)}]
foreach {x0 x1} [list 0 $spine_x0 $spine_x1 $die_width] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] $channel_top]
  $blockage setSoft
}
