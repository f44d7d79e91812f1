# ----------------------------------------------------------------------
# depth.mk  Port rule runs at a miss depth of 12
# ----------------------------------------------------------------------

DEPTH_BUILD := build/depth12
DEPTH_SRC   := $(DEPTH_BUILD)/src
DEPTH_RUNS  := message_rate:15 reset_window:16 clear_traffic:17

# A copy with MISS_DEPTH 12 in the RTL and the model and 16 holding
# entries in the bench, with the cases of its runs written again. Each
# edit must take, or the recipe stops. The other cases are not written,
# because some of them name a tag for each holding entry in 4 bits.
depth12:
	@rm -rf $(DEPTH_BUILD)
	@mkdir -p $(DEPTH_SRC)
	@cp -r rtl tb tests model design.json $(DEPTH_SRC)/
	@sed -i 's/^\( *parameter int MISS_DEPTH = \)4$$/\112/' $(DEPTH_SRC)/rtl/rxpe.sv
	@sed -i 's/^\( *localparam int HOLDING *= \)8;/\116;/' $(DEPTH_SRC)/tb/rxpe_tb.sv
	@sed -i 's/^\(MISS_DEPTH *= \)4$$/\112/' $(DEPTH_SRC)/model/rxpe_ref.py
	@grep -q '^ *parameter int MISS_DEPTH = 12$$' $(DEPTH_SRC)/rtl/rxpe.sv
	@grep -q '^ *localparam int HOLDING *= 16;' $(DEPTH_SRC)/tb/rxpe_tb.sv
	@grep -q '^MISS_DEPTH *= 12$$' $(DEPTH_SRC)/model/rxpe_ref.py
	@python3 $(DEPTH_SRC)/tests/gen_cases.py $(foreach run,$(DEPTH_RUNS),$(firstword $(subst :, ,$(run)))) \
	  > $(DEPTH_BUILD)/cases.log
	$(call sim_files,$(DEPTH_BUILD),$(addprefix $(DEPTH_SRC)/,$(RTL_FILES)),$(DEPTH_SRC)/tb/rxpe_tb.sv)
	@failed=0; for run in $(DEPTH_RUNS); do \
	  test=$${run%:*}; \
	  $(call run_sim,$(DEPTH_BUILD)/files.f,rxpe_tb,$(SIM_SEED)) +test=$$test +seed=$${run#*:} \
	    +case=$(DEPTH_SRC)/tests/cases/$$test.hex > $(DEPTH_BUILD)/$$test.log 2>&1 || failed=1; \
	  echo "$$test: $$(grep -m1 '^BENCH' $(DEPTH_BUILD)/$$test.log || echo 'no verdict')"; \
	  grep -q '^BENCH PASS' $(DEPTH_BUILD)/$$test.log || failed=1; \
	done; exit $$failed

.PHONY: depth12
