# ==============================================================================
# Makefile : model, tests, flow and sign-off of the segment finder
# ==============================================================================

CLCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON3   ?= python3
JOBS      ?= 6

include $(CLCT_ROOT)/flow/flow.mk
include $(CLCT_ROOT)/flow/checks.mk

.DEFAULT_GOAL := help

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

.PHONY: cases model-test
cases:
	$(PYTHON3) model/gen_cases.py

model-test:
	$(PYTHON3) -m pytest -q model/test_model.py

# ------------------------------------------------------------------------------
# Function checks of the sign-off command
# ------------------------------------------------------------------------------

.PHONY: bench mutants coverage
bench:
	signoff run signoff/clct.toml --only lock,design,bench -j $(JOBS) --out $(FLOW_BUILD)/signoff/bench

mutants:
	signoff run signoff/clct.toml --only mutants -j $(JOBS) --out $(FLOW_BUILD)/signoff/mutants

coverage:
	signoff run signoff/clct.toml --only coverage -j $(JOBS) --out $(FLOW_BUILD)/signoff/coverage

# ------------------------------------------------------------------------------
# Early constraint checks of both levels
# ------------------------------------------------------------------------------

# The top is judged on its synthesized netlist; the sector on its legal
# placement.
.PHONY: early
early: clct_sector-early
	signoff run signoff/clct.toml --early $(FLOW_BUILD)/clct/synth/clct.v \
	    --out $(FLOW_BUILD)/clct/early_synth

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# The committed pictures in doc/pictures are made by this target from the
# legal placement of each level.
PICTURE_LEFS_clct = $(SRAM_LEF) $(PARTITION_VIEWS)/clct_sector.lef
PICTURE_WIDTH_clct = 720
PICTURE_WIDTH_clct_sector = 300

.PHONY: pictures
pictures: $(FLOW_BUILD)/clct_sector/legal.done $(FLOW_BUILD)/clct/legal.done
	mkdir -p doc/pictures
	for level in clct_sector clct; do \
	    QT_QPA_PLATFORM=offscreen CLCT_DEF=$(FLOW_BUILD)/$$level/legal.def \
	    CLCT_EXTRA_LEFS="$$(if [ $$level = clct ]; then echo $(PICTURE_LEFS_clct); fi)" \
	    CLCT_IMAGE=$(CLCT_ROOT)/doc/pictures/$$level.png \
	    CLCT_IMAGE_WIDTH=$$(if [ $$level = clct ]; then echo $(PICTURE_WIDTH_clct); else echo $(PICTURE_WIDTH_clct_sector); fi) \
	        openroad -exit -no_init $(FLOW_DIR)/common/save_image.tcl > $(FLOW_BUILD)/$$level/picture.log 2>&1 \
	        || { tail -5 $(FLOW_BUILD)/$$level/picture.log; exit 1; }; \
	done

# Both levels routed, from their final layouts
.PHONY: pictures-routed
pictures-routed: $(FLOW_BUILD)/clct_sector/final.done $(FLOW_BUILD)/clct/final.done
	mkdir -p doc/pictures
	for level in clct_sector clct; do \
	    QT_QPA_PLATFORM=offscreen CLCT_DEF=$(FLOW_BUILD)/$$level/final.def \
	    CLCT_EXTRA_LEFS="$$(if [ $$level = clct ]; then echo $(PICTURE_LEFS_clct); fi)" \
	    CLCT_IMAGE=$(CLCT_ROOT)/doc/pictures/$${level}_routed.png \
	    CLCT_IMAGE_WIDTH=$$(if [ $$level = clct ]; then echo $(PICTURE_WIDTH_clct); else echo $(PICTURE_WIDTH_clct_sector); fi) \
	        openroad -exit -no_init $(FLOW_DIR)/common/save_image.tcl > $(FLOW_BUILD)/$$level/picture_routed.log 2>&1 \
	        || { tail -5 $(FLOW_BUILD)/$$level/picture_routed.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# The whole build and sign-off of both levels and the project's own checks,
# from a clean checkout. Results go to build/signoff/LEVEL and the steps'
# logs to build/signoff_all; the sign-off figures are recorded in
# runs/signoff.csv.
.PHONY: signoff handoff
signoff:
	bash scripts/signoff_all.sh

# The hand-off sets of both levels, under build/LEVEL/handoff
handoff: clct_sector-handoff clct-handoff

.PHONY: help
help:
	@echo "make cases | model-test | bench | mutants | coverage | early | pictures | ci | signoff | handoff"
	@echo "make LEVEL-{synth,floorplan,pdn,place,legal,timing,timing-legal,verify,check,early,views,equiv,scan}"
	@echo "make xreset | xreset-selftest | LEVEL-scan-selftest | LEVEL-equiv-selftest | route-gate-selftest"
	@echo "LEVEL is clct_sector or clct; build output goes to $(FLOW_BUILD)"
include $(CLCT_ROOT)/tools/sim.mk
include $(CLCT_ROOT)/tools/scan.mk
include $(CLCT_ROOT)/flow/proofs.mk
include $(CLCT_ROOT)/flow/power_proofs.mk
include $(CLCT_ROOT)/flow/top_power_proofs.mk
