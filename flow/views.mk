# Hand-off views of both routed levels, run from the project root: make -f flow/views.mk views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_DIR
include $(VIEWS_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VIEWS_DIR := $(VIEWS_ROOT)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CHECKS := $(VIEWS_DIR)/checks
VIEWS_THREADS ?= 4
VIEW_SCRIPTS := $(VIEWS_ROOT)/flow/scripts
CHECK_VIEW_SCRIPTS := $(VIEWS_ROOT)/scripts

# The constraints take their mode from SIGNOFF_MODE where it is set, which
# would override the mode file that each session reads.
unexport SIGNOFF_MODE

# Routed inputs
# There are no rules for these here, so a missing one stops the build.
MATCH_ROUTED := $(VIEWS_ROOT)/build/flow/re_match
MATCH_ROUTED_RESULTS := $(MATCH_ROUTED)/results/asap7/re_match/base
ENCODER_ROUTED := $(VIEWS_ROOT)/build/flow/re_encoder
ENCODER_ROUTED_RESULTS := $(ENCODER_ROUTED)/results/asap7/re_encoder/base

# Corners
# Each hand-off corner with the flow's name for it and the kit's library set
VIEW_CORNERS := SS TT FF
FLOW_CORNER_SS := slow
FLOW_CORNER_TT := typical
FLOW_CORNER_FF := fast
KIT_LIBS_SS := WC_NLDM_LIB_FILES
KIT_LIBS_TT := TC_NLDM_LIB_FILES
KIT_LIBS_FF := BC_NLDM_LIB_FILES

MODES := func shift

# One session of the router in the layout flow: $(call view_session,LEVEL) VARIABLES
view_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
	DESIGN_CONFIG=$(VIEWS_ROOT)/flow/$(1)/config.mk WORK_HOME=$(VIEWS_WORK)/$(1) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(VIEWS_THREADS)

# Copy of a view that the flow already writes
define copy_view
mkdir -p $(@D)
cp $< $@.part
mv $@.part $@
endef

MATCH_VIEWS := $(addprefix $(VIEWS_DIR)/re_match,.gds .lef .v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/re_match_$(corner).lib $(VIEWS_DIR)/re_match_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS_DIR)/re_match_$(mode).sdc)
ENCODER_VIEWS := $(addprefix $(VIEWS_DIR)/re_encoder,.gds .lef .v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/re_encoder_$(corner).lib $(VIEWS_DIR)/re_encoder_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS_DIR)/re_encoder_$(mode).sdc)
VIEW_CHECKS := $(addprefix $(VIEWS_CHECKS)/,re_encoder_gds.txt re_encoder_lef.txt re_match_timing.txt re_encoder_timing.txt \
	$(foreach level,re_match re_encoder,$(foreach mode,$(MODES),$(level)_$(mode)_sdc.txt)))

.PHONY: views views-re_match views-re_encoder views-check

views: $(MATCH_VIEWS) $(ENCODER_VIEWS) $(VIEW_CHECKS)
# Each session takes VIEWS_THREADS, so they run one at a time also under -j.
.NOTPARALLEL: views
views-re_match: $(MATCH_VIEWS)
views-re_encoder: $(ENCODER_VIEWS)
views-check: $(VIEW_CHECKS)

# ---------------------------------------------------------------------------
# re_match, copied from the flow's abstract and final stage

$(VIEWS_DIR)/re_match.gds: $(MATCH_ROUTED)/final/re_match.gds
	$(copy_view)

$(VIEWS_DIR)/re_match.v: $(MATCH_ROUTED)/final/re_match.v
	$(copy_view)

$(VIEWS_DIR)/re_match.lef: $(MATCH_ROUTED)/views/re_match.lef
	$(copy_view)

$(VIEWS_DIR)/re_match_%.lib: $(MATCH_ROUTED)/views/re_match_%.lib
	$(copy_view)

# The flow names the partition's parasitics by its own corner names
define match_spef
$(VIEWS_DIR)/re_match_$(1).spef: $(MATCH_ROUTED_RESULTS)/re_match_abstract_$(FLOW_CORNER_$(1)).spef
	$$(copy_view)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call match_spef,$(corner))))

# ---------------------------------------------------------------------------
# re_encoder

$(VIEWS_DIR)/re_encoder.gds: $(ENCODER_ROUTED)/final/re_encoder.gds
	$(copy_view)

$(VIEWS_DIR)/re_encoder.v: $(ENCODER_ROUTED)/final/re_encoder.v
	$(copy_view)

# Abstract
# Every layer in use is closed over the whole die. M9 holds only the supply
# straps, which are pins, so its obstruction is dropped. M8 stays closed, as
# the grid's own straps run there.
ABSTRACT_OBSTRUCTIONS := M1 M2 M3 M4 M5 M6 M7 M8

$(VIEWS_DIR)/re_encoder.lef: $(ENCODER_ROUTED_RESULTS)/6_final.odb $(VIEW_SCRIPTS)/write_top_abstract.tcl \
		$(VIEW_SCRIPTS)/abstract_obstructions.py
	mkdir -p $(@D) $(VIEWS_WORK)/re_encoder
	rm -f $(VIEWS_WORK)/re_encoder/re_encoder_abstract.lef
	$(call view_session,re_encoder) RUN_SCRIPT=$(VIEW_SCRIPTS)/write_top_abstract.tcl RUN_LOG_NAME_STEM=abstract \
		ODB_FILE=$< ABSTRACT_LEF=$(VIEWS_WORK)/re_encoder/re_encoder_abstract.lef
	python3 $(VIEW_SCRIPTS)/abstract_obstructions.py $(VIEWS_WORK)/re_encoder/re_encoder_abstract.lef $@.part \
		$(ABSTRACT_OBSTRUCTIONS)
	mv $@.part $@

# Timing models and parasitics, one session a corner
# With several corners loaded, a model can take the slow corner's
# clock-to-output, so each session loads only its own corner and the partition's
# model of that corner. The port drivers are left out of the constraints,
# because the model would count them into every arc.
ENCODER_MODEL_SDC := $(VIEWS_WORK)/re_encoder/re_encoder_model.sdc

$(ENCODER_MODEL_SDC): $(ENCODER_ROUTED_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@.part
	! grep -q set_driving_cell $@.part
	mv $@.part $@

define encoder_timing
$(VIEWS_DIR)/re_encoder_$(1).lib $(VIEWS_DIR)/re_encoder_$(1).spef &: $(ENCODER_ROUTED_RESULTS)/6_final.odb \
		$(ENCODER_MODEL_SDC) $(VIEWS_DIR)/re_match_$(1).lib $(VIEW_SCRIPTS)/write_timing_view.tcl
	rm -f $(VIEWS_DIR)/re_encoder_$(1).lib $(VIEWS_DIR)/re_encoder_$(1).spef
	$$(call view_session,re_encoder) RUN_SCRIPT=$(VIEW_SCRIPTS)/write_timing_view.tcl \
		RUN_LOG_NAME_STEM=timing_$(1) ODB_FILE=$(ENCODER_ROUTED_RESULTS)/6_final.odb VIEW_SDC=$(ENCODER_MODEL_SDC) \
		VIEW_CORNER=$(FLOW_CORNER_$(1)) VIEW_LIBRARY=re_encoder_$(1) \
		VIEW_LIB_FILES='$$$$($(KIT_LIBS_$(1))) $$$$(ADDITIONAL_LIBS) $(VIEWS_DIR)/re_match_$(1).lib' \
		VIEW_LIB=$(VIEWS_DIR)/re_encoder_$(1).lib VIEW_SPEF=$(VIEWS_DIR)/re_encoder_$(1).spef
	test -s $(VIEWS_DIR)/re_encoder_$(1).lib
	test -s $(VIEWS_DIR)/re_encoder_$(1).spef
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call encoder_timing,$(corner))))

# ---------------------------------------------------------------------------
# Constraints of each mode, as the timer reads them on the routed level
#
# The sessions load the flow's slow and fast corners with the extracted
# parasitics, so that each port budget follows the routed tree's mean arrival at
# both. The writer lists the libraries that it read in a comment line, which
# names files outside the hand-off and is dropped. It also ties each port
# driver to the slow corner's library by name, which a session at another
# corner can't find, so the drivers name only their cell, as the constraints do.

# Clock periods of each mode, in ps
SDC_PERIODS_re_match_func := clk=1000
SDC_PERIODS_re_match_shift := clk=10000
SDC_PERIODS_re_encoder_func := clk=1000 pclk=10000
SDC_PERIODS_re_encoder_shift := clk=10000 pclk=10000

# $(call mode_sdc,LEVEL,MODE,RESULTS)
define mode_sdc
$(VIEWS_DIR)/$(1)_$(2).sdc: $(3)/6_final.odb $(VIEWS_ROOT)/constraints/$(1)_$(2).sdc \
		$(VIEWS_ROOT)/constraints/$(1).sdc $(VIEWS_DIR)/$(1)_SS.spef $(VIEWS_DIR)/$(1)_FF.spef \
		$(VIEW_SCRIPTS)/write_mode_sdc.tcl
	mkdir -p $(VIEWS_WORK)/$(1)
	rm -f $(VIEWS_WORK)/$(1)/$(1)_$(2).sdc
	$$(call view_session,$(1)) RUN_SCRIPT=$(VIEW_SCRIPTS)/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(2) \
		ODB_FILE=$(3)/6_final.odb MODE_SDC=$(VIEWS_ROOT)/constraints/$(1)_$(2).sdc \
		VIEW_SPEF_FILES='slow $(VIEWS_DIR)/$(1)_SS.spef fast $(VIEWS_DIR)/$(1)_FF.spef' \
		VIEW_SDC=$(VIEWS_WORK)/$(1)/$(1)_$(2).sdc
	sed -e '/^# libraries:/d' -e '/^set_driving_cell/s/ -library [^ ]*//' $(VIEWS_WORK)/$(1)/$(1)_$(2).sdc > $$@.part
	mv $$@.part $$@

$(VIEWS_CHECKS)/$(1)_$(2)_sdc.txt: $(VIEWS_DIR)/$(1)_$(2).sdc $(CHECK_VIEW_SCRIPTS)/check_views.py
	mkdir -p $$(@D)
	python3 $(CHECK_VIEW_SCRIPTS)/check_views.py sdc $$< --mode $(2) --periods $(SDC_PERIODS_$(1)_$(2)) | tee $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(MODES),$(eval $(call mode_sdc,re_match,$(mode),$(MATCH_ROUTED_RESULTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,re_encoder,$(mode),$(ENCODER_ROUTED_RESULTS))))

# ---------------------------------------------------------------------------
# Checks of the views

PARTITION_INSTANCES := u_match_west_outer u_match_west_inner u_match_east_inner u_match_east_outer
MIRRORED_INSTANCES := u_match_west_outer u_match_west_inner

$(VIEWS_CHECKS)/re_encoder_gds.txt: $(VIEWS_DIR)/re_encoder.gds $(ENCODER_ROUTED)/final/re_encoder.def \
		$(MATCH_ROUTED)/final/re_match.def $(CHECK_VIEW_SCRIPTS)/check_partition_references.py
	mkdir -p $(@D)
	klayout -zz -rd gds=$< -rd top_def=$(ENCODER_ROUTED)/final/re_encoder.def \
		-rd partition_def=$(MATCH_ROUTED)/final/re_match.def -rd partition=re_match \
		-rd instances="$(PARTITION_INSTANCES)" -rd mirrored="$(MIRRORED_INSTANCES)" \
		-r $(CHECK_VIEW_SCRIPTS)/check_partition_references.py | tee $@.part
	mv $@.part $@

$(VIEWS_CHECKS)/re_encoder_lef.txt: $(VIEWS_DIR)/re_encoder.lef $(ENCODER_ROUTED)/final/re_encoder.def \
		$(CHECK_VIEW_SCRIPTS)/check_views.py
	mkdir -p $(@D)
	python3 $(CHECK_VIEW_SCRIPTS)/check_views.py lef $< $(ENCODER_ROUTED)/final/re_encoder.def \
		--supply-layer M9 --obstructions $(ABSTRACT_OBSTRUCTIONS) | tee $@.part
	mv $@.part $@

# Clock-to-output of every corner, which must fall from SS to TT to FF
$(VIEWS_CHECKS)/%_timing.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/%_$(corner).lib) \
		$(CHECK_VIEW_SCRIPTS)/check_views.py
	mkdir -p $(@D)
	python3 $(CHECK_VIEW_SCRIPTS)/check_views.py liberty --clock clk \
		$(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$*_$(corner).lib) | tee $@.part
	mv $@.part $@
