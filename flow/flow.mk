# =============================================================================
# flow.mk
# Physical flow targets for the top Makefile
# =============================================================================

FLOW_SOURCE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT    := $(abspath $(FLOW_SOURCE_DIR)/..)

FLOW_WORK       ?= $(FLOW_PROJECT)/build/flow
FLOW_CORES      ?= 8
FLOW_RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/bologna/base
FLOW_LOGS        = $(FLOW_WORK)/logs/ihp-sg13g2/bologna/base
FLOW_STAMPS      = $(FLOW_WORK)/stamps

# Sources and constraints, from design.json unless given on the command line
FLOW_RTL        ?= $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(FLOW_PROJECT)/design.json $(FLOW_PROJECT))
FLOW_SDC        ?= $(FLOW_PROJECT)/constraints/flow.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
       VERILOG_FILES="$(FLOW_RTL)" FLOW_SDC=$(FLOW_SDC)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_SYNTH_INPUTS     = $(FLOW_WORK)/design_sources.json $(FLOW_RTL) $(FLOW_SDC) \
                        $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.tcl)) \
                        $(FLOW_SOURCE_DIR)/constraints.sdc \
                        $(FLOW_SOURCE_DIR)/config.mk \
                        $(FLOW_SOURCE_DIR)/synth_keep.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_SOURCE_DIR)/config.mk \
                        $(FLOW_SOURCE_DIR)/floorplan.tcl \
                        $(FLOW_SOURCE_DIR)/pad_order.tcl \
                        $(FLOW_SOURCE_DIR)/pad.tcl \
                        $(FLOW_SOURCE_DIR)/scan_replace.tcl \
                        $(FLOW_SOURCE_DIR)/make_tracks.tcl \
                        $(FLOW_SOURCE_DIR)/fastroute.tcl \
                        $(FLOW_SOURCE_DIR)/macro_place.tcl \
                        $(FLOW_SOURCE_DIR)/channels.tcl \
                        $(FLOW_SOURCE_DIR)/pdn.tcl \
                        $(FLOW_SOURCE_DIR)/rc.tcl
FLOW_PLACE_INPUTS     = $(FLOW_SOURCE_DIR)/config.mk \
                        $(FLOW_SOURCE_DIR)/place_check.tcl \
                        $(FLOW_SOURCE_DIR)/scan_stitch.tcl
FLOW_CTS_INPUTS       = $(FLOW_SOURCE_DIR)/config_cts.mk \
                        $(FLOW_SOURCE_DIR)/cts_prepare.tcl \
                        $(FLOW_SOURCE_DIR)/route_kept.tcl \
                        $(FLOW_SOURCE_DIR)/cts_balance.tcl \
                        $(FLOW_SOURCE_DIR)/cts_repair.tcl \
                        $(FLOW_SOURCE_DIR)/clock_report.tcl
FLOW_GRT_INPUTS       = $(FLOW_SOURCE_DIR)/config_route.mk \
                        $(FLOW_SOURCE_DIR)/route_layers.tcl \
                        $(FLOW_SOURCE_DIR)/route_kept.tcl
FLOW_ROUTE_INPUTS     = $(FLOW_SOURCE_DIR)/config_route.mk
FLOW_ECO_INPUTS       = $(FLOW_SOURCE_DIR)/eco.tcl \
                        $(FLOW_SOURCE_DIR)/clock_eco.tcl \
                        $(FLOW_SOURCE_DIR)/extract.tcl \
                        $(FLOW_SOURCE_DIR)/spef_scale.py
FLOW_FINAL_INPUTS     = $(FLOW_SOURCE_DIR)/config_finish.mk
FLOW_GDS_INPUTS       = $(FLOW_SOURCE_DIR)/config_finish.mk \
                        $(FLOW_SOURCE_DIR)/fill.py

# A stage is redone when the hash of its inputs, chained to the hash of the
# stage before, differs from its stamp. Synthesis also hashes the tool
# versions. File dates are never consulted, so a fresh checkout rebuilds
# nothing that a cached build folder already holds.
# $(1) stage, $(2) previous stage or empty, $(3) input files, $(4) ORFS targets,
# $(5) a command run after them, if any
define flow-stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { [ -z "$(2)" ] || cat $(FLOW_STAMPS)/$(2).sha256; \
	            [ -n "$(2)" ] || { yosys -V; openroad -version; echo $(FLOW_HOME) $(PDK_ROOT); }; \
	            for file in $(3); do \
	              [ -f "$$file" ] || { echo "missing input $$file" >&2; exit 1; }; \
	              echo "$$file"; sha256sum < "$$file"; \
	            done; } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(FLOW_STAMPS)/$(1).sha256 ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).sha256)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha256; \
	  $(ORFS) $(4) || exit 1; \
	  $(if $(5),$(5) || exit 1;) \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1).sha256; \
	fi
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco final gds
.PHONY: floorplan-check floorplan-check-cases place-images timing-report layout-image

# Synthesis reads only the top, files and include folders of design.json,
# so a change of its bench runs must not rebuild the layout
synth:
	@mkdir -p $(FLOW_WORK)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc")}, sort_keys=True))' \
	  $(FLOW_PROJECT)/design.json > $(FLOW_WORK)/design_sources.json
	$(call flow-stage,synth,,$(FLOW_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow-stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),do-floorplan)

place: floorplan
	$(call flow-stage,place,floorplan,$(FLOW_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp)

cts: place
	$(call flow-stage,cts,place,$(FLOW_CTS_INPUTS),do-3_place do-3_place.sdc do-4_1_cts do-4_cts)

grt: cts
	$(call flow-stage,grt,cts,$(FLOW_GRT_INPUTS),do-5_1_grt)

route: grt
	$(call flow-stage,route,grt,$(FLOW_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on the extracted design writes 6_1_fill.odb, where the final report
# starts. Where a round leaves a violation, another round runs on that
# output, up to FLOW_ECO_ROUNDS in all.
FLOW_ECO_ROUNDS = 3
FLOW_ECO_DONE   = grep -q "^eco: \(done\|met without repair\)"
FLOW_ECO_LEFT   = grep -q "^eco: [1-9][0-9]* violations left"
FLOW_ECO_AGAIN  = { log=$(FLOW_LOGS)/5_4_eco.log; \
                    for round in $$(seq 2 $(FLOW_ECO_ROUNDS)); do \
                      $(FLOW_ECO_DONE) $$log || exit 1; \
                      $(FLOW_ECO_LEFT) $$log || break; \
                      ECO_INPUT=6_1_fill ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE_DIR)/eco.tcl \
                        RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
                      log=$(FLOW_LOGS)/5_4_eco_$$round.log; \
                    done; \
                    $(FLOW_ECO_DONE) $$log; }

eco: route
	$(call flow-stage,eco,route,$(FLOW_ECO_INPUTS),run RUN_SCRIPT=$(FLOW_SOURCE_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(FLOW_ECO_AGAIN))

final: eco
	$(call flow-stage,final,eco,$(FLOW_FINAL_INPUTS),do-6_final.sdc do-6_report)

# The flow merges the cell layouts into 6_1_merged.gds, and the seal ring
# and the density fill go into 6_final.gds after it.
FLOW_KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
               klayout -n sg13g2 -zz

gds: final
	$(call flow-stage,gds,final,$(FLOW_GDS_INPUTS),do-gds,$(FLOW_KLAYOUT) -r $(FLOW_SOURCE_DIR)/fill.py \
	  -rd input=$(FLOW_RESULTS)/6_1_merged.gds -rd output=$(FLOW_RESULTS)/6_final.gds)

# -----------------------------------------------------------------------------
# Checks and pictures of the placed design
# -----------------------------------------------------------------------------

FLOW_CHECK = openroad -python -exit $(FLOW_PROJECT)/scripts/check_floorplan.py

floorplan-check: place
	$(FLOW_CHECK)

# Each bad input must make the check fail with its own message
floorplan-check-cases: place
	@for case in $(FLOW_PROJECT)/tests/cases/floorplan/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(FLOW_CHECK) --case $$case > $(FLOW_WORK)/case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

# -----------------------------------------------------------------------------
# Timing and clock arrivals of a stage in one mode, one corner a session
# -----------------------------------------------------------------------------

FLOW_REPORT_STAGE ?= 4_cts
FLOW_REPORT_MODE  ?= func

timing-report:
	@for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_STAGE=$(FLOW_REPORT_STAGE) REPORT_MODE=$(FLOW_REPORT_MODE) \
	  REPORT_SDC=$(FLOW_PROJECT)/constraints/$(FLOW_REPORT_MODE).sdc \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE_DIR)/timing_report.tcl \
	    RUN_LOG_NAME_STEM=timing_$(FLOW_REPORT_STAGE)_$(FLOW_REPORT_MODE)_$$corner > /dev/null || exit 1; \
	  sed -n 1,11p $(FLOW_WORK)/reports/ihp-sg13g2/bologna/base/timing_$(FLOW_REPORT_STAGE)_$(FLOW_REPORT_MODE)_$$corner.txt; \
	done

# Picture of the final layout, from the GDS with seal ring and fill
layout-image:
	mkdir -p $(FLOW_WORK)/images
	klayout -zz -r $(FLOW_SOURCE_DIR)/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(FLOW_WORK)/images/layout.png

# -----------------------------------------------------------------------------
# Scan chains of the placed design
# -----------------------------------------------------------------------------

.PHONY: chain-check chain-check-cases

FLOW_CHAIN_CHECK = openroad -python -exit $(FLOW_PROJECT)/scripts/check_chains.py

chain-check: place
	$(FLOW_CHAIN_CHECK)

# Each bad input must make the check fail with its own message
chain-check-cases: place
	@for case in $(FLOW_PROJECT)/tests/cases/chains/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(FLOW_CHAIN_CHECK) --case $$case > $(FLOW_WORK)/chain_case.log 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/chain_case.log; then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

# The committed copy of the chain file, flow/chains/bologna.chains, is
# refreshed by chains-refresh and must equal the placed design's
.PHONY: chains-refresh chains-compare

chains-refresh: place
	cp $(FLOW_RESULTS)/bologna.chains $(FLOW_SOURCE_DIR)/chains/bologna.chains

chains-compare: place
	@diff -u $(FLOW_SOURCE_DIR)/chains/bologna.chains $(FLOW_RESULTS)/bologna.chains \
	  || { echo "flow/chains/bologna.chains differs from the placed design: run make chains-refresh"; exit 1; }
	@echo "chains-compare: flow/chains/bologna.chains equals the placed design's chain file"

place-images: place
	IMAGE_ODB=$(FLOW_RESULTS)/3_5_place_dp.odb IMAGE_DIR=$(FLOW_WORK)/images \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SOURCE_DIR)/images.tcl

# -----------------------------------------------------------------------------
# Scan shift and memory BIST simulations of the final netlist
# -----------------------------------------------------------------------------

.PHONY: shift-sim shift-sim-place shift-sim-cases bist-sim bist-sim-cases

FLOW_SHIFT_SIM = python3 $(FLOW_PROJECT)/scripts/shift_sim.py
FLOW_BIST_SIM  = python3 $(FLOW_PROJECT)/scripts/bist_sim.py --work $(FLOW_WORK)/bist

shift-sim: final
	$(FLOW_SHIFT_SIM) --work $(FLOW_WORK)/shift

# CI reaches placement only
shift-sim-place: place
	$(FLOW_SHIFT_SIM) --stage place --work $(FLOW_WORK)/shift-place

bist-sim: final
	$(FLOW_BIST_SIM)

# Each bad netlist or injected SRAM fault must make its simulation fail with
# its own message
shift-sim-cases: final
	@for case in $(FLOW_PROJECT)/tests/cases/shift/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(FLOW_SHIFT_SIM) --work $(FLOW_WORK)/shift-case --case $$case > $(FLOW_WORK)/shift_case.log 2>&1; then \
	    echo "$$(basename $$case): simulation passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/shift_case.log; then \
	    echo "$$(basename $$case): simulation failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done

bist-sim-cases: final
	@for case in $(FLOW_PROJECT)/tests/cases/bist/*.py; do \
	  expect=$$(sed -n 's/^expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(FLOW_BIST_SIM) --case $$case > $(FLOW_WORK)/bist_case.log 2>&1; then \
	    echo "$$(basename $$case): simulation passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL .*$$expect" $(FLOW_WORK)/bist_case.log; then \
	    echo "$$(basename $$case): simulation failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done
