# Melilite-RE build and check targets

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8

include tools/tools.mk
-include flow/flow.mk

.PHONY: all lint refmodel cases cases-check cell-classes added-cells margin-gaps power-groups bench bench-width bench-seeds signoff-early ci signoff views images clean-build script-tests two-level-drop

all: lint refmodel bench

# RTL lint
RTL_TOP_FILES = $(shell python3 -c "import json;d=json.load(open('designs/re_encoder.json'));print(' '.join(d['files']))")
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
		$(addprefix -D,$(DESIGN_DEFINES)) --top-module re_encoder rtl/models/*.v $(RTL_TOP_FILES)

# Reference model and its tests
refmodel:
	set -o pipefail; cd model && python3 -m unittest -v test_re_model 2>&1 | tail -n 5

# Test cases written by the model's generator at the design's extension width
# (tests/cases), and the check that the committed files equal its output
cases:
	python3 model/make_cases.py --ext-bytes $(DESIGN_EXT_BYTES) --directory tests/cases

cases-check:
	python3 model/make_cases.py --ext-bytes $(DESIGN_EXT_BYTES) --directory tests/cases --check

# Testbench on the RTL, through the sign-off command
bench:
	signoff run signoff/re_encoder.toml --only lock,design,bench

# The top, partition and four-state testbenches on the RTL built at one extension width,
# in the simulator, with case files made for that width: make bench-width EXT_BYTES=16.
# BENCH_JOBS simulations run at once, one thread each. Logs and summary.txt go to
# build/bench/w<N>. The scan shift bench needs a netlist and is not among them.
EXT_BYTES ?= $(DESIGN_EXT_BYTES)
BENCH_JOBS ?= 3
bench-width:
	python3 tb/bench_width.py --ext-bytes $(EXT_BYTES) --jobs $(BENCH_JOBS) --out $(BUILD)/bench/w$(EXT_BYTES)

# Every test of the top bench at seeds 1 to 60 at the design's width, in Verilator
# with the options of the sign-off's bench check, BENCH_SEED_JOBS runs at once. The
# summary goes to build/bench-seeds/summary.txt, and any run that fails or does not
# finish fails the target.
BENCH_SEED_JOBS ?= 8
bench-seeds:
	python3 tb/bench_seeds.py --jobs $(BENCH_SEED_JOBS) --out $(BUILD)/bench-seeds

# Sign-off of record from a clean checkout: both levels to GDS, the sign-off
# command on each, the project's own checks and the hand-off views, at a pinned
# thread count (results repeat exactly only at the same count)
signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/signoff_of_record.sh

# Hand-off views of both levels under build/views
views:
	$(MAKE) -f flow/views.mk views VIEWS_THREADS=$(THREADS)

# Pictures of the routed layouts in doc/images, from the flow's pictures of the
# final stage, the partition's at half size
images:
	cp $(BUILD)/flow/re_encoder/6_final.png doc/images/re_encoder_routed.png
	python3 scripts/halve_png.py $(BUILD)/flow/re_match/6_final.png doc/images/re_match_routed.png

# Constraints of every level before routing
signoff-early:
	signoff run signoff/re_match.toml --early $(BUILD)/flow/re_match/place/re_match.def
	signoff run signoff/re_encoder.toml --early $(BUILD)/flow/re_encoder/synth/re_encoder.v

# Continuous integration, about 20 minutes
CI_LEVELS = re_match re_encoder
ci:
	$(MAKE) refmodel
	$(MAKE) cases-check
	$(MAKE) script-tests
	$(MAKE) doc-check
	signoff run signoff/re_encoder.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/re_match.toml --only lock,design,coverage
	$(MAKE) -f flow/flow.mk place-re_match check-re_match synth-re_encoder TOOL_THREADS=$(THREADS)
	$(MAKE) -f tools/equiv.mk equiv-re_match
	signoff run signoff/re_match.toml --early $(BUILD)/flow/re_match/place/re_match.def
	signoff run signoff/re_encoder.toml --early $(BUILD)/flow/re_encoder/synth/re_encoder.v
	@echo "ci: all checks passed"

# Documents build without warnings
doc-check:
	mkdir -p $(BUILD)/doc
	for file in doc/*.rst runs/*.rst README.rst; do \
		[ -f $$file ] || continue; \
		python3 -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html || exit 1; \
	done

# Bump feed points of the top for the IR-drop check, from its routed DEF
bumps: $(BUILD)/flow/re_encoder/final/re_encoder.def
	python3 scripts/bump_sources.py $< signoff/re_encoder_bumps.toml

# Placed cells of each routed level by class (logic and registers, scan, clock
# tree, timing repair, hold buffers, ties), against the synthesized netlists
MEMORY_MASTERS = fakeram7_256x34 fakeram_256x128 fakeram7_64x256
cell-classes:
	mkdir -p $(BUILD)/cell_classes
	set -o pipefail; { python3 scripts/cell_classes.py --label re_match \
		--def $(LEVELS_BUILD)/flow/re_match/final/re_match.def --netlist $(LEVELS_BUILD)/flow/re_match/synth/re_match.v \
		--macros $(MEMORY_MASTERS) && \
	python3 scripts/cell_classes.py --label re_encoder \
		--def $(LEVELS_BUILD)/flow/re_encoder/final/re_encoder.def --netlist $(LEVELS_BUILD)/flow/re_encoder/synth/re_encoder.v \
		--macros $(MEMORY_MASTERS) re_match; } | tee $(BUILD)/cell_classes/report.txt

# Cells that the layout steps add to each routed level, by the step that made them
# and what they fix (timing repair, hold by kind of endpoint), from every saved
# stage and the stages' logs
added-cells:
	$(MAKE) -f flow/flow.mk stage-cells-re_match stage-cells-re_encoder TOOL_THREADS=$(THREADS)
	mkdir -p $(BUILD)/added_cells
	set -o pipefail; { python3 scripts/added_cells.py --label re_match --stage-dir $(BUILD)/flow/re_match/stage_cells \
		--synth $(BUILD)/flow/re_match/synth/re_match.v \
		--routed $(BUILD)/flow/re_match/results/asap7/re_match/base/6_final.v \
		--logs $(BUILD)/flow/re_match/logs/asap7/re_match/base && \
	python3 scripts/added_cells.py --label re_encoder --stage-dir $(BUILD)/flow/re_encoder/stage_cells \
		--synth $(BUILD)/flow/re_encoder/synth/re_encoder.v \
		--routed $(BUILD)/flow/re_encoder/results/asap7/re_encoder/base/6_final.v \
		--logs $(BUILD)/flow/re_encoder/logs/asap7/re_encoder/base \
		--block-lib $(BUILD)/flow/re_match/views/re_match_SS.lib; } | tee $(BUILD)/added_cells/report.txt

# How far each stage's hold slack, slew and capacitance lie from the sign-off's, on
# the routed levels and both levels' last sign-off runs, and flat timing's hold at
# every endpoint: the figures behind the flow's margins
margin-gaps:
	$(MAKE) -f flow/flow.mk margin-gaps-re_match margin-gaps-re_encoder TOOL_THREADS=$(THREADS)
	mkdir -p $(BUILD)/margin_gaps
	$(MAKE) -f tools/checks.mk check-flat-timing CHECK_THREADS=$(THREADS) \
		FLAT_ENDPOINTS=$(abspath $(BUILD))/margin_gaps/flat_endpoints.tsv > $(BUILD)/margin_gaps/flat_timing.log
	set -o pipefail; python3 scripts/margin_gaps.py --build $(BUILD) --flat $(BUILD)/margin_gaps/flat_endpoints.tsv \
		| tee $(BUILD)/margin_gaps/report.txt

# Power by group (memories, clock tree, registers, combinational) of each level,
# from its last sign-off run; LEVELS_BUILD may name the build of another run
power-groups:
	mkdir -p $(BUILD)/power_groups
	set -o pipefail; { python3 scripts/power_groups.py --label re_match --signoff $(LEVELS_BUILD)/signoff/re_match && \
	python3 scripts/power_groups.py --label re_encoder --signoff $(LEVELS_BUILD)/signoff/re_encoder --block re_match; } \
		| tee $(BUILD)/power_groups/report.txt

# Tests of the project's own scripts on made-up inputs
script-tests:
	set -o pipefail; cd scripts && python3 -m unittest -v test_two_level_drop test_added_cells 2>&1 | tail -n 5

# Static drop at every partition cell across both levels, from both routed DEFs and
# both levels' last sign-off runs; LEVELS_BUILD may name the build of another run.
# Exits 1 when a rail is over 3%, and 2 when an input is missing or unreadable.
LEVELS_BUILD ?= $(BUILD)
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
MEMORY_LEFS = $(addprefix $(ASAP7_LEF)/,fakeram7_256x34.lef fakeram_256x128.lef fakeram7_64x256.lef)
two-level-drop:
	mkdir -p $(BUILD)/two_level_drop
	python3 scripts/two_level_drop.py \
		--def $(LEVELS_BUILD)/flow/re_encoder/final/re_encoder.def \
		--partition-def $(LEVELS_BUILD)/flow/re_match/final/re_match.def \
		--partition-lef $(LEVELS_BUILD)/flow/re_match/views/re_match.lef \
		--top-signoff $(LEVELS_BUILD)/signoff/re_encoder --partition-signoff $(LEVELS_BUILD)/signoff/re_match \
		--top-config signoff/re_encoder.toml --partition-config signoff/re_match.toml \
		--bumps signoff/re_encoder_bumps.toml \
		--tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --rc-script $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--cell-lef $(addprefix $(ASAP7_LEF)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
			$(MEMORY_LEFS) \
		--out $(BUILD)/two_level_drop/report.txt
