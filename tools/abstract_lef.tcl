# Partition LEF for the top, sourced by flow/scripts/write_abstract.tcl in the
# router's session. Shapes stay exact (-bloat_factor 0) within 1.5 um of the edge,
# more than the 1 um by which the top's blockages stop short of it, and the
# inside of each busy layer is closed (-edge_detail, an option of the router's own).
write_abstract_lef -bloat_factor 0 -edge_detail 1.5 $::env(RESULTS_DIR)/re_match.lef
