# Constraints of one mode, read on a routed level and written out flat

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
foreach {corner spef} $::env(VIEW_SPEF_FILES) {
  read_spef -corner $corner $spef
}

# Port budgets follow the routed tree only once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(VIEW_SDC)
