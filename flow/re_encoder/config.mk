# re_encoder, the top level: spine column between two mirrored pairs of re_match

export PLATFORM = asap7
export DESIGN_NAME = re_encoder
export DESIGN_NICKNAME = re_encoder

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/re_encoder
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/re_match/views

# Synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/re_encoder.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/re_encoder_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Libraries
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION_VIEWS)/re_match.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/re_match_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/re_match_FF.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/re_encoder_timing.tcl

# Floorplan
# One row, west to east: outer, inner, spine column, inner, outer. The partitions
# stand on a 10 um channel along the south edge, 5.4 um apart. The spine column is
# sized in re_encoder_outline.tcl, in whole sites, for 54% of its free area with
# the taps that the tap step will place in it, but never below the plan's 51 um,
# as a staging memory with its halos and an 8 um logic strip on its pin side
# already take 47 um. DIE_AREA and CORE_AREA hold the plan's outline
# until the script replaces them.
export SPINE_UTILIZATION = 54
export SPINE_MIN_WIDTH = 51
export PARTITION_CHANNEL = 5.4
export SOUTH_CHANNEL = 10
export EDGE_MARGIN = 1.08
# Rows between each outer partition and the die edge, for the tie cells of the
# outer partitions' unused relay_res_in pins. With none there, the ties stood in
# the south channel about 130 um from the pins, whose wires then broke the slew
# limit (0.316 ns against 0.280 ns in run r6). Less the partition's 1 um halo,
# 5.4 um leaves 4.4 um of rows, wider than the 3.6 um between M9 straps of one
# net, so the strip's grid always reaches M9.
export OUTER_STRIP = 5.4
export DIE_AREA = 0 0 665 191.16
export CORE_AREA = 1.08 1.08 663.92 190.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/re_encoder_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/re_encoder_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/re_encoder_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The tap step and the outline's tap estimate both take their distance from here.
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/re_encoder_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/re_encoder_grid_checks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
# Timing-driven placement leaves the netlist alone, and the repairs behind it
# buffer the finished placement. In release 1.3 it kept the buffers of its passes
# at 30% and 18% overflow (1,319 in the partition, 1,366 at the top).
export GPL_KEEP_OVERFLOW = 0
# Port buffers of the cell that the flow chose before the delay cells were let
# through (the smallest usable buffer is now a delay cell).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/re_encoder_place.tcl
export SCAN_CHAINS = clk:32-39 pclk:40-40
# scan_en and the clock gates' test enable get placed buffer trees after the
# stitch (scan_enable_tree.tcl), as in the partition. The flow holds both
# constant, so its repair never sees their slew. The test enable's tree from
# timing repair was at 0.314 ns in run r44, against the 0.32 ns limit, and at
# 0.345 ns once the top's grid was redrawn.
export SCAN_ENABLE_TREE = 1
# Leaves of those trees: scan_en and the test enable are constant in both sign-off
# modes, so only the 320 ps slew limit (less the 20% margin) binds them, and a
# BUFx12f leaf with 48 loads over 60 um reads about 150 ps at SS (specification,
# section Sizes and margins).
export SCAN_LEAF_FANOUT = 48
export SCAN_LEAF_SPAN = 60
export SCAN_LEAF_CELL = BUFx12f_ASAP7_75t_R
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
# Hold margins (specification, section Sizes and margins): before detailed route
# the estimates err by tens of ps either way, so those repairs mend only the ends
# that miss and pad none; the repair on the routed wires takes the margin.
export HOLD_SLACK_MARGIN = -1

# Route
# The level's global-route settings, sourced by the router's hook (tools/route_settings.tcl)
export LEVEL_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/re_encoder_blockages.tcl
# The repair after detailed route has margins of its own. Its hold margin covers
# the largest gap found between its extraction and the sign-off (5.6 ps) and the
# largest loss of a top endpoint in flat timing (9.3 ps).
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 15

# Fill
# Decap cells are left out, because placed after detailed routing their M1 can
# break spacing to the wires already there.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# GDS
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/re_match/final/re_match.gds

# Repair slew with room for the routed wires, as in the partition
export SLEW_MARGIN = 20
