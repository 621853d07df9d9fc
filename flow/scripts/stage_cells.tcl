# Instance names and masters of one saved stage, for scripts/added_cells.py
#
# Run by the flow's 'run' target with ODB_FILE and CELLS_REPORT.

read_db $::env(ODB_FILE)
set out [open $::env(CELLS_REPORT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
