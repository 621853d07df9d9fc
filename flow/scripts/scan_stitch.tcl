# Scan chains stitched by location after global placement

set block [ord::get_db_block]

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The gate or port that drives a flop's clock pin before the tree is built
proc clock_group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops of one half band, in the given direction, with the flops of each clock
# gate kept together and the gates in the order of their mean position. Between
# two gates the tree leaves tens of ps of skew, which on a shift path from a late
# to an early branch took a hold buffer or two for every such step; with the
# chain kept inside one gate's flops it takes such a step only once a gate.
proc group_by_clock {items direction} {
  set sums [dict create]
  set members [dict create]
  foreach item $items {
    lassign $item inst x y group
    dict incr sums $group $y
    dict lappend members $group $item
  }
  set groups {}
  dict for {group members_of_group} $members {
    set mean [expr {double([dict get $sums $group]) / [llength $members_of_group]}]
    lappend groups [list $group $mean]
  }
  set ordered {}
  foreach entry [lsort -real -$direction -index 1 $groups] {
    set group [lindex $entry 0]
    lappend ordered {*}[lsort -integer -$direction -index 2 [dict get $members $group]]
  }
  return $ordered
}

proc port_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# SCAN_CHAINS gives each clock port the scan_in and scan_out bits of its chains (clk:0-7).
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  lassign [split $bits -] first_bit last_bit
  if {$last_bit eq ""} {
    set last_bit $first_bit
  }
  set chain_count [expr {$last_bit - $first_bit + 1}]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on clock $clock"
  }

  # Vertical bands of equal flop count, one a chain. A chain runs north along the
  # west half of its band and back south along the east half, so both its ends
  # lie near the scan ports on the south edge.
  set placed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y [clock_group_of $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set begin [expr {$chain * $total / $chain_count}]
    set end [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $placed $begin $end]
    set half [expr {[llength $band] / 2}]
    set north [group_by_clock [lrange $band 0 [expr {$half - 1}]] increasing]
    set south [group_by_clock [lrange $band $half end] decreasing]
    set order {}
    foreach item [concat $north $south] {
      lappend order [lindex $item 0]
    }

    # A chain must not end on the first stage of a synchronizer.
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
      if {![regexp {(^|[./])meta($|\$)} [[lindex $order $i] getName]]} {
        break
      }
    }
    if {$i != $last} {
      set keep [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $keep
    }

    set bit [expr {$first_bit + $chain}]
    set in_port [port_of $block "scan_in\[$bit\]"]
    set out_port [port_of $block "scan_out\[$bit\]"]

    # SDFH has only QN, so the data inverts at every stage of the chain.
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $net
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low; that tie is dropped once the chain drives the port.
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$old_net getITerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
    }

    # A buffer drives the port, so that the pin never loads the last flop's own fan-out.
    set last_flop [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $bit clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}

# supplies of the port buffers
global_connect

close $report
puts "scan_stitch: chains written to $::env(REPORTS_DIR)/scan_chains.txt"

# Scan enable tree
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE)} {
  source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
}
