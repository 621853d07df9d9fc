# Equivalence of the layout netlists with the RTL, from the project root:
#   make -f tools/equiv.mk equiv-re_match

ifndef MATCH_RESULTS
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
endif

EQ_BUILD := $(ROOT)/build/eq
EQ_THREADS ?= 4
EQ_WALL_S ?= 1200
EQ_SCAN_OUTPUTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# Libraries, in the order synthesis reads them
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,$(SYNTH_VT),\
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(addprefix $(EQ_LIB_DIR)/,fakeram7_256x34.lib fakeram_256x128.lib fakeram7_64x256.lib)

# Partition
EQ_SOURCES_re_match = $(MATCH_RTL)
EQ_STAGES_re_match = $(MATCH_NETLIST)
EQ_ODB_re_match ?= $(MATCH_RESULTS)/3_place.odb
EQ_CLOCKS_re_match := clk

# Spine, with the partitions compared at the pins of their timing view
EQ_SOURCES_re_encoder = $(ENCODER_RTL)
EQ_BLOCK_LIBS_re_encoder = $(filter %_SS.lib,$(MATCH_VIEWS))
EQ_STAGES_re_encoder = $(ENCODER_NETLIST)
EQ_ODB_re_encoder ?= $(ENCODER_RESULTS)/3_place.odb
EQ_CLOCKS_re_encoder := clk pclk
# With two clocks the checker gives no answer under its pulse rule. The rule is turned off,
# so glitches and crossings between clk and pclk are not covered by this check.
EQ_OPTIONS_re_encoder := control_rule: off

EQ_LEVELS := re_match re_encoder

# Job file
define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist_no_scan.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call quoted_list,$(EQ_LIBS) $(addprefix in/,$(notdir $(EQ_BLOCK_LIBS_$(1)))))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$(EQ_CLOCKS_$(1)))]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
$(EQ_OPTIONS_$(1))
endef

.SECONDEXPANSION:

# Reference from the RTL
# Block views are copied next to the other inputs, since their build folder is reached through a link.
$(EQ_BUILD)/%/in/ref.v: $$(EQ_SOURCES_$$*) $$(EQ_BLOCK_LIBS_$$*) $(TOOLS_DIR)/equiv.mk $(DESIGNS_DIR)/defines.mk \
		$(DESIGNS_DIR)/re_encoder.json
	mkdir -p $(@D)
	$(if $(EQ_BLOCK_LIBS_$*),cp $(EQ_BLOCK_LIBS_$*) $(@D)/)
	$(SYNTH) ref --top $* --threads $(EQ_THREADS) $(addprefix -D ,$(SYNTH_DEFINES)) \
		$(addprefix --lib ,$(EQ_LIBS) $(addprefix $(@D)/,$(notdir $(EQ_BLOCK_LIBS_$*)))) \
		$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) \
		--findings $(@D)/ref.findings -o $@ $(EQ_SOURCES_$*) > $(@D)/ref.log 2>&1 \
		|| { cat $(@D)/ref.log; exit 1; }

# Netlist of the layout
$(EQ_BUILD)/%/in/netlist_no_scan.v: $$(EQ_ODB_$$*) $(TOOLS_DIR)/equiv_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$(@D)/netlist.v CUT_NETLIST_FILE=$@ CUT_PORTS="$(EQ_SCAN_OUTPUTS)" \
		$(PNR) -exit -no_splash -threads $(EQ_THREADS) $(TOOLS_DIR)/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { cat $(@D)/netlist.log; exit 1; }

# Stages of the synthesis run behind that layout
$(EQ_BUILD)/%/in/stages/hints.lec: $$(EQ_STAGES_$$*)
	rm -rf $(@D)
	cp -r $(dir $<)stages $(@D)
	test -f $@

# Check
# The checker refuses inputs in its working folder and any path through a symbolic link, so it
# runs in the resolved level folder with its inputs in in/. Its own budget ends a run first, and
# the timeout is only a backstop.
.PHONY: $(addprefix equiv-,$(EQ_LEVELS))

$(addprefix equiv-,$(EQ_LEVELS)): equiv-%: $(EQ_BUILD)/%/in/ref.v $(EQ_BUILD)/%/in/netlist_no_scan.v \
		$(EQ_BUILD)/%/in/stages/hints.lec
	$(file >$(EQ_BUILD)/$*/job.yaml,$(call eq_job,$*))
	set -o pipefail; cd -P $(EQ_BUILD)/$* && rm -f report.json eqcheck.log && \
		timeout $$(( $(EQ_WALL_S) + 120 )) $(EQUIV) --config job.yaml 2>&1 | tee run.log
