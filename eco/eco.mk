# =============================================================================
# eco.mk
# Release 1.1 functional ECO on the release 1.0 database
# =============================================================================

ECO_NAME    := eco1
ECO_CONFIG  := signoff/bologna-$(ECO_NAME).toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)
ECO_DIR     := build/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/release-1.1-rtl.patch $(wildcard eco/release-1.1-bench.patch)

.PHONY: eco-source eco-bench eco-mutants eco-coverage

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources are copied and patched under build, and the copy gets a
# design description of its own whose paths lead into it.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json

eco-bench: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out $(OUT)/$(ECO_NAME)-bench

eco-mutants: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,mutants --out $(OUT)/$(ECO_NAME)-mutants

eco-coverage: eco-source
	$(ECO_SIGNOFF) --only lock,design,coverage --out $(OUT)/$(ECO_NAME)-coverage
