# Checks of the top's grid after pdngen

source $::env(FLOW_SCRIPTS)/channel_supplies.tcl
source $::env(FLOW_SCRIPTS)/partition_landings.tcl
