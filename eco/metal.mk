# ----------------------------------------------------------------------
# metal.mk  Metal revision sources and their function sign-off
# ----------------------------------------------------------------------
#
# The metal revision is a change of the late change: its RTL and bench
# patches apply on top of those of eco/, to a copy of the frozen sources.

METAL_BUILD   := build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_DESIGN  := $(METAL_BUILD)/design.json
METAL_CONFIG  := signoff/rxpe_metal.toml
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch eco/metal/bench.patch
METAL_INPUTS  := $(METAL_PATCHES) eco/eco_design.py $(shell find $(ECO_COPIED) -type f)
METAL_CI_OUT  := build/signoff-metal-ci

# The frozen sources copied, then every patch applied in turn, and the
# cases written again by the patched generator. A patch that does not
# apply in full stops the recipe.
define metal_source
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	set -e; for patch in $(METAL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_SRC) -i $(CURDIR)/$$patch; \
	done
	python3 $(METAL_SRC)/tests/gen_cases.py
	python3 eco/eco_design.py --source $(METAL_SRC) --out $(METAL_DESIGN)
endef

# Always built afresh
metal-src:
	$(metal_source)

# For the targets that read the patched design
$(METAL_DESIGN): $(METAL_INPUTS)
	$(metal_source)

# Bench, coverage and mutants of the metal revision through the sign-off
# command
ci-metal-function: metal-src
	signoff run $(METAL_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(METAL_CI_OUT)

.PHONY: metal-src ci-metal-function
