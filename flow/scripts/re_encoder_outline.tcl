# Top outline from the partition's size and the spine's cell area

# The floorplan stage repairs timing before any stage script bars cells, so the
# flow's list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_SCRIPTS)/tap_estimate.tcl

# The flow sources this file inside a procedure, and spine_utilization below
# reads these sizes.
global halo cell_area tap_area site_width row_height partition_width partition_height memory_width memory_height \
  memory_count height

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0

proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set partition [$db findMaster re_match]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set memory [$db findMaster fakeram7_64x256]
set memory_width [expr {[$memory getWidth] / double($dbu)}]
set memory_height [expr {[$memory getHeight] / double($dbu)}]

# Spine cells at their scan size. The floorplan gives every load of a tie cell
# a tie of its own, so each tie counts once for each load.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set memory_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    incr memory_count
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
    set area [master_area [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]]
  }
  if {[$master getName] in $tie_masters} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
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

# Die height: the south channel, the partitions and the edge margin, in whole rows.
# The core stays a margin inside the die, so that only the M9 straps reach its edge.
set margin $::env(EDGE_MARGIN)
set height [expr {ceil(($::env(SOUTH_CHANNEL) + $partition_height + $margin) / $row_height) * $row_height}]

proc die_width {spine_width} {
  global partition_width
  return [expr {4 * $partition_width + 2 * $::env(PARTITION_CHANNEL) + $spine_width \
    + 2 * $::env(EDGE_MARGIN) + 2 * $::env(OUTER_STRIP)}]
}

# Utilization of the spine column as the floorplan measures it: cells and the
# taps in the column over the column less the halos of the inner partitions and
# the staging memories with theirs. The partitions and memories stand where
# re_encoder_macros.tcl puts them.
proc spine_utilization {spine_width} {
  global halo cell_area tap_area partition_width partition_height memory_width memory_height memory_count height
  set margin $::env(EDGE_MARGIN)
  set channel $::env(PARTITION_CHANNEL)
  set south $::env(SOUTH_CHANNEL)
  set width [die_width $spine_width]
  set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

  set west_outer [expr {$margin + $::env(OUTER_STRIP)}]
  set west_inner [expr {$west_outer + $partition_width + $channel}]
  set spine_x0 [expr {$west_inner + $partition_width}]
  set spine_x1 [expr {$spine_x0 + $spine_width}]
  set east_outer [expr {$spine_x1 + $partition_width + $channel}]
  set macros {}
  foreach x [list $west_outer $west_inner $spine_x1 $east_outer] {
    lappend macros [list $x $south [expr {$x + $partition_width}] [expr {$south + $partition_height}]]
  }
  set stack_height [expr {$memory_count * $memory_height + ($memory_count - 1) * 2 * $halo}]
  set memory_x [expr {$spine_x1 - 2 * $halo - $memory_width}]
  set y [expr {($height + $south - $stack_height) / 2.0}]
  for {set i 0} {$i < $memory_count} {incr i} {
    lappend macros [list $memory_x $y [expr {$memory_x + $memory_width}] [expr {$y + $memory_height}]]
    set y [expr {$y + $memory_height + 2 * $halo}]
  }

  set region [list $spine_x0 [lindex $core 1] $spine_x1 [lindex $core 3]]
  lassign $region rx0 ry0 rx1 ry1
  set free_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    set clipped_width [expr {min($x1 + $halo, $rx1) - max($x0 - $halo, $rx0)}]
    set clipped_height [expr {min($y1 + $halo, $ry1) - max($y0 - $halo, $ry0)}]
    if {$clipped_width > 0 && $clipped_height > 0} {
      set free_area [expr {$free_area - $clipped_width * $clipped_height}]
    }
  }
  set taps [tap_estimate $core $macros $region]
  return [list [expr {100.0 * ($cell_area + $taps * $tap_area) / $free_area}] $taps $free_area]
}

# The narrowest spine column in whole sites from the minimum up, then the
# nearer of the two widths around the target
set target $::env(SPINE_UTILIZATION)
set spine_width [expr {ceil($::env(SPINE_MIN_WIDTH) / $site_width - 1e-9) * $site_width}]
set planned [spine_utilization $spine_width]
while {[lindex $planned 0] > $target} {
  set previous $planned
  set spine_width [expr {$spine_width + $site_width}]
  set planned [spine_utilization $spine_width]
}
if {[info exists previous] && [lindex $previous 0] - $target < $target - [lindex $planned 0]} {
  set spine_width [expr {$spine_width - $site_width}]
  set planned $previous
}
set spine_width [format %.3f $spine_width]
set width [format %.3f [die_width $spine_width]]

lassign $planned utilization taps free_area
puts [format "outline: spine cells %.1f um2, %d taps in the column, free %.1f um2, spine column %.3f um,\
  die %.3f x %.3f um, planned utilization %.2f%%" $cell_area $taps $free_area $spine_width $width $height $utilization]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
