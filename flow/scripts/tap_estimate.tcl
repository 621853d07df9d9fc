# Taps that the tap step (taps.tcl) will place in a planned floorplan
#
# The outline scripts call this before the floorplan exists, so it rebuilds the
# rows from the core and the planned macro boxes. The rule follows the tap step:
# rows are cut around each macro grown by the row halo, each piece of row gets
# a tap at both ends, and taps stand every second distance along a row,
# staggered by one distance between odd and even rows. The core's first and
# last rows, and pieces of row directly above or below a cut, take a tap every
# distance instead. Taps count where their centre lies inside the region.
# All sizes are in um.

proc tap_estimate {core macros region} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set site [$tap getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set tap_width [$tap getWidth]
  set distance [expr {int($::env(TAP_DISTANCE) * $dbu / $site_width) * $site_width}]

  lassign [lmap value $core {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
  lassign [lmap value $region {expr {round($value * $dbu)}}] rx0 ry0 rx1 ry1
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set cuts {}
  foreach box $macros {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    lappend cuts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }

  set rows [expr {($cy1 - $cy0) / $row_height}]
  set row_end [expr {$cx0 + ($cx1 - $cx0) / $site_width * $site_width}]

  # Cuts across each row, as x spans
  for {set i -1} {$i <= $rows} {incr i} {
    set y0 [expr {$cy0 + $i * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    set blocked($i) {}
    foreach cut $cuts {
      lassign $cut kx0 ky0 kx1 ky1
      if {$ky0 < $y1 && $ky1 > $y0} {
        lappend blocked($i) [list $kx0 $kx1]
      }
    }
    set blocked($i) [lsort -integer -index 0 $blocked($i)]
  }

  set count 0
  for {set i 0} {$i < $rows} {incr i} {
    set yc [expr {$cy0 + $i * $row_height + $row_height / 2}]
    if {$yc < $ry0 || $yc >= $ry1} {
      continue
    }

    # Pieces of row between the cuts, on the site grid
    set pieces {}
    set start $cx0
    foreach span $blocked($i) {
      lassign $span kx0 kx1
      set end [expr {$cx0 + int(floor(($kx0 - $cx0) / double($site_width))) * $site_width}]
      if {$end - $start >= $site_width} {
        lappend pieces [list $start $end]
      }
      set start [expr {max($start, $cx0 + int(ceil(($kx1 - $cx0) / double($site_width))) * $site_width)}]
    }
    if {$row_end - $start >= $site_width} {
      lappend pieces [list $start $row_end]
    }

    foreach piece $pieces {
      lassign $piece x0 x1
      set dense [expr {$i == 0 || $i == $rows - 1}]
      foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
        foreach span $blocked($neighbour) {
          if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            set dense 1
          }
        }
      }
      set xs [list $x0]
      if {$x1 - $tap_width > $x0} {
        lappend xs [expr {$x1 - $tap_width}]
      }
      if {$dense} {
        set offset $distance
        set pitch $distance
      } else {
        set offset [expr {$i % 2 == 0 ? $distance : 2 * $distance}]
        set pitch [expr {2 * $distance}]
      }
      for {set x [expr {$x0 + $offset}]} {$x + $tap_width <= $x1 - $tap_width} {incr x $pitch} {
        lappend xs $x
      }
      foreach x $xs {
        set xc [expr {$x + $tap_width / 2}]
        if {$xc >= $rx0 && $xc < $rx1} {
          incr count
        }
      }
    }
  }
  return $count
}
