# Clock tree finish: memories clocked one level early, then timing repair with the tree built

# Memories one level early
# The fakeram inputs ask 50 ps of hold, and in release 1.3 one hold cell in three
# (partition) and one in three (top) sat on a memory input, nearly all of them
# single cells that a few picoseconds more would have spared. The same inputs had
# 74 ps or more of setup slack, and the memories' outputs feed registers. So each
# memory's own clock buffer (cts_setup.tcl) is moved from its leaf net to the net
# that drives that leaf buffer, which clocks the memory one buffer earlier than
# the registers beside it. A buffer on a net that no clock buffer drives stays.
set block [ord::get_db_block]
set early 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_memory_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set leaf_net [$input getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match clkbuf* [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set parent_net [[$leaf findITerm A] getNet]
  if {$parent_net eq "NULL"} {
    continue
  }
  $input disconnect
  $input connect $parent_net
  incr early
}
puts "cts_finish: $early memory clock buffers moved one level up the tree"

# The memory clock buffers stay as they are through the later repairs.
set_dont_touch [get_cells clkbuf_memory_*]

# Port budgets follow the tree, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -skip_pin_swap
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
