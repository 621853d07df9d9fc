# Wire values of the top, read at the start of every stage

source $::env(FLOW_SCRIPTS)/stage_timing.tcl

# The platform gives the power layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
