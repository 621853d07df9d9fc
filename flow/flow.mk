# Layout flow of both levels, run from the project root: make -f flow/flow.mk TARGET

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
ifndef TOOLS_DIR
include $(ROOT)/tools/tools.mk
endif

FLOW_BUILD := $(ROOT)/build/flow
LAYOUT_SCRIPTS := $(ROOT)/flow/scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LAYOUT_VIEWER ?= $(shell command -v openroad)

# Cells kept out of the layout steps. The platform sets its own list after the
# design's config, so this one goes on the flow's command line. The platform bars
# every fractional-drive cell (*xp*); of those, the delay cells HB1xp67 to HB4xp67
# are let through for hold repair, where one of them gives up to three times the
# delay of a BUFx2 for 1.4 times its area at the fast corner.
FLOW_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
	DFFHQx4* DFFLQx4* DFFLQN*

# One flow call for a level: $(call orfs,LEVEL,SDC) TARGETS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOOL_THREADS) \
	SDC_FILE=$(2) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS) $(PNR_FLOW_VARS_$(1))

# A stage runs again when the content of its inputs changes. Its stamp holds the
# hash of its input files $(2) and settings $(3), and is rewritten only when that
# hash changes, so make's date check follows content alone. Each stamp rule runs
# every time, after the stage before it.
define content_stamp
	mkdir -p $(dir $(1))
	{ echo "$(3)"; sha256sum $(2) | cut -d' ' -f1; } | sha256sum > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# re_match

MATCH := $(FLOW_BUILD)/re_match
MATCH_RESULTS := $(MATCH)/results/asap7/re_match/base
MATCH_REPORTS := $(MATCH)/reports/asap7/re_match/base
MATCH_CONFIG := $(ROOT)/flow/re_match/config.mk
MATCH_SDC ?= $(ROOT)/constraints/re_match_func.sdc
MATCH_SDC_FILES = $(sort $(MATCH_SDC) $(wildcard $(dir $(MATCH_SDC))re_match*.sdc))
MATCH_RTL ?= $(ROOT)/rtl/re_pkg.sv $(sort $(wildcard $(ROOT)/rtl/re_match*.sv)) \
	$(addprefix $(ROOT)/rtl/,re_sram_256x34.sv re_sram_256x128.sv re_sram_64x256.sv re_clock_gate.sv re_sync.sv)
MATCH_NETLIST := $(MATCH)/synth/re_match.v

MATCH_FLOORPLAN_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,outline.tcl re_match_columns.tcl tap_estimate.tcl taps.tcl \
	re_match_pins.tcl re_match_macros.tcl re_match_pdn.tcl memory_stripes.tcl memory_landings.tcl scan_swap.tcl stage_timing.tcl)
MATCH_PLACE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,scan_stitch.tcl scan_enable_tree.tcl place_repair.tcl stage_timing.tcl) \
	$(PNR_PLACE_HOOKS)

.PHONY: synth-re_match floorplan-re_match place-re_match abstract-re_match check-re_match

synth-re_match: $(MATCH_NETLIST)
floorplan-re_match: $(MATCH_RESULTS)/2_floorplan.def
place-re_match: $(MATCH)/place/re_match.def $(MATCH_REPORTS)/3_place_timing.txt $(MATCH_REPORTS)/3_place_paths.tsv \
	$(MATCH)/3_place.png
abstract-re_match: $(MATCH)/views/re_match.lef $(MATCH)/views/re_match_SS.lib $(MATCH)/views/re_match_TT.lib $(MATCH)/views/re_match_FF.lib

$(MATCH)/stamps/synth: FORCE
	$(call content_stamp,$@,$(MATCH_RTL) $(MATCH_SDC_FILES) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DEFINES))

$(MATCH_NETLIST): $(MATCH)/stamps/synth
	mkdir -p $(@D)
	$(SYNTH_CMD) re_match $(MATCH_SDC) $@ $(@D) $(MATCH_RTL) 2>&1 | tee $(@D)/synth.log

$(MATCH)/stamps/floorplan: FORCE | $(MATCH_NETLIST)
	$(call content_stamp,$@,$(MATCH_NETLIST) $(MATCH_SDC_FILES) $(MATCH_CONFIG) $(MATCH_FLOORPLAN_SCRIPTS),$(FLOW_DONT_USE))

$(MATCH_RESULTS)/2_floorplan.odb: $(MATCH)/stamps/floorplan
	$(call orfs,re_match,$(MATCH_SDC)) do-yosys do-1_synth do-floorplan

$(MATCH)/stamps/place: FORCE | $(MATCH_RESULTS)/2_floorplan.odb
	$(call content_stamp,$@,$(MATCH_RESULTS)/2_floorplan.odb $(MATCH_CONFIG) $(MATCH_PLACE_SCRIPTS),$(FLOW_DONT_USE))

$(MATCH_RESULTS)/3_place.odb: $(MATCH)/stamps/place
	$(call orfs,re_match,$(MATCH_SDC)) do-place

# Views of each saved stage
$(MATCH_RESULTS)/%.def: $(MATCH_RESULTS)/%.odb $(LAYOUT_SCRIPTS)/write_def.tcl
	$(call orfs,re_match,$(MATCH_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_def.tcl \
		ODB_FILE=$< DEF_FILE=$@ RUN_LOG_NAME_STEM=$*_def

$(MATCH_REPORTS)/3_place_timing.txt: $(MATCH_RESULTS)/3_place.odb $(LAYOUT_SCRIPTS)/report_timing.tcl
	$(call orfs,re_match,$(MATCH_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/report_timing.tcl \
		ODB_FILE=$< TIMING_REPORT=$@ RUN_LOG_NAME_STEM=3_place_timing

$(MATCH_REPORTS)/3_place_paths.tsv: $(MATCH_RESULTS)/3_place.odb $(TOOLS_DIR)/failing_paths.tcl
	$(call orfs,re_match,$(MATCH_SDC)) run RUN_SCRIPT=$(TOOLS_DIR)/failing_paths.tcl \
		ODB_FILE=$< PATHS_REPORT=$@ RUN_LOG_NAME_STEM=3_place_paths

$(MATCH)/%.png: $(MATCH_RESULTS)/%.def $(LAYOUT_SCRIPTS)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,re_match,$(MATCH_SDC)) run \
		OPENROAD_EXE=$(LAYOUT_VIEWER) RUN_SCRIPT=$(LAYOUT_SCRIPTS)/layout_image.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ RUN_LOG_NAME_STEM=$*_image

# Abstract of the routed partition, one session a corner
MATCH_ABSTRACT_SDC := $(MATCH)/abstract/re_match_abstract.sdc

$(MATCH_ABSTRACT_SDC): $(MATCH_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

$(MATCH_RESULTS)/re_match_%.lib: $(MATCH_RESULTS)/6_final.odb $(MATCH_ABSTRACT_SDC) $(LAYOUT_SCRIPTS)/write_abstract.tcl \
		$(PNR_ABSTRACT_LEF)
	$(call orfs,re_match,$(MATCH_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_abstract.tcl CORNERS=$* \
		ODB_FILE=$< ABSTRACT_SDC=$(MATCH_ABSTRACT_SDC) ABSTRACT_CORNER=$* RUN_LOG_NAME_STEM=abstract_$* \
		ABSTRACT_LEF_TCL=$(PNR_ABSTRACT_LEF)

# Copies under the names that sign-off and the top read
$(MATCH)/place/re_match.def: $(MATCH_RESULTS)/3_place.def
	mkdir -p $(@D)
	cp $< $@

# The slow corner's session also writes the LEF. Its edge pins then take the
# wire stubs that it wrote as obstructions.
$(MATCH)/views/re_match.lef: $(MATCH_RESULTS)/re_match_slow.lib $(MATCH_RESULTS)/6_final.gds \
		$(LAYOUT_SCRIPTS)/abstract_pins.py
	mkdir -p $(@D)
	klayout -zz -rd tech_file=$(MATCH)/objects/asap7/re_match/base/klayout.lyt \
		-rd in_def=$(MATCH_RESULTS)/6_final.def -rd in_lef=$(MATCH_RESULTS)/re_match.lef -rd out_lef=$@ \
		-r $(LAYOUT_SCRIPTS)/abstract_pins.py

$(MATCH)/views/re_match_SS.lib: $(MATCH_RESULTS)/re_match_slow.lib
	mkdir -p $(@D)
	cp $< $@

$(MATCH)/views/re_match_TT.lib: $(MATCH_RESULTS)/re_match_typical.lib
	mkdir -p $(@D)
	cp $< $@

$(MATCH)/views/re_match_FF.lib: $(MATCH_RESULTS)/re_match_fast.lib
	mkdir -p $(@D)
	cp $< $@

# Floorplan and scan targets, checked on the floorplan and on the placement
floorplan_check = $(call orfs,$(1),$(2)) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
	RUN_SCRIPT=$(ROOT)/flow/check_floorplan.tcl CHECK_LEVEL=$(1) CHECK_CONFIG=$(ROOT)/flow/$(1)/config.mk

check-re_match: $(MATCH_RESULTS)/2_floorplan.def $(MATCH_RESULTS)/3_place.def
	$(call floorplan_check,re_match,$(MATCH_SDC)) DEF_FILE=$(MATCH_RESULTS)/2_floorplan.def RUN_LOG_NAME_STEM=check_2_floorplan
	$(call floorplan_check,re_match,$(MATCH_SDC)) DEF_FILE=$(MATCH_RESULTS)/3_place.def RUN_LOG_NAME_STEM=check_3_place

# ---------------------------------------------------------------------------
# re_encoder, with the placed partition as a macro

ENCODER := $(FLOW_BUILD)/re_encoder
ENCODER_RESULTS := $(ENCODER)/results/asap7/re_encoder/base
ENCODER_REPORTS := $(ENCODER)/reports/asap7/re_encoder/base
ENCODER_CONFIG := $(ROOT)/flow/re_encoder/config.mk
ENCODER_SDC ?= $(ROOT)/constraints/re_encoder_func.sdc
ENCODER_SDC_FILES = $(sort $(ENCODER_SDC) $(wildcard $(dir $(ENCODER_SDC))re_encoder*.sdc))
ENCODER_RTL ?= $(ROOT)/rtl/re_pkg.sv $(filter-out $(ROOT)/rtl/re_pkg.sv $(ROOT)/rtl/re_match%,$(sort $(wildcard $(ROOT)/rtl/re_*.sv)))
ENCODER_NETLIST := $(ENCODER)/synth/re_encoder.v
MATCH_VIEWS := $(MATCH)/views/re_match.lef $(MATCH)/views/re_match_SS.lib $(MATCH)/views/re_match_TT.lib $(MATCH)/views/re_match_FF.lib

ENCODER_FLOORPLAN_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,re_encoder_outline.tcl tap_estimate.tcl taps.tcl re_encoder_pins.tcl \
	re_encoder_macros.tcl re_encoder_pdn.tcl partition_columns.tcl re_encoder_grid_checks.tcl channel_supplies.tcl \
	partition_landings.tcl re_encoder_timing.tcl scan_swap.tcl stage_timing.tcl)
ENCODER_PLACE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,scan_stitch.tcl scan_enable_tree.tcl re_encoder_place.tcl \
	place_repair.tcl re_encoder_timing.tcl stage_timing.tcl) $(PNR_PLACE_HOOKS)

.PHONY: synth-re_encoder floorplan-re_encoder place-re_encoder check-re_encoder

synth-re_encoder: $(ENCODER_NETLIST)
floorplan-re_encoder: $(ENCODER_RESULTS)/2_floorplan.def
place-re_encoder: $(ENCODER_RESULTS)/3_place.def $(ENCODER_REPORTS)/3_place_timing.txt $(ENCODER_REPORTS)/3_place_paths.tsv \
	$(ENCODER)/3_place.png

$(ENCODER)/stamps/synth: FORCE | $(MATCH_VIEWS)
	$(call content_stamp,$@,$(ENCODER_RTL) $(ENCODER_SDC_FILES) $(MATCH)/views/re_match_SS.lib $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DEFINES))

$(ENCODER_NETLIST): $(ENCODER)/stamps/synth
	mkdir -p $(@D)
	SYNTH_BLOCK_LIBS=$(MATCH)/views/re_match_SS.lib \
		$(SYNTH_CMD) re_encoder $(ENCODER_SDC) $@ $(@D) $(ENCODER_RTL) 2>&1 | tee $(@D)/synth.log

$(ENCODER)/stamps/floorplan: FORCE | $(ENCODER_NETLIST)
	$(call content_stamp,$@,$(ENCODER_NETLIST) $(ENCODER_SDC_FILES) $(ENCODER_CONFIG) $(ENCODER_FLOORPLAN_SCRIPTS) $(MATCH_VIEWS),$(FLOW_DONT_USE))

$(ENCODER_RESULTS)/2_floorplan.odb: $(ENCODER)/stamps/floorplan
	$(call orfs,re_encoder,$(ENCODER_SDC)) do-yosys do-1_synth do-floorplan

$(ENCODER)/stamps/place: FORCE | $(ENCODER_RESULTS)/2_floorplan.odb
	$(call content_stamp,$@,$(ENCODER_RESULTS)/2_floorplan.odb $(ENCODER_CONFIG) $(ENCODER_PLACE_SCRIPTS),$(FLOW_DONT_USE))

$(ENCODER_RESULTS)/3_place.odb: $(ENCODER)/stamps/place
	$(call orfs,re_encoder,$(ENCODER_SDC)) do-place

$(ENCODER_RESULTS)/%.def: $(ENCODER_RESULTS)/%.odb $(LAYOUT_SCRIPTS)/write_def.tcl
	$(call orfs,re_encoder,$(ENCODER_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_def.tcl \
		ODB_FILE=$< DEF_FILE=$@ RUN_LOG_NAME_STEM=$*_def

$(ENCODER_REPORTS)/3_place_timing.txt: $(ENCODER_RESULTS)/3_place.odb $(LAYOUT_SCRIPTS)/report_timing.tcl
	$(call orfs,re_encoder,$(ENCODER_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/report_timing.tcl \
		ODB_FILE=$< TIMING_REPORT=$@ RUN_LOG_NAME_STEM=3_place_timing

$(ENCODER_REPORTS)/3_place_paths.tsv: $(ENCODER_RESULTS)/3_place.odb $(TOOLS_DIR)/failing_paths.tcl
	$(call orfs,re_encoder,$(ENCODER_SDC)) run RUN_SCRIPT=$(TOOLS_DIR)/failing_paths.tcl \
		ODB_FILE=$< PATHS_REPORT=$@ RUN_LOG_NAME_STEM=3_place_paths

$(ENCODER)/%.png: $(ENCODER_RESULTS)/%.def $(LAYOUT_SCRIPTS)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,re_encoder,$(ENCODER_SDC)) run \
		OPENROAD_EXE=$(LAYOUT_VIEWER) RUN_SCRIPT=$(LAYOUT_SCRIPTS)/layout_image.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ RUN_LOG_NAME_STEM=$*_image

# Vias of the top's grid on each partition supply strap, in the final layout
.PHONY: landings-re_encoder
landings-re_encoder: $(ENCODER)/reports/6_final_landings.txt

$(ENCODER)/reports/6_final_landings.txt: $(ENCODER_RESULTS)/6_final.odb $(LAYOUT_SCRIPTS)/partition_landings.tcl
	$(call orfs,re_encoder,$(ENCODER_SDC)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/partition_landings.tcl \
		ODB_FILE=$< LANDINGS_REPORT=$@ RUN_LOG_NAME_STEM=6_final_landings

check-re_encoder: $(ENCODER_RESULTS)/2_floorplan.def $(ENCODER_RESULTS)/3_place.def
	$(call floorplan_check,re_encoder,$(ENCODER_SDC)) DEF_FILE=$(ENCODER_RESULTS)/2_floorplan.def RUN_LOG_NAME_STEM=check_2_floorplan
	$(call floorplan_check,re_encoder,$(ENCODER_SDC)) DEF_FILE=$(ENCODER_RESULTS)/3_place.def RUN_LOG_NAME_STEM=check_3_place

# ---------------------------------------------------------------------------
# Clock tree to GDS, the same steps at both levels
#
# $(call layout_finish,LEVEL,SDC,CLOCK_TREE_SCRIPTS,ROUTE_SCRIPTS,GDS_INPUTS)
#
# Each stage has a content stamp over the stage before it, the level's config and
# its own hooks. Every saved database also gets a DEF and a short report.

STAGE_REPORT_SCRIPT := $(LAYOUT_SCRIPTS)/stage_report.tcl
GDS_MERGE_SCRIPT := $(LAYOUT_SCRIPTS)/merge_gds.py

# $(call gds_merge,LEVEL,SDC) streams the level's final DEF with the flow's
# technology file and the stream files that the flow lists for it
define gds_merge
$(call orfs,$(1),$(2)) do-klayout_tech do-klayout
objects=$$($(call orfs,$(1),$(2)) print-OBJECTS_DIR | sed -n 's/^OBJECTS_DIR: //p'); \
streams=$$($(call orfs,$(1),$(2)) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p'); \
klayout -zz -rd tech_file=$$objects/klayout.lyt -rd design_name=$(1) \
	-rd in_def=$($(1)_RESULTS)/6_final.def -rd in_files="$$streams" -rd out_file=$@ \
	-r $(GDS_MERGE_SCRIPT) 2>&1 | tee $($(1)_BUILD)/logs/asap7/$(1)/base/6_1_merge.log
endef

define layout_finish
$(1)_BUILD := $(FLOW_BUILD)/$(1)
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_CONFIG := $(ROOT)/flow/$(1)/config.mk

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)

cts-$(1): $$($(1)_RESULTS)/4_cts.def $$($(1)_BUILD)/reports/4_cts.txt $$($(1)_BUILD)/4_cts.png
grt-$(1): $$($(1)_RESULTS)/5_1_grt.def $$($(1)_BUILD)/reports/5_1_grt.txt
route-$(1): $$($(1)_RESULTS)/5_2_route.def $$($(1)_BUILD)/reports/5_2_route.txt
final-$(1): $$(addprefix $$($(1)_BUILD)/final/$(1).,def gds v) \
	$$(foreach stage,3_place 4_cts 5_1_grt 5_2_route 6_final,$$($(1)_BUILD)/reports/$$(stage).txt) \
	$$(foreach stage,4_cts 5_1_grt 5_2_route,$$($(1)_RESULTS)/$$(stage).def) \
	$$($(1)_BUILD)/4_cts.png $$($(1)_BUILD)/6_final.png

# Clock tree and the timing repair behind it
$$($(1)_BUILD)/stamps/cts: FORCE | $$($(1)_RESULTS)/3_place.odb
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/3_place.odb $$($(1)_CONFIG) $(3),$$(FLOW_DONT_USE)$$(subst ",',$$(PNR_FLOW_VARS_$(1))))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_BUILD)/stamps/cts
	$$(call orfs,$(1),$(2)) do-cts

# Global route, with repair on its wires
$$($(1)_BUILD)/stamps/grt: FORCE | $$($(1)_RESULTS)/4_cts.odb
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/4_cts.odb $$($(1)_CONFIG) $(4) $$(PNR_GRT_HOOKS),$$(FLOW_DONT_USE))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_BUILD)/stamps/grt
	$$(call orfs,$(1),$(2)) do-5_1_grt

# Detailed route, antenna repair and timing repair on extracted wires
$$($(1)_BUILD)/stamps/route: FORCE | $$($(1)_RESULTS)/5_1_grt.odb
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_CONFIG) $(4) $$(PNR_ROUTE_HOOKS) $$(PNR_ROUTE_HOOKS_$(1)),$$(FLOW_DONT_USE))

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_BUILD)/stamps/route
	$$(call orfs,$(1),$(2)) do-5_2_route

# Filler cells and the final database, DEF and netlist
$$($(1)_BUILD)/stamps/final: FORCE | $$($(1)_RESULTS)/5_2_route.odb
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/5_2_route.odb $$($(1)_CONFIG),$$(FLOW_DONT_USE))

$$($(1)_RESULTS)/6_final.odb: $$($(1)_BUILD)/stamps/final
	$$(call orfs,$(1),$(2)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
		do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.sdc: $$($(1)_RESULTS)/6_final.odb ;

# GDS merge. A level with partitions is merged by our own script, which keeps
# each partition drawn exactly as in its own GDS.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def $(5) $(if $(5),$$(GDS_MERGE_SCRIPT))
	$(if $(5),$$(call gds_merge,$(1),$(2)),$$(call orfs,$(1),$(2)) do-gds)

$$($(1)_BUILD)/final/$(1).%: $$($(1)_RESULTS)/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@

# Stage summaries
$$($(1)_BUILD)/reports/%.txt: $$($(1)_RESULTS)/%.odb $$(STAGE_REPORT_SCRIPT)
	mkdir -p $$(@D)
	$$(call orfs,$(1),$(2)) run RUN_SCRIPT=$$(STAGE_REPORT_SCRIPT) \
		STAGE_NAME=$$* STAGE_REPORT=$$@ RUN_LOG_NAME_STEM=$$*_report
endef

MATCH_CLOCK_TREE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,cts_setup.tcl cts_finish.tcl stage_timing.tcl)
MATCH_ROUTE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,re_match_route.tcl stage_timing.tcl)
$(eval $(call layout_finish,re_match,$(MATCH_SDC),$(MATCH_CLOCK_TREE_SCRIPTS),$(MATCH_ROUTE_SCRIPTS)))

ENCODER_CLOCK_TREE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,cts_setup.tcl cts_finish.tcl re_encoder_timing.tcl stage_timing.tcl)
ENCODER_ROUTE_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,re_encoder_blockages.tcl re_encoder_timing.tcl stage_timing.tcl)
$(eval $(call layout_finish,re_encoder,$(ENCODER_SDC),$(ENCODER_CLOCK_TREE_SCRIPTS),$(ENCODER_ROUTE_SCRIPTS),$(MATCH)/final/re_match.gds))

final-re_match: abstract-re_match

# ---------------------------------------------------------------------------
# Slack and slew at every endpoint of a routed level, as each stage's repair sees
# them and on the sign-off's own parasitics, for scripts/margin_gaps.py. Needs the
# level's sign-off run under build/signoff.
GAP_CASES := 4_cts:placement 5_1_grt:global_route 6_final:extracted 6_final:signoff

define margin_gap_runs
.PHONY: margin-gaps-$(1)
margin-gaps-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/gaps
	for case in $(GAP_CASES); do \
		stage=$$$${case%%:*}; parasitics=$$$${case##*:}; \
		$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/endpoint_slack.tcl \
			STAGE_NAME=$$$$stage ENDPOINT_PARASITICS=$$$$parasitics \
			ENDPOINT_SPEF_SLOW=$(ROOT)/build/signoff/$(1)/parasitics/SS.spef \
			ENDPOINT_SPEF_FAST=$(ROOT)/build/signoff/$(1)/parasitics/FF.spef \
			ENDPOINT_REPORT=$(FLOW_BUILD)/$(1)/gaps/$$$${stage}_$$$$parasitics.tsv \
			SLEW_REPORT=$(FLOW_BUILD)/$(1)/gaps/$$$${stage}_$$$$parasitics.slew.tsv \
			CAP_REPORT=$(FLOW_BUILD)/$(1)/gaps/$$$${stage}_$$$$parasitics.cap.tsv \
			RUN_LOG_NAME_STEM=gaps_$$$${stage}_$$$$parasitics > /dev/null || exit 1; \
	done
endef
$(eval $(call margin_gap_runs,re_match,$(MATCH_SDC)))
$(eval $(call margin_gap_runs,re_encoder,$(ENCODER_SDC)))

# Instance lists of every saved stage of a level, for scripts/added_cells.py
ADDED_CELL_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final

define stage_cell_lists
.PHONY: stage-cells-$(1)
stage-cells-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/stage_cells
	for stage in $(ADDED_CELL_STAGES); do \
		$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/stage_cells.tcl \
			ODB_FILE=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/$$$$stage.odb \
			CELLS_REPORT=$(FLOW_BUILD)/$(1)/stage_cells/$$$$stage.txt \
			RUN_LOG_NAME_STEM=stage_cells_$$$$stage > /dev/null || exit 1; \
	done
endef
$(eval $(call stage_cell_lists,re_match,$(MATCH_SDC)))
$(eval $(call stage_cell_lists,re_encoder,$(ENCODER_SDC)))
