# Memory placement of the partition

source $::env(FLOW_SCRIPTS)/re_match_columns.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0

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

set queue(fakeram7_256x34) [memories_of $block fakeram7_256x34]
set queue(fakeram_256x128) [memories_of $block fakeram_256x128]
set queue(fakeram7_64x256) [memories_of $block fakeram7_64x256]
if {[llength $queue(fakeram7_256x34)] != 4 || [llength $queue(fakeram_256x128)] != 8 \
    || [llength $queue(fakeram7_64x256)] != 2} {
  error "re_match_macros: expected 4 cache ways, 8 store banks and 2 copies, found\
    [llength $queue(fakeram7_256x34)], [llength $queue(fakeram_256x128)] and [llength $queue(fakeram7_64x256)]"
}

# Each column takes the next memories of its master, stacked down from its top
set columns [re_match_columns $core_lx $core_ux $core_uy $halo]
foreach column $columns {
  lassign $column master count x top orientation
  lassign [re_match_master_size $master] width height
  set y [expr {$top - $height}]
  foreach name [lrange $queue($master) 0 [expr {$count - 1}]] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y - $height - 2 * $halo}]
  }
  set queue($master) [lrange $queue($master) $count end]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pin lane beside the copies: the rows are cut across it, so that no cell,
# tap or end cap stands there, and a hard blockage marks it for the
# utilization count
set lane [re_match_lane_box $columns $halo]
lassign [lmap value $lane {expr {round($value * $dbu)}}] lane_x0 lane_y0 lane_x1 lane_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lane_y1 || [$box yMax] <= $lane_y0 || [$box xMin] >= $lane_x1 || [$box xMax] <= $lane_x0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($lane_x0 - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$origin_x + (($lane_x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL $east_sites $site_width
  }
}
create_blockage -region $lane
puts "re_match_macros: pin lane [format {%.3f %.3f %.3f %.3f} {*}$lane]"
