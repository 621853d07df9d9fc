# Columns of the core beside and between the partition placements

# Returns {kind name x0 x1} for each column, west to east, in database units,
# each the width that the partitions' halos leave free. The kind is strip at
# the core's edges, spine for the column over the core's centre line, and
# channel for the others.
proc partition_columns {block master_name halo} {
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "partition_columns: no placement of $master_name"
  }
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns {}
  set x [$core xMin]
  set west "core edge"
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box name x0 x1
    lappend columns [list $west $name $x [expr {$x0 - $halo}]]
    set x [expr {$x1 + $halo}]
    set west $name
  }
  lappend columns [list $west "core edge" $x [$core xMax]]

  set result {}
  foreach column $columns {
    lassign $column west east x0 x1
    if {$x1 <= $x0} {
      error "partition_columns: no room between $west and $east"
    }
    if {$west eq "core edge" || $east eq "core edge"} {
      set kind strip
    } elseif {$x0 <= $centre && $x1 >= $centre} {
      set kind spine
    } else {
      set kind channel
    }
    lappend result [list $kind "$west|$east" $x0 $x1]
  }
  return $result
}
