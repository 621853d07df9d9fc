# Clock tree finish: memories onto the register tree, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach entry $::memory_clocks {
  lassign $entry name flops
  set memory [$block findInst $name]
  lassign [[$memory findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$memory findITerm clk] connect $leaf
  puts [format "cts_finish: %s on %s, %.1f um from %s" $name [$leaf getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

# Port budgets follow the tree, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
