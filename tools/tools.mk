# Tool names and their fixed options, included by flow/flow.mk

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The design's build-time macros (the extension width), from the design files
include $(TOOLS_DIR)/../designs/defines.mk

TOOL_THREADS ?= 8

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_DEFINES ?= $(DESIGN_DEFINES)
SYNTH_CMD = SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT)

# Place and route, also run as the flow's OPENROAD_EXE
PNR ?= laypnr
OPENROAD_EXE ?= $(shell command -v $(PNR))

# Hooks of the layout flow that use the router's own commands
PNR_ROUTE_HOOKS := $(TOOLS_DIR)/route_repair.tcl
PNR_GRT_HOOKS := $(TOOLS_DIR)/route_settings.tcl
PNR_ABSTRACT_LEF := $(TOOLS_DIR)/abstract_lef.tcl
PNR_FLOW_VARS = POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/route_repair.tcl PRE_GLOBAL_PLACE_TCL=$(TOOLS_DIR)/place_settings.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/route_settings.tcl
PNR_PLACE_HOOKS := $(TOOLS_DIR)/place_settings.tcl

# The tree builder spends skew on timing unless it is bounded. At the top that
# left the outer partitions' clock pins 110 ps before the inner ones.
PNR_FLOW_VARS_re_encoder = CTS_ARGS="-max_skew 40 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}" \
	POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/route_finish_top.tcl
PNR_ROUTE_HOOKS_re_encoder := $(TOOLS_DIR)/route_finish_top.tcl

# Simulation and equivalence
SIM ?= poppy
SIM_DEFINES ?= $(DESIGN_DEFINES)
export SIM_DEFINES
EQUIV ?= eqcheck
