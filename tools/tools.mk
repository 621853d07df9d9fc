# Tool names and their fixed options, included by flow/flow.mk

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

TOOL_THREADS ?= 8

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_CMD = SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT)

# Place and route, also run as the flow's OPENROAD_EXE
PNR ?= laypnr
OPENROAD_EXE ?= $(shell command -v $(PNR))

# Simulation and equivalence
SIM ?= poppy
EQUIV ?= eqcheck
