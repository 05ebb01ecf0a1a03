# ============================================================================
# Makefile
# Build, test and sign-off targets of the bologna chip
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/bologna.toml
SIGNOFF := signoff run $(CONFIG)
OUT     := build/signoff

include flow/flow.mk

.PHONY: all ci bench mutants early model tracker-unit signoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration: bench with mutants, placement, early sign-off, the
# floorplan rules and the scan chains
# ----------------------------------------------------------------------------

ci: mutants place floorplan-check floorplan-check-cases chain-check chain-check-cases shift-sim early

bench:
	$(SIGNOFF) --only lock,design,bench --out $(OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(OUT)/mutants

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_5_place_dp.odb --out $(OUT)/early

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	$(MAKE) -C models

# Slot tracker unit bench, outside CI
tracker-unit:
	mkdir -p build/tracker-unit
	verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM --Mdir build/tracker-unit \
	  --top-module tb_slot_tracker rtl/bologna_pkg.sv rtl/slot_tracker.sv \
	  tests/cases/slot_tracker/tb_slot_tracker.sv
	build/tracker-unit/Vtb_slot_tracker

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff
