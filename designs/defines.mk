# Build-time macros of the design, taken from the "defines" of both design files,
# so that synthesis, the simulator, the equivalence reference and the sign-off's
# own builds all use the same extension width. Make stops if the two files
# disagree or name no width.

DESIGNS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_DEFINES := $(shell python3 -c 'import json, sys; \
	found = [json.load(open("$(DESIGNS_DIR)/" + name + ".json")).get("defines") or {} for name in ("re_encoder", "re_match")]; \
	sys.exit(1) if found[0] != found[1] or "RE_EXT_BYTES" not in found[0] else \
	print(" ".join("%s=%s" % item for item in sorted(found[0].items())))')
ifeq ($(DESIGN_DEFINES),)
$(error the design files disagree on their defines or name no RE_EXT_BYTES)
endif
DESIGN_EXT_BYTES := $(patsubst RE_EXT_BYTES=%,%,$(filter RE_EXT_BYTES=%,$(DESIGN_DEFINES)))
