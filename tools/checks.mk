# Project checks beyond sign-off, on the newest layout of each level: make -f tools/checks.mk checks

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

CHECKS_ROOT := $(abspath $(TOOLS_DIR)/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECK_THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_ROUTER = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)
SIMULATE := $(TOOLS_DIR)/simulate.sh

# Design
MEMORIES := fakeram7_256x34 fakeram_256x128 fakeram7_64x256
MEMORY_MODELS := $(addprefix $(CHECKS_ROOT)/rtl/models/,$(addsuffix .v,$(MEMORIES)))
PARTITIONS := u_match_west_outer u_match_west_inner u_match_east_inner u_match_east_outer

# Layouts
# Each level's newest saved stage, which may be overridden on the command line
# (MATCH_LAYOUT, MATCH_SPEF, MATCH_CHAINS and the ENCODER_ names). A DEF needs the
# LEF files below. Stages from 4_cts on have a clock tree.
STAGES := 6_final 5_route 4_cts 3_place 2_floorplan
newest = $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(STAGES)))))
stage_of = $(basename $(notdir $(1)))
has_tree = $(filter 4_% 5_% 6_%,$(call stage_of,$(1)))

MATCH_BASE := $(CHECKS_ROOT)/build/flow/re_match/results/asap7/re_match/base
MATCH_LAYOUT ?= $(call newest,$(MATCH_BASE))
MATCH_START ?= $(MATCH_BASE)/2_floorplan.odb
MATCH_SPEF ?= $(wildcard $(MATCH_BASE)/6_final.spef)
MATCH_CHAINS ?= $(CHECKS_ROOT)/build/flow/re_match/reports/asap7/re_match/base/scan_chains.txt

ENCODER_BASE := $(CHECKS_ROOT)/build/flow/re_encoder/results/asap7/re_encoder/base
ENCODER_LAYOUT ?= $(call newest,$(ENCODER_BASE))
ENCODER_START ?= $(ENCODER_BASE)/2_floorplan.odb
ENCODER_SPEF ?= $(wildcard $(ENCODER_BASE)/6_final.spef)
ENCODER_CHAINS ?= $(CHECKS_ROOT)/build/flow/re_encoder/reports/asap7/re_encoder/base/scan_chains.txt

CLOCK_TREE ?= $(if $(and $(call has_tree,$(MATCH_LAYOUT)),$(call has_tree,$(ENCODER_LAYOUT))),1,0)

LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MEMORIES))) $(MATCH_BASE)/re_match.lef

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MEMORIES="$(MEMORIES)" PARTITIONS="$(PARTITIONS)" \
	LEF_FILES="$(LEF_FILES)" FLOW_SCRIPTS=$(CHECKS_ROOT)/flow/scripts

# Netlist and estimated parasitics of each layout. A netlist given on the command
# line (MATCH_NETLIST_FILE, ENCODER_NETLIST_FILE) is taken as it is.
MATCH_FLAT := $(CHECKS_BUILD)/re_match/$(call stage_of,$(MATCH_LAYOUT))
ENCODER_FLAT := $(CHECKS_BUILD)/re_encoder/$(call stage_of,$(ENCODER_LAYOUT))
MATCH_NETLIST_FILE ?= $(MATCH_FLAT).v
ENCODER_NETLIST_FILE ?= $(ENCODER_FLAT).v
MATCH_ESTIMATE ?= $(MATCH_FLAT).spef
ENCODER_ESTIMATE ?= $(ENCODER_FLAT).spef

views = $(if $(1),,echo "$(4) has no layout under build/flow yet"; exit 1;) \
	mkdir -p $(dir $(2)) && \
	$(CHECK_ENV) LAYOUT=$(1) NETLIST=$(2).v SPEF_ESTIMATE=$(2).spef WIRE_RC_FILE=$(3) \
	$(CHECK_ROUTER) $(CHECK_SCRIPTS)/layout_views.tcl > $(2).log 2>&1 || \
	{ tail -n 3 $(2).log; echo "no netlist from layout '$(1)'"; exit 1; }

# The chain report is written with the placement, so a newer one means a newer layout.
$(MATCH_FLAT).v: $(MATCH_LAYOUT) $(wildcard $(MATCH_CHAINS)) $(CHECK_SCRIPTS)/layout_views.tcl
	$(call views,$(MATCH_LAYOUT),$(MATCH_FLAT),$(CHECKS_ROOT)/flow/scripts/stage_timing.tcl,re_match)

$(ENCODER_FLAT).v: $(ENCODER_LAYOUT) $(wildcard $(ENCODER_CHAINS)) $(CHECK_SCRIPTS)/layout_views.tcl
	$(call views,$(ENCODER_LAYOUT),$(ENCODER_FLAT),$(CHECKS_ROOT)/flow/scripts/re_encoder_timing.tcl,re_encoder)

.PHONY: checks check-flat-timing check-clock-tree check-targets check-targets-re_match \
	check-targets-re_encoder check-scan-shift check-scan-shift-re_match check-scan-shift-re_encoder check-xprop

checks: check-flat-timing check-clock-tree check-targets check-scan-shift check-xprop

# Flat timing and clock tree
CLOCK_INSERTION_LIMIT := 590
CLOCK_SKEW_LIMIT := 100
REPORTS := $(CHECKS_BUILD)/reports
HIDDEN_LINES := '^read\|^\[WARNING STA-9719\]'
# A file for the hold slack of every endpoint in flat timing (make margin-gaps), or none
FLAT_ENDPOINTS ?=
# Flat timing fails on estimated parasitics or ideal clocks unless this is 1, which
# serves a look at layouts before routing and is never used by make signoff
FLAT_ALLOW_ESTIMATES ?= 0

FLAT_ENV = $(CHECK_ENV) CONSTRAINTS_DIR=$(CHECKS_ROOT)/constraints CLOCK_TREE=$(CLOCK_TREE) REPORT_DIR=$(REPORTS) \
	FLAT_ALLOW_ESTIMATES=$(FLAT_ALLOW_ESTIMATES) \
	TOP_NETLIST=$(ENCODER_NETLIST_FILE) TOP_SPEF="$(ENCODER_SPEF)" TOP_SPEF_ESTIMATE=$(ENCODER_ESTIMATE) \
	TOP_STAGE=re_encoder:$(call stage_of,$(ENCODER_LAYOUT)) \
	PARTITION_NETLIST=$(MATCH_NETLIST_FILE) PARTITION_SPEF="$(MATCH_SPEF)" PARTITION_SPEF_ESTIMATE=$(MATCH_ESTIMATE) \
	PARTITION_STAGE=re_match:$(call stage_of,$(MATCH_LAYOUT))

check-flat-timing: $(MATCH_NETLIST_FILE) $(ENCODER_NETLIST_FILE)
	mkdir -p $(REPORTS)
	$(FLAT_ENV) FLAT_ENDPOINTS=$(FLAT_ENDPOINTS) $(CHECK_ROUTER) $(CHECK_SCRIPTS)/flat_timing.tcl 2>&1 | tee $(REPORTS)/flat_timing.log \
		| grep -v $(HIDDEN_LINES)

check-clock-tree: $(MATCH_NETLIST_FILE) $(ENCODER_NETLIST_FILE)
	mkdir -p $(REPORTS)
	$(FLAT_ENV) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(CHECK_ROUTER) $(CHECK_SCRIPTS)/clock_tree.tcl 2>&1 | tee $(REPORTS)/clock_tree.log \
		| grep -v $(HIDDEN_LINES)

# Utilization at the floorplan, within 0.2 points of the starting targets, and SLVT
# share of the newest layout
MATCH_UTILIZATION_TARGET := 52
SPINE_UTILIZATION_TARGET := 54
SLVT_SHARE_LIMIT := 28

check-targets: check-targets-re_match check-targets-re_encoder

check-targets-re_match:
	$(CHECK_ENV) LAYOUT=$(MATCH_START) UTILIZATION_TARGET=$(MATCH_UTILIZATION_TARGET) \
		$(CHECK_ROUTER) $(CHECK_SCRIPTS)/targets.tcl
	$(CHECK_ENV) LAYOUT=$(MATCH_LAYOUT) SLVT_LIMIT=$(SLVT_SHARE_LIMIT) $(CHECK_ROUTER) $(CHECK_SCRIPTS)/targets.tcl

check-targets-re_encoder:
	$(CHECK_ENV) LAYOUT=$(ENCODER_START) UTILIZATION_TARGET=$(SPINE_UTILIZATION_TARGET) \
		$(CHECK_ROUTER) $(CHECK_SCRIPTS)/targets.tcl
	$(CHECK_ENV) LAYOUT=$(ENCODER_LAYOUT) SLVT_LIMIT=$(SLVT_SHARE_LIMIT) $(CHECK_ROUTER) $(CHECK_SCRIPTS)/targets.tcl

# Netlist simulations
SIM_ENV = SIMULATE=$(SIMULATE) SIM_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	MEMORIES="$(MEMORIES)" MEMORY_MODELS="$(MEMORY_MODELS)" PARTITIONS="$(PARTITIONS)"

check-scan-shift: check-scan-shift-re_match check-scan-shift-re_encoder

check-scan-shift-re_match: $(MATCH_NETLIST_FILE)
	$(SIM_ENV) NETLIST=$(MATCH_NETLIST_FILE) CHAINS=$(MATCH_CHAINS) \
		$(CHECK_SCRIPTS)/scan_shift.sh re_match $(CHECKS_BUILD)/scan_shift/re_match

check-scan-shift-re_encoder: $(MATCH_NETLIST_FILE) $(ENCODER_NETLIST_FILE)
	$(SIM_ENV) NETLIST=$(ENCODER_NETLIST_FILE) CHAINS=$(ENCODER_CHAINS) \
		PARTITION_NETLIST=$(MATCH_NETLIST_FILE) PARTITION_CHAINS=$(MATCH_CHAINS) \
		$(CHECK_SCRIPTS)/scan_shift.sh re_encoder $(CHECKS_BUILD)/scan_shift/re_encoder

check-xprop: $(MATCH_NETLIST_FILE) $(ENCODER_NETLIST_FILE)
	$(SIM_ENV) NETLIST=$(ENCODER_NETLIST_FILE) PARTITION_NETLIST=$(MATCH_NETLIST_FILE) \
		$(CHECK_SCRIPTS)/xprop.sh $(CHECKS_BUILD)/xprop
