# =============================================================================
# eco2_checks.mk
# Own checks of the release 1.2 spare cells
# =============================================================================

ECO2_SPARE_CHECK = openroad -python -exit scripts/check_spares.py --database $(ECO2_RESULTS)/6_final.odb \
                   --spares eco/bologna-$(ECO2_NAME).spares

.PHONY: eco2-spare-check eco2-spare-check-cases

eco2-spare-check: eco2-layout
	$(ECO2_SPARE_CHECK)

eco2-spare-check-cases: eco2-layout
	@mkdir -p $(ECO2_WORK)/cases
	$(call eco-cases,tests/cases/spares/*.py,$(ECO2_SPARE_CHECK) --case $$case,$(ECO2_WORK)/cases/spares.log,FAIL)

# -----------------------------------------------------------------------------
# Strict antenna deck before and after the spares
# -----------------------------------------------------------------------------

.PHONY: eco-antenna-strict eco2-antenna-strict

# Release 1.1 keeps the markers of net11987, which release 1.2 mends with a
# diode, so they stand there as written allow rows
eco-antenna-strict: eco-layout
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds \
	  ANTENNA_WORK=$(ECO_WORK)/antenna-strict ANTENNA_ALLOW=eco/release-1.1-antennas.toml

eco2-antenna-strict: eco2-layout
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO2_RESULTS)/6_final.gds \
	  ANTENNA_WORK=$(ECO2_WORK)/antenna-strict
