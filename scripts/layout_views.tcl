# Netlist and estimated parasitics of a saved layout

source [file join [file dirname [info script]] flat_design.tcl]

set layout $::env(LAYOUT)
require_file $layout "layout"

foreach file [concat [kit_libraries SS] [memory_libraries]] {
  read_liberty $file
}

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)

source $::env(WIRE_RC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_ESTIMATE)
