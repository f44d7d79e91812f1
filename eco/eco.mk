# ----------------------------------------------------------------------
# eco.mk  Late-change sources and their function sign-off
# ----------------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_CONFIG  := signoff/rxpe_eco.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED  := rtl tb tests model design.json
ECO_INPUTS  := $(ECO_PATCHES) eco/eco_design.py $(shell find $(ECO_COPIED) -type f)
ECO_CI_OUT  := build/signoff-eco-ci

# The frozen sources copied, the RTL change and then the bench change
# applied, and the cases written again by the patched generator. A patch
# that does not apply in full stops the recipe.
define eco_source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch; \
	done
	python3 $(ECO_SRC)/tests/gen_cases.py
	python3 eco/eco_design.py --source $(ECO_SRC) --out $(ECO_DESIGN)
endef

# Always built afresh
eco-src:
	$(eco_source)

# For the targets that read the patched design
$(ECO_DESIGN): $(ECO_INPUTS)
	$(eco_source)

# Bench, coverage and mutants of the late change through the sign-off command
ci-eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_CI_OUT)

.PHONY: eco-src ci-eco-function
