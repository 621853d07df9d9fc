# re_match, the hardened partition placed four times at the top

export PLATFORM = asap7
export DESIGN_NAME = re_match
export DESIGN_NICKNAME = re_match

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/re_match

# Synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/re_match.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/re_match_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Libraries
MEMORIES = fakeram7_256x34 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_timing.tcl

# Floorplan
# outline.tcl sizes the outline from the netlist, 180 um tall, in whole sites,
# with the standard cells and taps at OUTLINE_UTILIZATION of the core less the
# memories and their halos. It places the memory columns and counts the taps
# as the later steps will (re_match_columns.tcl, tap_estimate.tcl). It is never
# narrower than the row of six memory columns needs: 109.1 um of memories, 14 um
# of halos, five logic strips of 3.5 um and the core margins make about 142 um.
# DIE_AREA and CORE_AREA hold the plan's outline until outline.tcl replaces them.
export OUTLINE_HEIGHT = 180
export OUTLINE_MIN_WIDTH = 142
# The specification's starting utilization. With even strips it overflowed in
# global route, 521 of 560 gcells in the strip between the west store pair and
# the copies (run r11); re_match_columns.tcl now gives that strip the largest
# share, and global route left 91 (run r12).
export OUTLINE_UTILIZATION = 52
export DIE_AREA = 0 0 142 180
export CORE_AREA = 0.864 1.08 141.136 178.92
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/re_match_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/re_match_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The tap step and the outline's tap estimate both take their distance from here.
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/re_match_pdn.tcl
# Joins the M4 pieces of the memory supply vias on each stripe, so that the
# partition's M4 is legal without the memories' layout (memory_landings.tcl).
export POST_PDN_TCL = $(FLOW_SCRIPTS)/memory_landings.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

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
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk:0-7
# scan_en gets its own placed buffer tree after the stitch (scan_enable_tree.tcl).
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

# Repair slew with room for the routed wires. The scan enable tree is built
# apart from this repair (scan_enable_tree.tcl), because the flow holds scan_en
# constant and its repair never sees that net's slew.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Route
# The level's global-route settings, sourced by the router's hook (tools/route_settings.tcl)
export LEVEL_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/re_match_route.tcl
# The repair after detailed route has margins of its own. Its hold margin covers
# the largest gap found between its extraction and the sign-off (6.8 ps) and the
# largest loss of a partition endpoint in flat timing (9.0 ps).
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 16

# Fill
# Decap cells are left out, because placed after detailed routing their M1 can
# break spacing to the wires already there.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
