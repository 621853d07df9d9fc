# Partition outline from the netlist's cell area

# The floorplan stage repairs timing before any stage script bars cells, so the
# flow's list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo 1.0

# Standard cells are counted at their scan size, since the scan swap follows the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    set width [expr {[$scan_master getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Taps stand at both ends of each stretch of row between two memory columns, and
# about every 25 um along a row, two sites each.
set height $::env(OUTLINE_HEIGHT)
set core_margin_x [expr {16 * $site_width}]
set core_margin_y [expr {4 * $row_height}]
set core_height [expr {$height - 2 * $core_margin_y}]
set rows [expr {floor($core_height / $row_height)}]
set tap_area [expr {2 * $site_width * $row_height}]
set tap_ends [expr {$rows * 2 * ($::env(OUTLINE_MEMORY_COLUMNS) - 1) * $tap_area}]
set tap_share [expr {$rows * $tap_area / 25.0}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_width [expr {(($cell_area + $tap_ends) / $utilization + $macro_area) \
  / ($core_height - $tap_share / $utilization)}]
set width [expr {$core_width + 2 * $core_margin_x}]
if {$width < $::env(OUTLINE_MIN_WIDTH)} {
  set width $::env(OUTLINE_MIN_WIDTH)
}
set width [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]

puts [format "outline: cells %.0f um2, memories with halos %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $core_margin_x $core_margin_y \
  [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
