# DEF of a saved stage, for the open viewers and checks
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
