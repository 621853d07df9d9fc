# Router settings of the global-route stage, run as the flow's PRE_GLOBAL_ROUTE_TCL

# The stage's setup repair (the flow's repair_timing_helper) sizes every cell
# together when timing is nearly met (RSZ-9969), and in release 1.3 that rebuilt
# hundreds of cones on paths that met, for tens of failing endpoints. -few_cells
# keeps it to the cells of the failing paths.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -few_cells {*}$args
  }
}

# The level's own global-route settings
source $::env(LEVEL_GLOBAL_ROUTE_TCL)
