# ============================================================================
# Makefile
# Build, test and sign-off targets of the bologna chip
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/bologna.toml
SIGNOFF := signoff run $(CONFIG)
OUT     := build/signoff

include flow/flow.mk
include flow/antenna.mk

.PHONY: all ci bench mutants coverage early model tracker-unit signoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration: bench with mutants, placement, early sign-off, the
# floorplan rules and the scan chains
# ----------------------------------------------------------------------------

ci: mutants coverage place floorplan-check floorplan-check-cases chain-check chain-check-cases chains-compare shift-sim-place early \
    antenna-strict-cases tm2-wide-space-cases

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
.PHONY: top-layer top-layer-cases tm2-wide-space tm2-wide-space-cases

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

# The kit's recommended rule TM2.bR, which the kit's deck does not find
# between two wide lines (scripts/check_tm2_wide_space.py)
TM2_WIDE_SPACE       = python3 scripts/check_tm2_wide_space.py
TM2_WIDE_SPACE_CASES = $(filter-out %/lines.py,$(wildcard tests/cases/tm2_wide_space/*.py))

tm2-wide-space: gds
	$(TM2_WIDE_SPACE) --gds $(FLOW_RESULTS)/6_final.gds

# Each bad input must make the check fail with its own message, and each
# layout under good/ must pass it
tm2-wide-space-cases:
	@mkdir -p build
	@for case in $(TM2_WIDE_SPACE_CASES); do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$(basename $$case): no expect line"; exit 1; fi; \
	  if $(TM2_WIDE_SPACE) --case $$case > build/tm2_wide_space_case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" build/tm2_wide_space_case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done
	@for case in tests/cases/tm2_wide_space/good/*.py; do \
	  if ! $(TM2_WIDE_SPACE) --case $$case > build/tm2_wide_space_case.log 2>&1; then \
	    echo "good/$$(basename $$case): check failed a good layout"; cat build/tm2_wide_space_case.log; exit 1; \
	  fi; \
	  echo "good/$$(basename $$case): passes as expected"; \
	done

# ----------------------------------------------------------------------------
# Sign-off: the flow to GDS, the signoff command and every own check
# ----------------------------------------------------------------------------

.PHONY: signoff-run signoff-shift-power signoff-capture-power signoff-bist-power

# Every step runs, and the target fails if any of them failed. Once the
# layout is built, two lines of steps run side by side, each with a log of
# its own: the own checks, sign-off and power variants in one, the strict
# antenna deck and the hand-off views in the other.
CHECK_STEPS   = floorplan-check floorplan-check-cases chain-check chain-check-cases chains-compare \
                shift-sim shift-sim-cases bist-sim bist-sim-cases reset-sim reset-sim-cases \
                hold-share hold-share-cases clock-check clock-check-cases \
                top-layer top-layer-cases tm2-wide-space tm2-wide-space-cases signoff-run signoff-shift-power \
                signoff-capture-power signoff-bist-power
VIEW_STEPS    = antenna-strict antenna-strict-cases handoff handoff-check handoff-check-cases
SIGNOFF_LINES = checks views

# $(1) name of the line, $(2) its steps
define signoff-line
	failed=""; \
	for step in $(2); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done > build/signoff-$(1).log 2>&1; \
	echo "$$failed" > build/signoff-$(1).failed
endef

signoff: gds
	@rm -f $(foreach line,$(SIGNOFF_LINES),build/signoff-$(line).failed)
	@echo "make signoff: the steps in build/signoff-checks.log and build/signoff-views.log"
	@{ $(call signoff-line,checks,$(CHECK_STEPS)); } & \
	{ $(call signoff-line,views,$(VIEW_STEPS)); } & \
	wait
	@failed="$$(cat $(foreach line,$(SIGNOFF_LINES),build/signoff-$(line).failed) 2>/dev/null | tr '\n' ' ')"; \
	for line in $(SIGNOFF_LINES); do \
	  if [ ! -f build/signoff-$$line.failed ]; then echo "make signoff: the line of $$line did not finish"; exit 1; fi; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: gds
	$(SIGNOFF) --out $(OUT)/bologna

# Static IR of scan shift with random fill, on the same layout
signoff-shift-power: gds
	$(SIGNOFF) --only power,ir --out $(OUT)/bologna-shift-power \
	  -D power_mode=shift -D "power_workload=+test=shift +slots=8 +period_ns=10" \
	  -D power_from=shift_start_ns -D power_to=shift_end_ns

# Power and static IR of the two test modes beyond the specification's
# workloads: capture with two chirps of traffic at 20 MHz, and the memory
# BIST march on all six SRAMs at the core clock
signoff-capture-power: gds
	$(SIGNOFF) --only power,ir --out $(OUT)/bologna-capture-power \
	  -D power_mode=capture -D "power_workload=+test=capture +slots=8" \
	  -D power_from=capture_start_ns -D power_to=capture_end_ns

signoff-bist-power: gds
	$(SIGNOFF) --only power,ir --out $(OUT)/bologna-bist-power \
	  -D power_mode=bist -D "power_workload=+test=bist +slots=8 +marches=1" \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns

# ----------------------------------------------------------------------------
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-check handoff-check-cases

HANDOFF_DIR     ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)

# Settings of flow/config.mk by name, such as print-SLOW_LIB_FILES
HANDOFF_SETTING = $(MAKE) -s --no-print-directory -f flow/config.mk \
                  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 --eval 'print-%: ; @echo $$($$*)'

# Timing model of one corner from the functional SDC
# $(1) corner, $(2) its Liberty set in flow/config.mk, $(3) RC corner
handoff-model = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$($(HANDOFF_SETTING) print-$(2)_LIB_FILES)" \
                HANDOFF_SPEF=$(HANDOFF_DIR)/spef/bologna_$(3).spef HANDOFF_SDC=constraints/func.sdc \
                HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_LIBERTY=$(HANDOFF_DIR)/lib/bologna_$(1).lib \
                openroad -no_splash -exit scripts/handoff_timing.tcl

handoff: gds
	$(MAKE) --no-print-directory handoff-views

# The SPEF of each RC corner of sign-off is the nominal extraction, its
# capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast
# one, as flow/eco.tcl scales it
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/bologna.gds
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF_DIR)/lef/bologna.lef \
	  openroad -no_splash -exit scripts/handoff_abstract.tcl
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/bologna.v
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/bologna_physical.v \
	  openroad -no_splash -exit scripts/handoff_netlist.tcl
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/spef/bologna_rcnom.spef
	python3 flow/spef_scale.py $(HANDOFF_RESULTS)/6_final.spef 1.12 $(HANDOFF_DIR)/spef/bologna_rcmax.spef
	python3 flow/spef_scale.py $(HANDOFF_RESULTS)/6_final.spef 0.88 $(HANDOFF_DIR)/spef/bologna_rcmin.spef
	$(call handoff-model,slow_1p08V_125C,SLOW,rcmax)
	$(call handoff-model,typ_1p20V_25C,TYP,rcnom)
	$(call handoff-model,fast_1p32V_m40C,FAST,rcmin)
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc \
	  constraints/*.tcl $(HANDOFF_DIR)/sdc
	openroad -python -exit scripts/pinout.py --database $(HANDOFF_RESULTS)/6_final.odb \
	  --output $(HANDOFF_DIR)/bologna_pinout.csv
	openroad -python -exit scripts/chain_defs.py --database $(HANDOFF_RESULTS)/6_final.odb \
	  --output $(HANDOFF_DIR)/bologna.chains

HANDOFF_CASES ?= tests/cases/handoff/*.py
HANDOFF_CHECK = python3 scripts/check_handoff.py --views $(HANDOFF_DIR)

# The check reads what make handoff left, and fails where a view is missing
handoff-check:
	$(HANDOFF_CHECK)

# Each bad view must make the check fail with its own message
handoff-check-cases:
	@mkdir -p $(dir $(HANDOFF_DIR))
	@for case in $(HANDOFF_CASES); do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(HANDOFF_CHECK) --case $$case > $(HANDOFF_DIR)-case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(HANDOFF_DIR)-case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff $(HANDOFF_DIR)
