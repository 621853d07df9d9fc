# Timing view of the placed partition for one corner, and its LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name re_match_$corner $::env(RESULTS_DIR)/re_match_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/re_match.lef
}
