# ----------------------------------------------------------------------
# tools.mk  Tool commands behind the flow targets
# ----------------------------------------------------------------------
# Synthesis: gatesyn. Layout: laypnr, which runs the OpenROAD scripts of
# flow/. Equivalence: eqcheck. Simulation: poppy, for the scan shift and
# reset checks.

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck

# Synthesis: OUT_DIR, then the design's sources
run_synth    = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(DESIGN) $(SDC) $(if $(2),$(2),$(RTL_FILES))

# Layout: one flow/ stage script, pinned to THREADS
run_layout   = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)

# Equivalence: reference from the RTL, job file, then the proof in the
# real folder of the build (the checker refuses links and inputs in
# its own folder)
run_equiv    = python3 tools/eqcheck_job.py --build $(BUILD) --top $(DESIGN) \
                 --netlist $(1) --stages $(BUILD)/synth_stages \
                 --threads $(THREADS) $(RTL_FILES)

# Simulation: file list, top module, seed. Four-state, with X as the
# start value of every register and memory.
SIM_TOOL     := poppy
run_sim      = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# Netlist simulation with the kit's cell models, their specify blocks off
run_gate_sim = $(call run_sim,$(1),$(2),$(3)) -nospecify

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version

.PHONY: tool-versions
