# Buffer trees of scan_en and of the clock gates' test enable, built after the
# chains are stitched

# The flow's constraints hold scan_en at 0, so every repair sees a constant net.
# Placement then left a deep, sprawling tree that broke the slew limit once routed
# (0.48 ns against 0.32 at SS), and timing repair reshaped it for area. We take
# that tree out and build a placed one, split by location into quarters down to
# small leaves, and mark it dont_touch so that later repairs leave it alone.

# The flow sources this inside a procedure, so what the procedures below share
# lives in a namespace of its own.
namespace eval scan_tree {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  # Leaf size from the level's config (SCAN_LEAF_FANOUT loads within SCAN_LEAF_SPAN
  # um of width plus height, on SCAN_LEAF_CELL), sized by the specification's
  # section Sizes and margins.
  variable leaf_fanout $::env(SCAN_LEAF_FANOUT)
  variable leaf_span [expr {round($::env(SCAN_LEAF_SPAN) * $dbu)}]
  variable leaf_master [[ord::get_db] findMaster $::env(SCAN_LEAF_CELL)]
  variable branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  variable macro_boxes {}
  variable core [$block getCoreArea]
  variable margin [expr {2 * $dbu}]
  variable tree_buffers {}
  variable tree_nets {}
}
set block $scan_tree::block

# Existing buffers and inverter pairs below a net, and the loads behind them.
# Repair may have split a net with pairs of inverters, clock inverters among
# them (CKINVDC), so each load's parity is
# tracked and a load behind an odd number of them stops the script. The buffers
# and their nets are removed and the loads left unconnected.
proc scan_tree::take_loads {root_net} {
  set old_buffers {}
  set old_nets {}
  set loads {}
  set pending [list [list $root_net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next_parity [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
        lappend old_buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend old_nets [$output getNet]
            lappend pending [list [$output getNet] $next_parity]
          }
        }
      } elseif {$parity} {
        error "scan_enable_tree: [$inst getName] takes [$root_net getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  return [list $loads [llength $old_buffers]]
}

# Memory outlines, which no buffer may land on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend scan_tree::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc scan_tree::legal_point {x y} {
  variable macro_boxes
  variable core
  variable margin
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $margin : $x1 + $margin}]
    }
  }
  return [list $x $y]
}

proc scan_tree::span_of {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves of equal count, cut across the longer side
proc scan_tree::halves {items} {
  lassign [span_of $items] width height
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# One buffer for a group of loads or of lower buffers, at their centroid.
# Items are {iterm x y}. Returns the new buffer's input as an item.
proc scan_tree::drive {items master level} {
  variable block
  variable tree_buffers
  variable tree_nets
  set index [llength $tree_buffers]
  set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
  set net [odb::dbNet_create $block scan_en_net_${level}_$index]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item iterm x y
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  lassign [legal_point [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tree_buffers $buffer
  lappend tree_nets $net
  return [list [$buffer findITerm A] $x $y]
}

proc scan_tree::build {items level} {
  variable leaf_fanout
  variable leaf_span
  variable leaf_master
  variable branch_master
  lassign [span_of $items] width height
  if {[llength $items] <= $leaf_fanout && ($width + $height <= $leaf_span || [llength $items] < 2)} {
    return [drive $items $leaf_master $level]
  }
  # Over a wide span a branch drives two halves, so that no branch net reaches
  # far in four directions: a net to four quarters of the partition broke the
  # slew limit at its far ends (0.347 ns against 0.32 in run r10).
  set children {}
  foreach half [halves $items] {
    if {[llength $half] <= $leaf_fanout || [llength $half] < 2 || $width + $height > 2 * $leaf_span} {
      lappend children [build $half [expr {$level + 1}]]
      continue
    }
    foreach quarter [halves $half] {
      lappend children [build $quarter [expr {$level + 1}]]
    }
  }
  return [drive $children $branch_master $level]
}

# A tree for the loads of a net; returns the input item of its top buffer.
proc scan_tree::tree_for {loads} {
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $iterm $x $y]
  }
  return [build $items 1]
}

# The test enable of the clock gates: the gates take scan_en OR scan_mode, so the
# OR's output is a second high-fanout net that scan_en's tree does not reach. It
# is found from the gates' SE pins, up through buffers and inverters.
proc scan_tree::gate_enable_roots {} {
  variable block
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {!([string match BUF* $master] || [string match INV* $master])} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && [lsearch -exact $roots $net] < 0} {
      lappend roots $net
    }
  }
  return $roots
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_enable_tree: the design has no scan_en net"
}
set root_net [$enable_port getNet]
lassign [scan_tree::take_loads $root_net] loads old_count
set top [scan_tree::tree_for $loads]

# The port buffer stands at the pin and drives the top of the tree.
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_buffer [odb::dbInst_create $block $scan_tree::branch_master scan_en_buffer_0]
set port_net [odb::dbNet_create $block scan_en_net_0]
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $port_net
[lindex $top 0] connect $port_net
$port_buffer setLocation {*}[scan_tree::legal_point $port_x $port_y]
$port_buffer setPlacementStatus PLACED
lappend scan_tree::tree_buffers $port_buffer
lappend scan_tree::tree_nets $port_net
set load_count [llength $loads]
set root_nets [list $root_net]

# The clock gates' test-enable nets, each driven by its gate through a buffer
# beside it into the top of a tree of its own. A root that is a port or scan_en's own tree is left,
# as the first tree already reached it.
foreach gate_root [scan_tree::gate_enable_roots] {
  if {[lsearch -exact $scan_tree::tree_nets $gate_root] >= 0 || [$gate_root getName] eq [$root_net getName]} {
    continue
  }
  if {[$gate_root getFirstOutput] eq "NULL"} {
    error "scan_enable_tree: the clock gates' test enable [$gate_root getName] has no driving cell"
  }
  lassign [scan_tree::take_loads $gate_root] gate_loads gate_old
  set gate_top [scan_tree::tree_for $gate_loads]
  # A buffer beside the driving gate takes the wire to the top of the tree: the
  # OR2 alone, driving it across the partition, left 0.331 ns of slew at the
  # top buffer's input (run r14).
  set driver [[$gate_root getFirstOutput] getInst]
  set index [llength $scan_tree::tree_buffers]
  set root_buffer [odb::dbInst_create $block $scan_tree::branch_master scan_en_buffer_0_$index]
  set root_net_out [odb::dbNet_create $block scan_en_net_0_$index]
  [$root_buffer findITerm A] connect $gate_root
  [$root_buffer findITerm Y] connect $root_net_out
  [lindex $gate_top 0] connect $root_net_out
  $root_buffer setLocation {*}[scan_tree::legal_point {*}[$driver getLocation]]
  $root_buffer setPlacementStatus PLACED
  lappend scan_tree::tree_buffers $root_buffer
  lappend scan_tree::tree_nets $root_net_out
  lappend root_nets $gate_root
  incr old_count $gate_old
  incr load_count [llength $gate_loads]
  puts "scan_enable_tree: [llength $gate_loads] loads of [$gate_root getName] on a tree of their own"
}

foreach inst $scan_tree::tree_buffers {
  $inst setDoNotTouch 1
}
foreach net [concat $root_nets $scan_tree::tree_nets] {
  $net setDoNotTouch 1
}
global_connect

# Every load must hang on a new tree, with no net above its bound.
set reached 0
foreach net [concat $root_nets $scan_tree::tree_nets] {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr reached
      }
    }
  }
  if {$fanout > $scan_tree::leaf_fanout} {
    error "scan_enable_tree: [$net getName] drives $fanout pins"
  }
}
if {$reached != $load_count} {
  error "scan_enable_tree: $load_count loads, $reached on the new trees"
}
puts "scan_enable_tree: $old_count buffers replaced by [llength $scan_tree::tree_buffers] for $load_count loads"
