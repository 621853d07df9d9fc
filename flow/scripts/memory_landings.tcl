# M4 landings of the memory supply vias
#
# Each M5 strap that crosses a memory's M4 supply stripe lands on it with a via
# whose M4 piece is 216 nm long and 96 nm tall. Inside the memory's own layout
# that piece merges into the stripe, but a view without the memory (the top's
# merge, before the chip fills in the memories) sees it alone, and M4 under
# 481 nm long at that height breaks M4.W.3. We join the pieces of each stripe
# into one shape on the supply net, so the partition's M4 is legal on its own.
# Every shape stays inside the stripe it covers, so the memory's layout adds no
# metal outside its pin when the two are merged.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M4]

# A landing is lengthened to this when it stands alone on its stripe, and kept
# this far inside the stripe's ends, clear of the signal pins at the edge.
set min_length [expr {round(0.504 * $dbu)}]
set end_margin [expr {round(0.240 * $dbu)}]

# Supply stripes of the memories, in die coordinates
source $::env(FLOW_SCRIPTS)/memory_stripes.tcl
set stripes [memory_supply_stripes $block]
if {[llength $stripes] == 0} {
  error "memory_landings: no memory supply stripe on M4"
}

# M4 pieces of the supply vias, by net
array set landings {}
foreach net_name [lsort -unique [lmap stripe $stripes {lindex $stripe 0}]] {
  set landings($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] == "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] != "M4"} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M4"} {
          lappend landings($net_name) [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      }
    }
  }
}

# Every M5 strap that crosses a stripe of its own net must land on it. The grid
# step only warns where it cannot place such a via, so we count the crossings
# here and stop the flow on any without one.
array set straps {}
foreach stripe $stripes {
  set net_name [lindex $stripe 0]
  if {![info exists straps($net_name)]} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
          lappend straps($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
set crossings 0
set bare {}
foreach stripe $stripes {
  lassign $stripe net_name sx0 sy0 sx1 sy1
  foreach strap $straps($net_name) {
    lassign $strap tx0 ty0 tx1 ty1
    if {$tx0 >= $sx1 || $tx1 <= $sx0 || $ty0 > $sy0 || $ty1 < $sy1} {
      continue
    }
    incr crossings
    set landed 0
    foreach landing $landings($net_name) {
      lassign $landing lx0 ly0 lx1 ly1
      if {$lx0 < min($sx1, $tx1) && $lx1 > max($sx0, $tx0) && $ly0 < $sy1 && $ly1 > $sy0} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      lappend bare [format "%s at (%.3f %.3f)" $net_name [expr {max($sx0, $tx0) / double($dbu)}] \
        [expr {$sy0 / double($dbu)}]]
    }
  }
}
if {[llength $bare] > 0} {
  set by_net {}
  foreach net_name [lsort [array names straps]] {
    lappend by_net "$net_name [llength [lsearch -all $bare "$net_name *"]]"
  }
  error "memory_landings: [llength $bare] of $crossings crossings of an M5 strap and a memory supply\
    stripe have no via ([join $by_net {, }]), first [lrange $bare 0 4]"
}
puts "memory_landings: every one of $crossings strap crossings over memory supply stripes has its via"

# One shape over each stripe's run of landings
set shapes 0
set lengthened 0
set covered 0
array set swires {}
foreach stripe $stripes {
  lassign $stripe net_name sx0 sy0 sx1 sy1
  set run_x0 {}
  set run_x1 {}
  foreach landing $landings($net_name) {
    lassign $landing lx0 ly0 lx1 ly1
    if {$lx0 >= $sx0 && $lx1 <= $sx1 && $ly0 >= $sy0 && $ly1 <= $sy1} {
      if {$ly0 != $sy0 || $ly1 != $sy1} {
        error "memory_landings: landing at ($lx0 $ly0) is not the stripe's height"
      }
      set run_x0 [expr {$run_x0 == {} ? $lx0 : min($run_x0, $lx0)}]
      set run_x1 [expr {$run_x1 == {} ? $lx1 : max($run_x1, $lx1)}]
      incr covered
    }
  }
  if {$run_x0 == {}} {
    continue
  }

  if {$run_x1 - $run_x0 < $min_length} {
    set grow [expr {($min_length - ($run_x1 - $run_x0) + 1) / 2}]
    set run_x0 [expr {max($run_x0 - $grow, $sx0 + $end_margin)}]
    set run_x1 [expr {min($run_x0 + $min_length, $sx1 - $end_margin)}]
    set run_x0 [expr {min($run_x0, $run_x1 - $min_length)}]
    if {$run_x0 < $sx0 + $end_margin} {
      error "memory_landings: stripe at ($sx0 $sy0) is too short for a landing"
    }
    incr lengthened
  }

  if {![info exists swires($net_name)]} {
    set swires($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }
  odb::dbSBox_create $swires($net_name) $layer $run_x0 $sy0 $run_x1 $sy1 STRIPE
  incr shapes
}

# Every landing as tall as a stripe must sit on one
set stripe_tall 0
foreach net_name [array names landings] {
  foreach landing $landings($net_name) {
    if {[lindex $landing 3] - [lindex $landing 1] == round(0.096 * $dbu)} {
      incr stripe_tall
    }
  }
}
puts "memory_landings: $shapes shapes over $covered landings on [llength $stripes] stripes, $lengthened lengthened"
if {$shapes == 0 || $covered != $stripe_tall} {
  error "memory_landings: $covered of $stripe_tall stripe-height landings lie on a memory stripe"
}
