# ----------------------------------------------------------------------
# metal_bench.mk  Wrap case of the metal bench on the late RTL
# ----------------------------------------------------------------------
#
# The late RTL leaves a context idle when an overrun's count wraps to
# exactly 0, and the packet behind the overrun is then placed as the first
# of a new message. The metal bench's wrap case must therefore fail on it.

METAL_LATE         = $(METAL_BUILD)/late
METAL_LATE_SRC     = $(METAL_LATE)/src
METAL_LATE_PATCHES = $(ECO_PATCHES) eco/metal/bench.patch
METAL_LATE_RTL     = $(addprefix $(METAL_LATE_SRC)/,$(RTL_FILES))
METAL_WRAP_ARGS    = +test=wrap +seed=14 +case=$(METAL_LATE_SRC)/tests/cases/wrap.hex

# Copy with both late patches and the metal bench, without the metal RTL
metal-bench-late:
	@rm -rf $(METAL_LATE)
	@mkdir -p $(METAL_LATE_SRC)
	@cp -r $(ECO_COPIED) $(METAL_LATE_SRC)/
	@set -e; for patch in $(METAL_LATE_PATCHES); do \
	  patch -s -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_LATE_SRC) -i $(CURDIR)/$$patch; \
	done
	@python3 $(METAL_LATE_SRC)/tests/gen_cases.py > $(METAL_LATE)/cases.log

	$(call sim_files,$(METAL_LATE),$(METAL_LATE_RTL),$(METAL_LATE_SRC)/tb/rxpe_tb.sv)
	@$(call run_sim,$(METAL_LATE)/files.f,rxpe_tb,$(SIM_SEED)) $(METAL_WRAP_ARGS) > $(METAL_LATE)/sim.log 2>&1; \
	  echo $$? > $(METAL_LATE)/status
	@grep -E '^(ERROR cycle|BENCH)' $(METAL_LATE)/sim.log || tail -20 $(METAL_LATE)/sim.log

	$(call failed_as_expected,$(METAL_LATE),BENCH PASS,tests/faults/metal_wrap.expected)
	@echo "wrap case fails on the late RTL as expected"

.PHONY: metal-bench-late
