# ----------------------------------------------------------------------
# views.mk  Hand-off views of the base and both later revisions
# ----------------------------------------------------------------------

VIEWS_ECO    := build/eco
VIEWS_METAL  := build/metal
VIEW_SOURCES := flow/views.tcl flow/rxpe.pins flow/platform.mk $(FLOW_COMMON)

# Every view of one build folder
view_files = $(addprefix $(1)/views/$(DESIGN),.gds .v .lef _func.sdc _shift.sdc \
               $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

# One layout session: build folder, corner, mode
define view_session
	@mkdir -p $(1)/views $(1)/logs
	@echo "views $(1) $(2) $(3)"
	@start=$$(date +%s); \
	  BUILD_DIR=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_LIBS="$(call corner_libs,$(2))" \
	    $(call run_layout,flow/views.tcl) > $(1)/logs/views_$(2)_$(3).log 2>&1 \
	    || { tail -40 $(1)/logs/views_$(2)_$(3).log; exit 1; }; \
	  echo "views_$(2)_$(3) $$(( $$(date +%s) - start ))" >> $(1)/logs/runtimes.txt
endef

# Check of a views folder against its netlist: build folder, views
# folder, log name
view_check = BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEWS_CHECK=1 VIEWS_LIBS="$(SLOW_LIBS)" \
               $(call run_layout,flow/views.tcl) > $(1)/logs/$(3).log 2>&1

# Rules of one build folder. Each corner's timing model is written in a
# session of its own, because OpenROAD gives every model the slow
# corner's clock to output when several corners are loaded. The SS
# session also writes the abstract and the func constraints.
define view_rules
$(1)/views/$(DESIGN).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(DESIGN).v: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.v $$@

$(1)/views/$(DESIGN)_SS.lib $(1)/views/$(DESIGN)_SS.spef $(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN)_func.sdc &: \
  $(1)/final.odb $(VIEW_SOURCES)
	$$(call view_session,$(1),SS,func)

$(1)/views/$(DESIGN)_TT.lib $(1)/views/$(DESIGN)_TT.spef &: $(1)/final.odb $(VIEW_SOURCES)
	$$(call view_session,$(1),TT,func)

$(1)/views/$(DESIGN)_FF.lib $(1)/views/$(DESIGN)_FF.spef &: $(1)/final.odb $(VIEW_SOURCES)
	$$(call view_session,$(1),FF,func)

$(1)/views/$(DESIGN)_shift.sdc: $(1)/views/$(DESIGN)_SS.spef $(VIEW_SOURCES)
	$$(call view_session,$(1),SS,shift)
endef

$(foreach folder,$(sort $(BUILD) $(VIEWS_ECO) $(VIEWS_METAL)),$(eval $(call view_rules,$(folder))))

views: $(call view_files,$(BUILD))
	@$(call view_check,$(BUILD),$(BUILD)/views,views_check); status=$$?; \
	  grep '^views:' $(BUILD)/logs/views_check.log || tail -20 $(BUILD)/logs/views_check.log; \
	  exit $$status

views-eco: $(call view_files,$(VIEWS_ECO))
	@$(call view_check,$(VIEWS_ECO),$(VIEWS_ECO)/views,views_check); status=$$?; \
	  grep '^views:' $(VIEWS_ECO)/logs/views_check.log || tail -20 $(VIEWS_ECO)/logs/views_check.log; \
	  exit $$status

views-metal: $(call view_files,$(VIEWS_METAL))
	@$(call view_check,$(VIEWS_METAL),$(VIEWS_METAL)/views,views_check); status=$$?; \
	  grep '^views:' $(VIEWS_METAL)/logs/views_check.log || tail -20 $(VIEWS_METAL)/logs/views_check.log; \
	  exit $$status

# ----------------------------------------------------------------------
# Failing case of the check
# ----------------------------------------------------------------------

# The base views with two LEF pins swapped and one renamed, a port
# missing from the TT model, the SS model standing in for FF, and a net
# renamed in the SS parasitics
VIEWS_CASE := $(BUILD)/views_case
views-check-case: $(call view_files,$(BUILD))
	@rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	@for file in $(DESIGN).gds $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	    $(DESIGN)_TT.spef $(DESIGN)_FF.spef; do \
	  ln -s $(abspath $(BUILD)/views)/$$file $(VIEWS_CASE)/$$file; \
	done
	@sed -e 's/^\( *\)\(PIN\|END\) ing_tdata\[0\]$$/\1\2 swapped/' \
	     -e 's/^\( *\)\(PIN\|END\) ing_tdata\[1\]$$/\1\2 ing_tdata[0]/' \
	     -e 's/^\( *\)\(PIN\|END\) swapped$$/\1\2 ing_tdata[1]/' \
	     -e 's/^\( *\)\(PIN\|END\) miss_rsp_error$$/\1\2 miss_rsp_fault/' \
	  $(BUILD)/views/$(DESIGN).lef > $(VIEWS_CASE)/$(DESIGN).lef
	@sed 's/pin("cpl_valid")/pin("cpl_valid_lost")/' $(BUILD)/views/$(DESIGN)_TT.lib > $(VIEWS_CASE)/$(DESIGN)_TT.lib
	@cp $(BUILD)/views/$(DESIGN)_SS.lib $(VIEWS_CASE)/$(DESIGN)_SS.lib
	@cp $(BUILD)/views/$(DESIGN)_SS.lib $(VIEWS_CASE)/$(DESIGN)_FF.lib
	@sed 's/^\*1 _000001_$$/*1 _renamed_/' $(BUILD)/views/$(DESIGN)_SS.spef > $(VIEWS_CASE)/$(DESIGN)_SS.spef
	@for file in $(DESIGN).lef $(DESIGN)_TT.lib $(DESIGN)_SS.spef; do \
	  ! cmp -s $(BUILD)/views/$$file $(VIEWS_CASE)/$$file || { echo "views case: $$file unchanged"; exit 1; }; \
	done
	@! $(call view_check,$(BUILD),$(VIEWS_CASE),views_check_case) || { echo "damaged views passed the check"; exit 1; }
	@for line in 'comes before ing_tdata[0]' \
	    'LEF ing_tdata[0] is on M6, the pin order gives M4' \
	    'LEF lacks port miss_rsp_error' \
	    'LEF has pin miss_rsp_fault, which is no port of the netlist' \
	    'Liberty TT lacks port cpl_valid' \
	    'Liberty: hw_awvalid clock to output at FF' \
	    'SPEF SS lacks net _000001_'; do \
	  grep -qF -- "$$line" $(BUILD)/logs/views_check_case.log \
	    || { echo "views case: missing '$$line'"; exit 1; }; \
	done
	@grep -E '^(views|Error).*faults' $(BUILD)/logs/views_check_case.log
	@echo "damaged views fail as expected"

.PHONY: views views-eco views-metal views-check-case
