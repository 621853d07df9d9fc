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
foreach column [re_match_columns $core_lx $core_ux $core_uy $halo] {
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
