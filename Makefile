# ----------------------------------------------------------------------
# Makefile  rxpe build from RTL through detailed placement
# ----------------------------------------------------------------------

DESIGN      := rxpe
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_CFG ?= signoff/$(DESIGN).toml
SDC         := flow/constraints/$(DESIGN).sdc

include flow/platform.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

BUILD_DIR := $(BUILD)
export DESIGN DESIGN_JSON BUILD_DIR THREADS FLOW_HOME SDC

# Settings shared by every layout stage
FLOW_COMMON := flow/settings.tcl $(SDC)

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Runs one layout stage, logs it and records its runtime
define layout_stage
	@mkdir -p $(BUILD)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	  $(call run_layout,flow/$(1).tcl) > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/runtimes.txt
endef

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(RTL_FILES) $(DESIGN_JSON) $(SDC) $(SYNTH_SCRIPT) flow/platform.mk
	@mkdir -p $(BUILD)/logs
	@echo "stage synth"
	@rm -rf $(BUILD)/synth_stages
	@start=$$(date +%s); \
	  $(call run_synth,$(BUILD)) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/logs/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/runtimes.txt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/macros.tcl flow/rxpe.pins $(FLOW_COMMON)
	$(call layout_stage,floorplan)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,pdn)

scan_swap: $(BUILD)/scan_swap.odb
$(BUILD)/scan_swap.odb: $(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout_stage,scan_swap)

place_global: $(BUILD)/place_global.odb
$(BUILD)/place_global.odb: $(BUILD)/scan_swap.odb flow/place_global.tcl $(FLOW_COMMON)
	$(call layout_stage,place_global)

scan_stitch: $(BUILD)/scan_stitch.odb
$(BUILD)/scan_stitch.odb: $(BUILD)/place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout_stage,scan_stitch)

place_repair: $(BUILD)/place_repair.odb
$(BUILD)/place_repair.odb: $(BUILD)/scan_stitch.odb flow/place_repair.tcl $(FLOW_COMMON)
	$(call layout_stage,place_repair)

place: $(BUILD)/place_detail.odb
$(BUILD)/place_detail.odb: $(BUILD)/place_repair.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call layout_stage,place_detail)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints, macros, supply and Vt mix of the placed design
check-placed: $(BUILD)/check_placed.ok
$(BUILD)/check_placed.ok: $(BUILD)/place_detail.odb flow/check_placed.tcl flow/macros.tcl $(FLOW_COMMON)
	$(call layout_stage,check_placed)
	@touch $@

# Floorplan and scan targets, and the bad case that must fail them
check-floorplan: $(BUILD)/place_detail.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/scan_swap.def --placed $(BUILD)/place_detail.def

check-floorplan-case:
	@mkdir -p $(BUILD)/logs
	@python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan/bad_floorplan.def \
	    --placed tests/cases/floorplan/bad_floorplan.def > $(BUILD)/logs/bad_floorplan.log; \
	  test $$? -eq 1 || { echo "bad floorplan passed the check"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/logs/bad_floorplan.log \
	    || { echo "bad floorplan: missing '$$line'"; exit 1; }; \
	done < tests/cases/floorplan/bad_floorplan.expected
	@echo "bad floorplan fails as expected"

# Constraints and taps in every mode and corner, before routing
early: $(BUILD)/place_detail.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place_detail.def --out build/signoff-early

# Netlist of the placed design against the RTL
equiv: $(BUILD)/place_detail.odb
	$(call run_equiv,$(BUILD)/place_detail.v)

ci-flow: check-placed check-floorplan check-floorplan-case early equiv

# Layout picture of the detailed placement
image: $(BUILD)/place_detail.png
$(BUILD)/place_detail.png: $(BUILD)/place_detail.odb flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/save_image.tcl \
	  > $(BUILD)/logs/save_image.log 2>&1

# Trial global route of the placement, outside CI: overflow, timing on
# the routes, and a congestion picture
groute: $(BUILD)/groute.json $(BUILD)/groute.png
$(BUILD)/groute.json: $(BUILD)/place_detail.odb flow/groute.tcl $(FLOW_COMMON)
	$(call layout_stage,groute)
	@cat $@

$(BUILD)/groute.png: $(BUILD)/groute.json flow/save_congestion.tcl
	QT_QPA_PLATFORM=offscreen timeout 900 openroad -threads $(THREADS) -no_splash -exit flow/save_congestion.tcl \
	  > $(BUILD)/logs/save_congestion.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Function and continuous integration
# ----------------------------------------------------------------------

# Bench on the RTL, with mutants, through the sign-off command
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out build/signoff-ci

# Directed cases from the reference model
cases:
	python3 tests/gen_cases.py

# Protocol models, outside CI
model:
	bash model/run.sh

ci: ci-function ci-flow

.PHONY: ci ci-function cases model

.PHONY: synth floorplan pdn scan_swap place_global scan_stitch place_repair place \
        check-placed check-floorplan check-floorplan-case early equiv ci-flow image groute clean-flow
