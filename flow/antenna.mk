# =============================================================================
# antenna.mk
# Strict antenna deck of the kit on the final GDS
# =============================================================================

ANTENNA_GDS     ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_TOP     ?= bologna
ANTENNA_WORK    ?= build/antenna-strict
ANTENNA_ALLOW   ?=
ANTENNA_REPORT  ?=
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400

ANTENNA_CHECK = python3 scripts/check_antenna_strict.py --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

.PHONY: antenna-strict antenna-strict-cases

# A full chip takes over 20 minutes, so the target builds no layout first.
# ANTENNA_REPORT judges the report of an earlier run again without a run.
antenna-strict:
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --work $(ANTENNA_WORK) \
	  $(if $(ANTENNA_ALLOW),--allow $(ANTENNA_ALLOW)) $(if $(ANTENNA_REPORT),--report $(ANTENNA_REPORT))

# Each bad input must make the check fail with its own message. The cases
# build their layouts from the kit's cells, so they need no layout of the
# chip.
antenna-strict-cases:
	@mkdir -p $(ANTENNA_WORK)-cases
	@for case in tests/cases/antenna/*.py; do \
	  name=$$(basename $$case .py); \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(ANTENNA_CHECK) --work $(ANTENNA_WORK)-cases/$$name --case $$case \
	       > $(ANTENNA_WORK)-cases/$$name.log 2>&1; then \
	    echo "$$name.py: check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(ANTENNA_WORK)-cases/$$name.log; then \
	    echo "$$name.py: check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$name.py: fails as expected"; \
	done
