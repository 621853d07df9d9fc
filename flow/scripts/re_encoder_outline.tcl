# Top outline from the partition's size and the spine's cell area

# The floorplan stage repairs timing before any stage script bars cells, so the
# flow's list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set halo 1.0

set partition [$db findMaster re_match]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Spine cells at their scan size, and the staging memories with their halos
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getName] eq "re_match"} {
    continue
  }
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    set width [expr {[$scan_master getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Die height: the south channel, the partitions and the edge margin, in whole rows.
# The core stays a margin inside the die, so that only the M9 straps reach its edge.
set margin $::env(EDGE_MARGIN)
set height [expr {ceil(($::env(SOUTH_CHANNEL) + $partition_height + $margin) / $row_height) * $row_height}]

# The spine column loses a halo on each side to the inner partitions, and the
# utilization counts over the core's height with the taps included.
set utilization [expr {$::env(SPINE_UTILIZATION) / 100.0}]
set core_height [expr {$height - 2 * $margin}]
set spine_width [expr {($cell_area / $utilization + $memory_area) / $core_height + 2 * $halo}]

# Taps: one at each end of every row of the column and one every 25 um between
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set rows [expr {floor($core_height / $row_height)}]
set tap_area [expr {$rows * (ceil($spine_width / 25.0) + 1) * $tap_width * $row_height}]
set spine_width [expr {(($cell_area + $tap_area) / $utilization + $memory_area) / $core_height + 2 * $halo}]
if {$spine_width < $::env(SPINE_MIN_WIDTH)} {
  set spine_width $::env(SPINE_MIN_WIDTH)
}
set spine_width [expr {ceil($spine_width / (4 * $site_width)) * 4 * $site_width}]
set width [expr {4 * $partition_width + 2 * $::env(PARTITION_CHANNEL) + $spine_width + 2 * $margin \
  + 2 * $::env(OUTER_STRIP)}]

puts [format "outline: spine cells %.0f um2, memories with halos %.0f um2, spine column %.3f um, die %.3f x %.3f um" \
  $cell_area $memory_area $spine_width $width $height]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
