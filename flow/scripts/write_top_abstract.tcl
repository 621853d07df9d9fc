# Abstract of the routed top, every layer in use closed over the die
read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
