# Clock tree finish: timing repair with the tree built

# The memory clock buffers of cts_setup.tcl stay as they are, to keep the memories
# balanced with the registers through the later repairs.
set_dont_touch [get_cells clkbuf_memory_*]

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
