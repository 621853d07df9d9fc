# Setup repair at placement, on estimated wires and ideal clocks

# The stock placement stage repairs slew and load only, so setup is repaired here,
# and the placed design shows what is left for the RTL to fix.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
