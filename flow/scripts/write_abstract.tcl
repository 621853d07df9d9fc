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
# The obstructions follow the partition's own shapes, grown to merge. Blocking
# whole layers also covered the edge pins, which the top could then reach only
# through the obstruction. The top blocks the inside of M1 to M6 itself.
if {$corner eq "slow"} {
  write_abstract_lef $::env(RESULTS_DIR)/re_match.lef
}
