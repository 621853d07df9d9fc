# Partition outline from the netlist's cell area

# The floorplan stage repairs timing before any stage script bars cells, so the
# flow's list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_SCRIPTS)/re_match_columns.tcl
source $::env(FLOW_SCRIPTS)/tap_estimate.tcl

# The flow sources this file inside a procedure, and planned_utilization below
# reads these sizes.
global halo cell_area tap_area site_width row_height

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0

# Standard cells are counted at their scan size, since the scan swap follows
# the floorplan. The floorplan also gives every load of a tie cell a tie of its
# own, so each tie counts once for each load.
proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
    set area [master_area [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]]
  }
  if {[$master getName] in $tie_masters} {
    set loads 0
    foreach iterm [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]
set site_width [expr {[[$tap_master getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$tap_master getSite] getHeight] / double($dbu)}]

# The core keeps 16 sites and 4 rows from the die edge, and ends on the last
# whole row, as the floorplan draws it.
proc core_of {width} {
  global site_width row_height
  set x0 [expr {16 * $site_width}]
  set y0 [expr {4 * $row_height}]
  set rows [expr {floor(($::env(OUTLINE_HEIGHT) - 2 * $y0) / $row_height + 1e-9)}]
  return [list $x0 $y0 [expr {$width - $x0}] [format %.3f [expr {$y0 + $rows * $row_height}]]]
}

# Utilization as the floorplan measures it: cells and taps over the core less
# the memories, their halos and the pin lane
proc planned_utilization {width} {
  global site_width row_height halo cell_area tap_area
  set core [core_of $width]
  lassign $core cx0 cy0 cx1 cy1
  set columns [re_match_columns $cx0 $cx1 $cy1 $halo]
  set macros [re_match_column_boxes $columns $halo]
  set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    set free_area [expr {$free_area - ($x1 - $x0 + 2 * $halo) * ($y1 - $y0 + 2 * $halo)}]
  }
  lassign [re_match_lane_box $columns $halo] x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]

  # The tap estimate grows each box by the row halo, and the lane's rows are cut
  # at its own edges
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set halo_y $::env(MACRO_ROWS_HALO_Y)
  set cuts [concat $macros [list [list [expr {$x0 + $halo_x}] [expr {$y0 + $halo_y}] \
    [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}]]]]
  set taps [tap_estimate $core $cuts $core]
  return [list [expr {100.0 * ($cell_area + $taps * $tap_area) / $free_area}] $taps $free_area]
}

# The narrowest width in whole sites from the minimum up, then the nearer of
# the two widths around the target
set target $::env(OUTLINE_UTILIZATION)
set width [expr {ceil($::env(OUTLINE_MIN_WIDTH) / $site_width - 1e-9) * $site_width}]
set planned [planned_utilization $width]
while {[lindex $planned 0] > $target} {
  set previous $planned
  set width [expr {$width + $site_width}]
  set planned [planned_utilization $width]
}
if {[info exists previous] && [lindex $previous 0] - $target < $target - [lindex $planned 0]} {
  set width [expr {$width - $site_width}]
  set planned $previous
}
set width [format %.3f $width]
set height $::env(OUTLINE_HEIGHT)

lassign $planned utilization taps free_area
puts [format "outline: cells %.1f um2, %d taps, free %.1f um2, die %.3f x %.3f um, planned utilization %.2f%%" \
  $cell_area $taps $free_area $width $height $utilization]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [core_of $width]
