# Setup misses of a saved stage by register, with their logic, wire and skew

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(ODB_FILE)]]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

report_failing_paths -format tsv -max_count 60 -file $::env(PATHS_REPORT)
