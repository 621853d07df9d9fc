# Timing view of the routed partition for one corner, and its LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set corner $::env(ABSTRACT_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/re_match_abstract_$corner.spef
read_spef $::env(RESULTS_DIR)/re_match_abstract_$corner.spef

write_timing_model -library_name re_match_$corner $::env(RESULTS_DIR)/re_match_$corner.lib
# The LEF comes from the slow corner's session. The router's hook writes it with
# the partition's own shapes exact within reach of the edge, where the top routes
# to the pins, and the inside closed, since the top blocks M1 to M6 there itself.
# Grown to merge, the shapes had covered the whole column of edge pins on M4, and
# the top's router then found no access point on one of them (run r9).
if {$corner eq "slow"} {
  source $::env(ABSTRACT_LEF_TCL)
}
