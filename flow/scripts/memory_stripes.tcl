# M4 supply stripes of the placed memories, as {net x0 y0 x1 y1} in database units

proc memory_supply_stripes {block} {
  set stripes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type != "POWER" && $type != "GROUND"} {
        continue
      }
      set net [[$inst findITerm [$mterm getName]] getNet]
      if {$net == "NULL"} {
        error "memory_supply_stripes: [$inst getName]/[$mterm getName] has no supply net"
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != "M4"} {
            continue
          }
          set x0 [$box xMin]
          set x1 [$box xMax]
          set y0 [$box yMin]
          set y1 [$box yMax]
          switch $orient {
            R0 {}
            MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
            MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
            R180 {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default {error "memory_supply_stripes: [$inst getName] has orientation $orient"}
          }
          lappend stripes [list [$net getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
            [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        }
      }
    }
  }
  return $stripes
}
