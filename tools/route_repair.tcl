# Timing repair on extracted wires after detailed route, run as the flow's POST_DETAIL_ROUTE_TCL

# On extracted wires the freshly routed partition held hold by only 5 ps at the
# fast corner, against a 15 ps margin. Each round is routed and extracted again,
# and a round is kept only if it gains.
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
