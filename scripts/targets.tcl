# Utilization and SLVT share of one saved layout against the targets

set layout $::env(LAYOUT)
if {![file isfile $layout]} {
  puts "targets: FAIL, no layout at '$layout'"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set halo [expr {[info exists ::env(HALO)] ? $::env(HALO) : 1.0}]

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc clipped_area {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
  set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# Region
# The partition counts its whole core. At the top only the spine column counts,
# between the two inner partitions over the core's height.
set core [box_um [$block getCoreArea]]
if {$design eq "re_match"} {
  set region $core
  set region_name "partition core"
} elseif {$design eq "re_encoder"} {
  set west [$block findInst u_match_west_inner]
  set east [$block findInst u_match_east_inner]
  if {$west eq "NULL" || $east eq "NULL" || ![$west isPlaced] || ![$east isPlaced]} {
    puts "targets: FAIL, the inner partitions are not placed in $layout"
    exit 1
  }
  set region [list [lindex [box_um [$west getBBox]] 2] [lindex $core 1] \
    [lindex [box_um [$east getBBox]] 0] [lindex $core 3]]
  set region_name "spine column"
} else {
  puts "targets: FAIL, unknown design $design"
  exit 1
}

# Cells
# Fillers and decaps are left out and taps count as cell area. A placed cell counts
# where its centre lies. Before placement every cell counts, because the spine's
# logic will be placed in its column.
lassign $region rx0 ry0 rx1 ry1
set free_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
set cell_area 0.0
set tap_area 0.0
set logic_cells 0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [box_um [$inst getBBox]]
  if {[$master isBlock]} {
    lassign $box x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set free_area [expr {$free_area - [clipped_area $keepout $region]}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {![string match TAPCELL* $name]} {
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {[$inst isPlaced] && ($x < $rx0 || $x >= $rx1 || $y < $ry0 || $y >= $ry1)} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
# Hard placement blockages hold no cells, so they leave the free area as the
# halos do. Soft and partial ones stay in it.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set free_area [expr {$free_area - [clipped_area [box_um [$blockage getBBox]] $region]}]
}
if {$free_area <= 0 || $logic_cells == 0} {
  puts "targets: FAIL, no free area or no cells in $layout"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $free_area}]
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "targets: %s, %s %.1f um2 of cells (%.1f of taps) over %.1f um2 free, utilization %.1f%%" \
  $layout $region_name $cell_area $tap_area $free_area $utilization]
puts [format "targets: %s, SLVT %d of %d cells (%.1f%%), %.1f um2" \
  $design $slvt_cells $logic_cells $slvt_share $slvt_area]

# Limits, each applied where it is given
set failures 0
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 0.2}]
  if {abs($utilization - $::env(UTILIZATION_TARGET)) > $tolerance} {
    puts [format "targets: FAIL, utilization %.2f%% is not within %s points of %s%%" \
      $utilization $tolerance $::env(UTILIZATION_TARGET)]
    incr failures
  } else {
    puts [format "targets: utilization %.2f%% within %s points of %s%%" $utilization $tolerance $::env(UTILIZATION_TARGET)]
  }
}
if {[info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne ""} {
  if {$slvt_share > $::env(SLVT_LIMIT)} {
    puts [format "targets: FAIL, SLVT share %.1f%% is above %s%%" $slvt_share $::env(SLVT_LIMIT)]
    incr failures
  } else {
    puts "targets: SLVT share within $::env(SLVT_LIMIT)%"
  }
}
exit [expr {$failures > 0}]
