# Timing model and parasitics of a routed level, with one corner loaded

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
