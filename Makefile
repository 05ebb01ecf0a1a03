# ============================================================================
# Makefile
# Build, test and sign-off targets of the bologna chip
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/bologna.toml
SIGNOFF := signoff run $(CONFIG)
OUT     := build/signoff

include flow/flow.mk

.PHONY: all ci bench mutants coverage early model tracker-unit signoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration: bench with mutants, placement, early sign-off, the
# floorplan rules and the scan chains
# ----------------------------------------------------------------------------

ci: mutants coverage place floorplan-check floorplan-check-cases chain-check chain-check-cases chains-compare shift-sim-place early

bench:
	$(SIGNOFF) --only lock,design,bench --out $(OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(OUT)/mutants

coverage:
	$(SIGNOFF) --only lock,design,coverage --out $(OUT)/coverage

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
# Own checks of the final design, outside CI
# ----------------------------------------------------------------------------

.PHONY: reset-sim reset-sim-cases hold-share hold-share-cases clock-check clock-check-cases
.PHONY: top-layer top-layer-cases

reset-sim: final
	python3 scripts/reset_sim.py --netlist $(FLOW_RESULTS)/6_final.v --work build/reset-sim

# Each bad input must make the check fail with its own message
reset-sim-cases: final
	@mkdir -p build/reset-sim-cases
	@for case in tests/cases/reset/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if python3 scripts/reset_sim.py --netlist $(FLOW_RESULTS)/6_final.v --case $$case \
	       --work build/reset-sim-cases > build/reset-sim-cases/case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^ERROR .*$$expect" build/reset-sim-cases/case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

HOLD_SHARE  = openroad -python -exit scripts/check_hold_share.py --database $(FLOW_RESULTS)/6_final.odb
CLOCK_CHECK = python3 scripts/check_clocks.py --database $(FLOW_RESULTS)/6_final.odb \
              --spef $(FLOW_RESULTS)/6_final.spef --jobs 3

hold-share: final
	$(HOLD_SHARE)

# Each bad input must make the check fail with its own message
hold-share-cases: final
	@for case in tests/cases/hold_share/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(HOLD_SHARE) --case $$case > $(FLOW_WORK)/hold_share_case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/hold_share_case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

clock-check: final
	$(CLOCK_CHECK) --work $(FLOW_WORK)/clock-check

# Each bad input must make the check fail with its own message
clock-check-cases: final
	@for case in tests/cases/clocks/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(CLOCK_CHECK) --work $(FLOW_WORK)/clock-check-case --case $$case > $(FLOW_WORK)/clock_case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/clock_case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

TOP_LAYER_CHECK = python3 scripts/check_top_layer.py

top-layer: final
	$(TOP_LAYER_CHECK) --def $(FLOW_RESULTS)/6_final.def

# Each bad input must make the check fail with its own message
top-layer-cases:
	@mkdir -p build
	@for case in tests/cases/top_layer/*.def; do \
	  expect=$$(sed -n 's/^# expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(TOP_LAYER_CHECK) --def $$case > build/top_layer_case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" build/top_layer_case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

# ----------------------------------------------------------------------------
# Sign-off: the flow to GDS, the signoff command and every own check
# ----------------------------------------------------------------------------

.PHONY: signoff-run signoff-shift-power

# Every step runs, and the target fails if any of them failed
SIGNOFF_STEPS = floorplan-check floorplan-check-cases chain-check chain-check-cases \
                shift-sim shift-sim-cases bist-sim bist-sim-cases reset-sim reset-sim-cases \
                hold-share hold-share-cases clock-check clock-check-cases \
                top-layer top-layer-cases signoff-run signoff-shift-power

signoff: gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: gds
	$(SIGNOFF) --out $(OUT)/bologna

# Static IR of scan shift with random fill, on the same layout
signoff-shift-power: gds
	$(SIGNOFF) --only power,ir --out $(OUT)/bologna-shift-power \
	  -D power_mode=shift -D "power_workload=+test=shift +slots=8 +period_ns=10" \
	  -D power_from=shift_start_ns -D power_to=shift_end_ns

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff
