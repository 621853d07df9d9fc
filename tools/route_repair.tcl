# Timing repair on extracted wires after detailed route, run as the flow's POST_DETAIL_ROUTE_TCL

# This is the last hold repair, on the wires that sign-off extracts, so it takes
# the level's derived margin (ROUTED_HOLD_MARGIN) and pads only the ends that miss
# it. Each round is routed and extracted again, and a round is kept only if it gains.
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
