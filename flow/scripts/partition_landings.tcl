# Landings of the top's grid on every M6 supply strap of each partition placement

# As the floorplan's hook it checks the database in hand; alone it reads ODB_FILE.
# The straps come from the placed abstract, so the check follows the partition's
# outline and orientation, and a strap with no M6-to-M7 via stops the run.
set landing_block [ord::get_db_block]
if {$landing_block eq "NULL" || $landing_block eq ""} {
  read_db $::env(ODB_FILE)
  set landing_block [ord::get_db_block]
}
set landing_master_name re_match

# Top's M6-to-M7 vias of each supply net, by centre
set landing_vias [dict create]
foreach net [$landing_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    }
  }
  dict set landing_vias [$net getName] $centres
}

set landing_rows {}
set landing_bare 0
set landing_straps 0
set landing_placements 0
foreach inst [$landing_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $landing_master_name} {
    continue
  }
  incr landing_placements
  set origin [$inst getLocation]
  set x0 [lindex $origin 0]
  set y0 [lindex $origin 1]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "partition_landings: [$inst getName] is placed $orient, whose M6 straps would not run east-west"
  }

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "partition_landings: [$inst getName]/[$mterm getName] is on no net"
    }
    set net_name [$net getName]

    # Whole straps only. The abstract also gives each strap in pieces, which
    # lie inside the whole one.
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set straps {}
    foreach box $boxes {
      lassign $box ax0 ay0 ax1 ay1
      set inside 0
      foreach other $boxes {
        lassign $other bx0 by0 bx1 by1
        if {$other ne $box && $bx0 <= $ax0 && $by0 <= $ay0 && $bx1 >= $ax1 && $by1 >= $ay1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend straps $box
      }
    }
    set straps [lsort -unique $straps]
    if {[llength $straps] == 0} {
      error "partition_landings: $landing_master_name has no M6 shape on [$mterm getName]"
    }

    foreach strap [lsort -integer -index 1 $straps] {
      lassign $strap sx0 sy0 sx1 sy1
      switch $orient {
        R0   { set tx0 [expr {$x0 + $sx0}]; set tx1 [expr {$x0 + $sx1}]
               set ty0 [expr {$y0 + $sy0}]; set ty1 [expr {$y0 + $sy1}] }
        MY   { set tx0 [expr {$x0 + $width - $sx1}]; set tx1 [expr {$x0 + $width - $sx0}]
               set ty0 [expr {$y0 + $sy0}]; set ty1 [expr {$y0 + $sy1}] }
        MX   { set tx0 [expr {$x0 + $sx0}]; set tx1 [expr {$x0 + $sx1}]
               set ty0 [expr {$y0 + $height - $sy1}]; set ty1 [expr {$y0 + $height - $sy0}] }
        R180 { set tx0 [expr {$x0 + $width - $sx1}]; set tx1 [expr {$x0 + $width - $sx0}]
               set ty0 [expr {$y0 + $height - $sy1}]; set ty1 [expr {$y0 + $height - $sy0}] }
      }
      set count 0
      foreach {vx vy} [dict get $landing_vias $net_name] {
        if {$vx >= $tx0 && $vx <= $tx1 && $vy >= $ty0 && $vy <= $ty1} {
          incr count
        }
      }
      incr landing_straps
      if {$count == 0} {
        incr landing_bare
      }
      lappend landing_rows [list [$inst getName] $orient $net_name $sy0 $sy1 $ty0 $ty1 $count]
    }
  }
}

if {$landing_placements == 0} {
  error "partition_landings: no placement of $landing_master_name"
}

# Table and summary
set units [$landing_block getDbUnitsPerMicron]
set lines [list [format "%-22s %-5s %-4s %19s %19s %6s" instance orient net "strap y (own, um)" "strap y (top, um)" vias]]
set summary [dict create]
foreach row $landing_rows {
  lassign $row name orient net sy0 sy1 ty0 ty1 count
  lappend lines [format "%-22s %-5s %-4s %9.3f %9.3f %9.3f %9.3f %6d" $name $orient $net \
    [expr {double($sy0) / $units}] [expr {double($sy1) / $units}] \
    [expr {double($ty0) / $units}] [expr {double($ty1) / $units}] $count]
  set key "$name $net"
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 0 0 999999999 0]
  }
  lassign [dict get $summary $key] straps landed vias least most
  incr straps
  if {$count > 0} {
    incr landed
  }
  incr vias $count
  dict set summary $key [list $straps $landed $vias [expr {min($least, $count)}] [expr {max($most, $count)}]]
}
lappend lines ""
lappend lines [format "%-22s %-4s %7s %7s %7s %9s" instance net straps landed vias "per strap"]
dict for {key value} $summary {
  lassign $key name net
  lassign $value straps landed vias least most
  lappend lines [format "%-22s %-4s %7d %7d %7d %4d-%-4d" $name $net $straps $landed $vias $least $most]
}
lappend lines ""
lappend lines "partition_landings: $landing_straps straps in $landing_placements placements, $landing_bare without a landing"
set text [join $lines "\n"]
set report_file ""
if {[info exists ::env(LANDINGS_REPORT)]} {
  set report_file $::env(LANDINGS_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/2_4_partition_landings.txt
}
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle $text
  close $handle
}
foreach line [lrange $lines [expr {[llength $landing_rows] + 1}] end] {
  puts $line
}
if {$landing_bare > 0} {
  error "partition_landings: $landing_bare of $landing_straps partition supply straps have no landing from the top's grid"
}
