# ----------------------------------------------------------------------
# Makefile  rxpe build from RTL to GDS and sign-off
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
include eco/eco.mk
include eco/metal.mk
include eco/metal_bench.mk
include tests/depth.mk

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
$(BUILD)/synth.v: $(RTL_FILES) $(DESIGN_JSON) $(SDC) $(SYNTH_SCRIPT) flow/eco_hooks.tcl flow/metal_hooks.tcl flow/platform.mk
	@mkdir -p $(BUILD)/logs
	@echo "stage synth"
	@rm -rf $(BUILD)/synth_stages
	@start=$$(date +%s); \
	  $(call run_synth,$(BUILD)) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/logs/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/runtimes.txt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/macros.tcl flow/eco_hooks.tcl flow/metal_hooks.tcl flow/rxpe.pins $(FLOW_COMMON)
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

spares: $(BUILD)/spares.odb
$(BUILD)/spares.odb: $(BUILD)/scan_stitch.odb flow/spares.tcl $(FLOW_COMMON)
	$(call layout_stage,spares)

place_repair: $(BUILD)/place_repair.odb
$(BUILD)/place_repair.odb: $(BUILD)/spares.odb flow/place_repair.tcl $(FLOW_COMMON)
	$(call layout_stage,place_repair)

place: $(BUILD)/place_detail.odb
$(BUILD)/place_detail.odb: $(BUILD)/place_repair.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call layout_stage,place_detail)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/place_detail.odb flow/cts.tcl $(FLOW_COMMON)
	$(call layout_stage,cts)

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout_stage,route)

route_repair: $(BUILD)/route_repair.odb
$(BUILD)/route_repair.odb: $(BUILD)/route.odb flow/route_repair.tcl $(FLOW_COMMON)
	$(call layout_stage,route_repair)

finish: $(BUILD)/final.gds
$(BUILD)/final.odb: $(BUILD)/route_repair.odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout_stage,finish)

# The layout as streamed from the final DEF, with the cells' own GDS
$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py
	@echo "stage gds"
	@start=$$(date +%s); \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty $(MACRO_MASTERS) > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -40 $(BUILD)/logs/gds.log; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/runtimes.txt

# ----------------------------------------------------------------------
# Late change, as an ECO on the routed base
# ----------------------------------------------------------------------

# The patched sources come from eco/eco.mk (eco-src). Their netlist is
# compared with the routed base, and the difference is made on the base
# database as edits of its netlist.
ECO         := build/eco
ECO_RTL     := $(addprefix $(ECO)/src/,$(RTL_FILES))
CELL_LIBS   := $(filter-out $(foreach m,$(MACRO_MASTERS),%/$(m).lib),$(SLOW_LIBS))

eco-synth: $(ECO)/synth.v
$(ECO)/synth.v: $(ECO)/design.json $(SDC) $(SYNTH_SCRIPT) flow/eco_hooks.tcl flow/metal_hooks.tcl flow/platform.mk
	@mkdir -p $(ECO)/logs
	@echo "stage eco synth"
	@rm -rf $(ECO)/synth_stages
	@$(call run_synth,$(ECO),$(ECO_RTL)) > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -40 $(ECO)/logs/synth.log; exit 1; }

# Arrival at every cell output of the base, so that the change reuses
# only layout nets that leave it time
$(BUILD)/arrivals.txt: $(BUILD)/final.odb flow/report_arrivals.tcl
	$(call layout_stage,report_arrivals)

# A layout net is reused only if it arrives in time for the new gates
# behind it, each taken at 20 ps at SS, so that the errored flag's logic
# reuses late nets and the change stays within its budget. The metal
# revision's count hook is never loaded.
$(ECO)/edits.tcl: $(ECO)/synth.v $(BUILD)/final.odb $(BUILD)/arrivals.txt scripts/eco_patch.py flow/eco_hooks.tcl flow/metal_hooks.tcl
	@mkdir -p $(ECO)/reports
	@echo "stage eco edits"
	@python3 scripts/eco_patch.py --layout $(BUILD)/final.v --patched $(ECO)/synth.v --inserted-ports "scan_out*" \
	  --arrivals $(BUILD)/arrivals.txt --level-delay 20 --width 16384 --strict "contexts.d3_overrun*" --strict-depth 6 \
	  --liberty $(CELL_LIBS) --hooks flow/eco_hooks.tcl --avoid-nets flow/metal_hooks.tcl \
	  --tcl $@ --report $(ECO)/reports/eco_patch.txt

eco: $(ECO)/final.gds
$(ECO)/final.odb: $(ECO)/edits.tcl $(BUILD)/final.odb flow/eco.tcl flow/metal_hooks.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO)/logs
	@echo "stage eco"
	@BUILD_DIR=$(ECO) ECO_BASE_DIR=$(BUILD) ECO_EDITS=$(ECO)/edits.tcl \
	  $(call run_layout,flow/eco.tcl) > $(ECO)/logs/eco.log 2>&1 \
	  || { tail -40 $(ECO)/logs/eco.log; exit 1; }
	@cat $(ECO)/eco.json

$(ECO)/final.gds: $(ECO)/final.odb flow/merge_gds.py
	@echo "stage eco gds"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty $(MACRO_MASTERS) > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -40 $(ECO)/logs/gds.log; exit 1; }

.PHONY: eco eco-synth

# ----------------------------------------------------------------------
# Metal revision, as a metal-only change of the routed late change
# ----------------------------------------------------------------------

# The patched sources come from eco/metal.mk (metal-src). The change is
# found as for the late change, mapped onto spares, made in the netlist
# of the late change's layout, and only the touched nets are routed again.
METAL     := build/metal
METAL_RTL := $(addprefix $(METAL)/src/,$(RTL_FILES))

metal-synth: $(METAL)/synth.v
$(METAL)/synth.v: $(METAL)/design.json $(SDC) $(SYNTH_SCRIPT) flow/eco_hooks.tcl flow/metal_hooks.tcl flow/platform.mk
	@mkdir -p $(METAL)/logs
	@echo "stage metal synth"
	@rm -rf $(METAL)/synth_stages
	@$(call run_synth,$(METAL),$(METAL_RTL)) > $(METAL)/logs/synth.log 2>&1 \
	  || { tail -40 $(METAL)/logs/synth.log; exit 1; }

$(ECO)/arrivals.txt: $(ECO)/final.odb flow/report_arrivals.tcl
	@echo "stage eco arrivals"
	@BUILD_DIR=$(ECO) $(call run_layout,flow/report_arrivals.tcl) > $(ECO)/logs/arrivals.log 2>&1 \
	  || { tail -40 $(ECO)/logs/arrivals.log; exit 1; }

# Revision bits that move to their other tie, and the layout's netlist
# with them moved, which the patch search then starts from
$(METAL)/revision.tcl: $(METAL)/synth.v $(ECO)/final.odb scripts/metal_map.py
	@mkdir -p $(METAL)/reports
	@echo "stage metal revision"
	@python3 scripts/metal_map.py revision --layout $(ECO)/final.v --patched $(METAL)/synth.v \
	  --out-netlist $(METAL)/layout.v --tcl $@

# The search starts at the metal hooks. The late change's own hooks were
# driven anew by its ECO, so their names no longer hold their function.
# Nets wired above M4 are neither reused nor loaded by the change, since
# routing them again would move wires that the metal change keeps
$(METAL)/high_nets.txt: $(ECO)/final.odb scripts/metal_map.py
	@mkdir -p $(METAL)
	@python3 scripts/metal_map.py high-nets --def $(ECO)/final.def --top M4 --out $@

$(METAL)/patch.tcl: $(METAL)/revision.tcl $(METAL)/high_nets.txt $(ECO)/arrivals.txt scripts/eco_patch.py flow/metal_hooks.tcl
	@echo "stage metal patch"
	@python3 scripts/eco_patch.py --layout $(METAL)/layout.v --patched $(METAL)/synth.v --inserted-ports "scan_out*" \
	  --arrivals $(ECO)/arrivals.txt --level-delay 30 --width 16384 --hooks flow/metal_hooks.tcl \
	  --avoid-nets $(METAL)/high_nets.txt --apart-behind-hooks --cell-prefix metal_cell_ \
	  --untouched "ring.*" --liberty $(CELL_LIBS) --tcl $@ --report $(METAL)/reports/eco_patch.txt

$(METAL)/edits.tcl: $(METAL)/patch.tcl scripts/metal_map.py
	@echo "stage metal map"
	@python3 scripts/metal_map.py map --edits $(METAL)/patch.tcl --def $(ECO)/final.def \
	  --tcl $@ --report $(METAL)/reports/spare_map.txt

# Netlist edits on the late change's database, then the touched nets
# routed alone, then the finished layout with its reports
$(METAL)/patched.def: $(METAL)/edits.tcl $(METAL)/revision.tcl flow/metal.tcl $(FLOW_COMMON)
	@mkdir -p $(METAL)/logs
	@echo "stage metal"
	@BUILD_DIR=$(METAL) METAL_BASE_DIR=$(ECO) METAL_EDITS=$(METAL)/edits.tcl METAL_REVISION=$(METAL)/revision.tcl \
	  METAL_HIGH_NETS=$(METAL)/high_nets.txt \
	  $(call run_layout,flow/metal.tcl) > $(METAL)/logs/metal.log 2>&1 \
	  || { tail -40 $(METAL)/logs/metal.log; exit 1; }
	@grep '^metal:' $(METAL)/logs/metal.log

$(METAL)/routed.def: $(METAL)/patched.def flow/metal_route.tcl flow/splice_routes.py $(FLOW_COMMON)
	@echo "stage metal route"
	@BUILD_DIR=$(METAL) METAL_DEF_IN=$(METAL)/patched.def METAL_NETS=$(METAL)/touched_nets.txt METAL_DEF_OUT=$@ \
	  $(call run_layout,flow/metal_route.tcl) > $(METAL)/logs/metal_route.log 2>&1 \
	  || { tail -40 $(METAL)/logs/metal_route.log; exit 1; }

metal: $(METAL)/final.gds
$(METAL)/final.odb: $(METAL)/routed.def flow/metal_finish.tcl $(FLOW_COMMON)
	@echo "stage metal finish"
	@BUILD_DIR=$(METAL) METAL_BASE_DIR=$(ECO) $(call run_layout,flow/metal_finish.tcl) > $(METAL)/logs/metal_finish.log 2>&1 \
	  || { tail -40 $(METAL)/logs/metal_finish.log; exit 1; }
	@cp $(ECO)/scan_chains.txt $(METAL)/scan_chains.txt
	@cat $(METAL)/metal.json

$(METAL)/final.gds: $(METAL)/final.odb flow/merge_gds.py
	@echo "stage metal gds"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(METAL)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty $(MACRO_MASTERS) > $(METAL)/logs/gds.log 2>&1 \
	    || { tail -40 $(METAL)/logs/gds.log; exit 1; }

# Setup and hold at the endpoints behind the touched nets, in the late
# change and in the metal revision, and the figures of the change
metal-report: $(METAL)/final.gds flow/metal_slack.tcl scripts/metal_figures.py
	@for folder in $(ECO) $(METAL); do \
	  BUILD_DIR=$$folder METAL_ENDPOINTS=$(METAL)/endpoints.txt METAL_SLACK_OUT=$(METAL)/reports/slack_$$(basename $$folder).txt \
	    $(call run_layout,flow/metal_slack.tcl) > $(METAL)/logs/slack_$$(basename $$folder).log 2>&1 \
	    || { tail -20 $(METAL)/logs/slack_$$(basename $$folder).log; exit 1; }; \
	done
	@python3 scripts/metal_figures.py --start $(ECO)/final.def --final $(METAL)/final.def \
	  --spares $(BUILD)/reports/spares.txt --spare-map $(METAL)/reports/spare_map.txt \
	  --touched $(METAL)/touched_nets.txt --before $(METAL)/reports/slack_eco.txt \
	  --after $(METAL)/reports/slack_metal.txt | tee $(METAL)/reports/metal_figures.txt

# The spare mapping and the metal stages on a patch of three gates, in a
# folder of their own: every gate on a spare within 30 um, spare inputs
# off their ties, the touched nets routed alone; and a patch with a full
# adder, which no island holds, must stop the mapping
METAL_CASE := build/metal-case
metal-spare-case: $(METAL)/patched.def
	@rm -rf $(METAL_CASE) && mkdir -p $(METAL_CASE)/reports $(METAL_CASE)/logs
	@python3 scripts/metal_map.py map --edits tests/metal/map_case.tcl --def $(ECO)/final.def \
	  --tcl $(METAL_CASE)/edits.tcl --report $(METAL_CASE)/reports/spare_map.txt
	@awk '!/^#|^used/ && $$7 > 30 {print "spare mapped " $$7 " um away: " $$0; bad = 1} END {exit bad}' \
	  $(METAL_CASE)/reports/spare_map.txt
	@: > $(METAL_CASE)/revision.tcl
	@BUILD_DIR=$(METAL_CASE) METAL_BASE_DIR=$(ECO) METAL_EDITS=$(METAL_CASE)/edits.tcl \
	  METAL_REVISION=$(METAL_CASE)/revision.tcl METAL_HIGH_NETS=$(METAL)/high_nets.txt \
	  $(call run_layout,flow/metal.tcl) > $(METAL_CASE)/logs/metal.log 2>&1 \
	  || { tail -20 $(METAL_CASE)/logs/metal.log; exit 1; }
	@grep '^metal:' $(METAL_CASE)/logs/metal.log
	@BUILD_DIR=$(METAL_CASE) METAL_DEF_IN=$(METAL_CASE)/patched.def METAL_NETS=$(METAL_CASE)/touched_nets.txt \
	  METAL_DEF_OUT=$(METAL_CASE)/routed.def $(call run_layout,flow/metal_route.tcl) > $(METAL_CASE)/logs/metal_route.log 2>&1 \
	  || { tail -20 $(METAL_CASE)/logs/metal_route.log; exit 1; }
	@grep '^check' $(METAL_CASE)/logs/metal_route.log
	@! python3 scripts/metal_map.py map --edits tests/metal/map_case_full_adder.tcl --def $(ECO)/final.def \
	  --tcl $(METAL_CASE)/adder.tcl --report $(METAL_CASE)/reports/adder_map.txt > $(METAL_CASE)/adder.log 2>&1 \
	  || { echo "a full adder was mapped"; exit 1; }
	@grep -q 'no free spare FA for case_2' $(METAL_CASE)/adder.log || { cat $(METAL_CASE)/adder.log; exit 1; }
	@echo "spare case mapped and routed; the full adder stops the mapping as expected"

.PHONY: metal metal-synth metal-report metal-spare-case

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

# Full sign-off of the three levels, outside CI: the sign-off command on
# each, one after the other, then the project's own checks on each. Every
# step runs even when one before it fails.
SIGNOFF_ECO_CFG   ?= signoff/rxpe_eco.toml
SIGNOFF_METAL_CFG ?= signoff/rxpe_metal.toml
SIGNOFF_ARGS      ?=
signoff: $(BUILD)/final.gds $(ECO)/final.gds $(METAL)/final.gds
	@status=0; \
	  signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) --out build/signoff-full || status=1; \
	  signoff run $(SIGNOFF_ECO_CFG) $(SIGNOFF_ARGS) --out build/signoff-eco || status=1; \
	  signoff run $(SIGNOFF_METAL_CFG) $(SIGNOFF_ARGS) --out build/signoff-metal || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-eco || status=1; \
	  $(MAKE) --no-print-directory own-checks-metal || status=1; \
	  exit $$status

# Netlist of the placed design against the RTL
equiv: $(BUILD)/place_detail.odb
	$(call run_equiv,$(BUILD)/place_detail.v)

ci-flow: check-placed check-floorplan check-floorplan-case early equiv

# Layout pictures of the detailed placement and the final layout
image: $(BUILD)/place_detail.png
$(BUILD)/place_detail.png: $(BUILD)/place_detail.odb flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/save_image.tcl \
	  > $(BUILD)/logs/save_image.log 2>&1

final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/save_image.tcl
	IMAGE_STAGE=final IMAGE_RESOLUTION=0.3 IMAGE_HIDE="M1 M2 M3 M4" QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/save_image.tcl \
	  > $(BUILD)/logs/save_final_image.log 2>&1

# Floorplan picture of the final layout: macros, channels, cells and the
# pass-through path
floorplan-image: $(BUILD)/floorplan.png
$(BUILD)/floorplan.png: $(BUILD)/final.def flow/floorplan_image.py
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) flow/floorplan_image.py > $(BUILD)/logs/floorplan_image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/floorplan_image.log; exit 1; }
	@tail -4 $(BUILD)/logs/floorplan_image.log

# The spare islands and tie pairs in black on the base's floorplan, and
# the metal change's area: the count hook, its tie pair, the cells whose
# nets the change touched and the nearest islands
spares-image: $(BUILD)/spares.png
$(BUILD)/spares.png: $(BUILD)/final.def flow/floorplan_image.py
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) flow/floorplan_image.py --def $(BUILD)/final.def --out $@ \
	  --changed '^(spare_|.*tie\.tie_)' --changed-label "spare cells and tie pairs" \
	  > $(BUILD)/logs/spares_image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/spares_image.log; exit 1; }
	@tail -1 $(BUILD)/logs/spares_image.log

METAL_AREA ?= 130 55 180 100
metal-image: $(METAL)/metal_area.png
$(METAL)/metal_area.png: $(METAL)/final.def flow/floorplan_image.py
	@mkdir -p $(METAL)/logs
	$(PYTHON_EXE) flow/floorplan_image.py --def $(METAL)/final.def --out $@ --area $(METAL_AREA) \
	  --changed "^(spare_|contexts\.count_low_|($$(sed -n 's/.*pin {\(eco_[0-9]*\)}.*/\1/p' $(METAL)/edits.tcl | paste -sd'|'))$$)" \
	  --changed-label "spares, the count hook and its ties, the inverter the change taps" \
	  > $(METAL)/logs/metal_image.log 2>&1 || { tail -20 $(METAL)/logs/metal_image.log; exit 1; }
	@tail -1 $(METAL)/logs/metal_image.log

.PHONY: spares-image metal-image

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
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Directed cases from the reference model
cases:
	python3 tests/gen_cases.py

# Protocol models, outside CI
model:
	bash model/run.sh

ci: ci-function ci-eco-function ci-metal-function metal-bench-late ci-flow

.PHONY: ci ci-function cases model

.PHONY: synth floorplan pdn scan_swap place_global scan_stitch spares place_repair place \
        cts route route_repair finish signoff final-image floorplan-image check-placed check-floorplan check-floorplan-case early equiv ci-flow image groute clean-flow

# ----------------------------------------------------------------------
# Own sign-off checks, outside CI
# ----------------------------------------------------------------------

# The routed netlist once it exists, else the placed one
OWN_BUILD    ?= $(BUILD)
NETLIST      ?= $(firstword $(wildcard $(OWN_BUILD)/final.v) $(OWN_BUILD)/place_detail.v)
FINAL_DEF    ?= $(OWN_BUILD)/final.def
OWN_DIR      := $(OWN_BUILD)/own
SIM_SEED     ?= 1
MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv

# File list of one simulation: folder, sources with kit cells, testbench
# files. The kit's L and SL cells map to its RVT models.
define sim_files
	@mkdir -p $(1)
	@python3 tests/kit_cells.py --wrappers $(1)/kit_wrappers.v --list $(1)/kit_cells.f $(2) > $(1)/setup.log
	@{ cat $(1)/kit_cells.f; printf '%s\n' $(MACRO_MODELS) $(2) $(3); } > $(1)/files.f
endef

# Scan shift through every chain: netlist, folder
define scan_run
	$(call sim_files,$(2),$(1),$(2)/scan_chain_table.sv tests/scan/scan_shift_tb.sv)
	@python3 tests/scan/scan_chains.py --chains $(OWN_BUILD)/scan_chains.txt --netlist $(1) \
	  --out $(2)/scan_chain_table.sv >> $(2)/setup.log
	@$(call run_gate_sim,$(2)/files.f,scan_shift_tb,$(SIM_SEED)) > $(2)/sim.log 2>&1; echo $$? > $(2)/status
	@grep -h '^note' $(2)/setup.log || true
	@grep -E '^(chain|SCAN)|^ +[0-9]+ ' $(2)/sim.log || tail -20 $(2)/sim.log
endef

# Reset check from X: name, sources, folder, simulation command
define xcheck_run
	$(call sim_files,$(3),$(2),tests/xprop/reset_xcheck_tb.sv)
	@$(call $(4),$(3)/files.f,reset_xcheck_tb,$(SIM_SEED)) > $(3)/sim.log 2>&1; echo $$? > $(3)/status
	@echo "xcheck $(1):"
	@grep -vE '^(ERROR|  +Time)' $(3)/sim.log | tail -40
endef

# A run passes on exit 0 with its pass line, and a case on a failed
# run that shows the expected lines: folder, pass line, expected lines
passed = { test "$$(cat $(1)/status)" = 0 && grep -q '^$(2)' $(1)/sim.log; }
define failed_as_expected
	@! $(call passed,$(1),$(2)) || { echo "$(1): the fault was not found"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(1)/sim.log || { echo "$(1): missing '$$line'"; exit 1; }; \
	done < $(3)
endef

scan-sim:
	$(call scan_run,$(NETLIST),$(OWN_DIR)/scan)
	@$(call passed,$(OWN_DIR)/scan,SCAN PASS)

# The netlist with one chain link cut
scan-sim-case:
	@mkdir -p $(OWN_DIR)/scan_case
	@sed -f tests/faults/scan_link.sed $(NETLIST) > $(OWN_DIR)/scan_case/rxpe.v
	@! cmp -s $(NETLIST) $(OWN_DIR)/scan_case/rxpe.v || { echo "scan_link.sed changed nothing"; exit 1; }
	$(call scan_run,$(OWN_DIR)/scan_case/rxpe.v,$(OWN_DIR)/scan_case)
	$(call failed_as_expected,$(OWN_DIR)/scan_case,SCAN PASS,tests/faults/scan_link.expected)
	@echo "cut scan chain fails as expected"

# Both runs go ahead even when the first fails
xcheck:
	$(call xcheck_run,rtl,$(RTL_FILES),$(OWN_DIR)/xcheck_rtl,run_sim)
	$(call xcheck_run,netlist,$(NETLIST),$(OWN_DIR)/xcheck_netlist,run_gate_sim)
	@$(call passed,$(OWN_DIR)/xcheck_rtl,XCHECK PASS) && $(call passed,$(OWN_DIR)/xcheck_netlist,XCHECK PASS)

# The RTL with one control register's reset taken out
XCHECK_CASE := $(OWN_DIR)/xcheck_case
xcheck-case:
	@rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE)
	@cp -r rtl $(XCHECK_CASE)/
	@patch -s -p1 -d $(XCHECK_CASE) < tests/faults/cpl_head_reset.patch
	$(call xcheck_run,rtl with the fault,$(addprefix $(XCHECK_CASE)/,$(RTL_FILES)),$(XCHECK_CASE),run_sim)
	$(call failed_as_expected,$(XCHECK_CASE),XCHECK PASS,tests/faults/cpl_head_reset.expected)
	@echo "missing reset fails as expected"

# Outline, pin edges and threshold mix of the routed layout
FLOORPLAN_DEF ?= $(BUILD)/scan_swap.def
check-targets:
	python3 scripts/check_targets.py --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF)

check-targets-case:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/check_targets.py --floorplan tests/cases/targets/slvt_heavy.def \
	    --final tests/cases/targets/slvt_heavy.def > $(OWN_DIR)/slvt_heavy.log; \
	  test $$? -eq 1 || { echo "slvt_heavy passed the check"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(OWN_DIR)/slvt_heavy.log || { echo "slvt_heavy: missing '$$line'"; exit 1; }; \
	done < tests/cases/targets/slvt_heavy.expected
	@echo "slvt_heavy fails as expected"

# Spares of every revision stand where the base placed them, on their
# ties, unless the metal change's mapping used them (rxpe design
# specification, section 13.1)
check-spares: $(BUILD)/final.def $(ECO)/final.def $(METAL)/final.def
	python3 scripts/check_spares.py $(BUILD)/final.def $(ECO)/final.def $(METAL)/final.def \
	  --base $(BUILD)/final.def --used $(METAL)/reports/spare_map.txt --lef $(CELL_LEFS)

# The late change's layout with a spare moved, a spare input on a signal
# net and a spare output on a tie net
check-spares-case: $(BUILD)/final.def $(ECO)/final.def
	@mkdir -p $(BUILD)/own
	@python3 tests/spares/damage_def.py $(ECO)/final.def $(BUILD)/own/spares_damaged.def
	@python3 scripts/check_spares.py $(BUILD)/own/spares_damaged.def --base $(BUILD)/final.def \
	    --lef $(CELL_LEFS) > $(BUILD)/own/spares_damaged.log; \
	  test $$? -eq 1 || { echo "damaged spares passed the check"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/own/spares_damaged.log || { echo "damaged spares: missing '$$line'"; exit 1; }; \
	done < tests/spares/damaged.expected
	@echo "damaged spares fail as expected"

# Every own check and its failing case, each run even after a failure
OWN_CHECKS := scan-sim scan-sim-case xcheck xcheck-case check-targets check-targets-case \
              check-spares check-spares-case
own-checks:
	@failed=""; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# The checks on the late change's layout and RTL; their failing cases
# are those of the base, which test the checks themselves
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks OWN_BUILD=$(ECO) DESIGN_JSON=$(ECO)/design.json \
	  OWN_CHECKS="scan-sim xcheck check-targets"

# The same on the metal revision, whose scan chains are the late change's
own-checks-metal:
	@$(MAKE) --no-print-directory own-checks OWN_BUILD=$(METAL) DESIGN_JSON=$(METAL)/design.json \
	  OWN_CHECKS="scan-sim xcheck check-targets"

.PHONY: scan-sim scan-sim-case xcheck xcheck-case check-targets check-targets-case check-spares check-spares-case own-checks own-checks-eco own-checks-metal

# ----------------------------------------------------------------------
# Hand-off views and reports
# ----------------------------------------------------------------------

include flow/views.mk

# Hold buffers by the endpoint they protect; HOLD_STAGE picks the stage
hold-report:
	$(call layout_stage,report_hold)

.PHONY: hold-report

# Endpoints that each timing exception covers, by mode, and the check that
# none lies on a path inside one clock
report-exceptions: $(BUILD)/final.v scripts/report_exceptions.tcl $(SDC)
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call run_layout,scripts/report_exceptions.tcl) > $(BUILD)/logs/exceptions_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/exceptions_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/exceptions_$$mode.log; \
	done

.PHONY: report-exceptions

# Power and area record of a whole sign-off run (scripts/power_record.py)
POWER_RUN ?= build/signoff-full
POWER_LABEL ?=
power-record:
	python3 scripts/power_record.py $(POWER_RUN) --lef-dir $(LEF_DIR) --label "$(POWER_LABEL)"

.PHONY: power-record
