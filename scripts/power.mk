# Power of the routed levels at TT from the sign-off runs' activities: make -f scripts/power.mk power-tt

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# The constraints take their mode from SIGNOFF_MODE where it is set, which
# would override the func file that each run reads.
unexport SIGNOFF_MODE

POWER_ROOT := $(abspath $(TOOLS_DIR)/..)
POWER_BUILD ?= $(POWER_ROOT)/build/power
POWER_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(POWER_ROOT)/build/flow
SIGNOFF_BUILD := $(POWER_ROOT)/build/signoff

POWER_TIMER = $(PNR) -exit -no_splash -threads $(POWER_THREADS)

# Library sets as the flow names them
flow_list = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(POWER_ROOT)/flow/$(1)/config.mk print-$(2) | sed -n 's/^$(2): //p')

# The sign-off configuration of the partition carries each 256x128 memory at
# 3.0 mW, 0.18 mW over what its Liberty gives.
MATCH_MACRO_MW := fakeram_256x128 0.18

# $(call power_run,LEVEL,CORNER,LIBERTY,MACRO_MW)
power_run = mkdir -p $(POWER_BUILD) && \
	POWER_TOP=$(1) POWER_CORNER=$(2) POWER_LIBERTY="$(3)" POWER_MACRO_MW="$(4)" \
	POWER_NETLIST=$(FLOW_BUILD)/$(1)/final/$(1).v POWER_SPEF=$(SIGNOFF_BUILD)/$(1)/parasitics/$(2).spef \
	POWER_SDC=$(POWER_ROOT)/constraints/$(1)_func.sdc POWER_ACTIVITY=$(SIGNOFF_BUILD)/$(1)/activity/activity.tcl \
	$(POWER_TIMER) $(POWER_ROOT)/scripts/power_tt.tcl 2>&1 | tee $(POWER_BUILD)/$(1)_$(2).log

.PHONY: power-tt power-tt-re_match power-tt-re_encoder power-ss-re_match power-ss-re_encoder

power-tt: power-tt-re_match power-tt-re_encoder

power-tt-re_match:
	$(call power_run,re_match,TT,$(call flow_list,re_match,TYPICAL_LIB_FILES),$(MATCH_MACRO_MW))

# The same estimate at the sign-off's corner, to compare with its figure
power-ss-re_match:
	$(call power_run,re_match,SS,$(call flow_list,re_match,SLOW_LIB_FILES),$(MATCH_MACRO_MW))

# At the top each partition is a Liberty model with no power of its own, so the
# figure is that of the spine, the channels and the staging memories.
power-tt-re_encoder:
	$(call power_run,re_encoder,TT,$(call flow_list,re_encoder,TC_NLDM_LIB_FILES) \
		$(call flow_list,re_encoder,ADDITIONAL_LIBS) $(FLOW_BUILD)/re_match/views/re_match_TT.lib,)

power-ss-re_encoder:
	$(call power_run,re_encoder,SS,$(call flow_list,re_encoder,SLOW_LIB_FILES),)
