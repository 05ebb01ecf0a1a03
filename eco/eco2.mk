# =============================================================================
# eco2.mk
# Release 1.2 spare cells on the release 1.1 database
# =============================================================================

ECO2_NAME    := eco2
ECO2_CONFIG  := signoff/bologna-$(ECO2_NAME).toml
ECO2_SIGNOFF := signoff run $(ECO2_CONFIG)
ECO2_WORK    := $(FLOW_PROJECT)/build/$(ECO2_NAME)
ECO2_PLAN    := $(ECO2_WORK)/plan
ECO2_FLOW    := $(ECO2_WORK)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results/ihp-sg13g2/bologna/base
ECO2_LOGS    := $(ECO2_FLOW)/logs/ihp-sg13g2/bologna/base
ECO2_REPORTS := $(ECO2_FLOW)/reports/ihp-sg13g2/bologna/base

# -----------------------------------------------------------------------------
# Sources of release 1.2
# -----------------------------------------------------------------------------

# Release 1.1's RTL and bench with the bench findings of release 1.2,
# copied and patched as for release 1.1
ECO2_SRC     := build/$(ECO2_NAME)/src
ECO2_PATCHES := eco/release-1.1-rtl.patch eco/release-1.1-bench.patch $(wildcard eco/release-1.2-bench.patch)

.PHONY: eco2-source eco2-bench eco2-mutants eco2-coverage

eco2-source:
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp -r rtl tb design.json $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC).new < $$patch || exit 1; done
	mkdir -p $(ECO2_SRC)
	rsync -a --checksum --delete $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new
	python3 eco/relocate_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > build/$(ECO2_NAME)/design.json.new
	cmp -s build/$(ECO2_NAME)/design.json.new build/$(ECO2_NAME)/design.json && rm build/$(ECO2_NAME)/design.json.new \
	  || mv build/$(ECO2_NAME)/design.json.new build/$(ECO2_NAME)/design.json

eco2-bench: eco2-source
	$(ECO2_SIGNOFF) --only lock,design,bench --out $(OUT)/$(ECO2_NAME)-bench

eco2-mutants: eco2-source
	$(ECO2_SIGNOFF) --only lock,design,bench,mutants --out $(OUT)/$(ECO2_NAME)-mutants

eco2-coverage: eco2-source
	$(ECO2_SIGNOFF) --only lock,design,coverage --out $(OUT)/$(ECO2_NAME)-coverage

# -----------------------------------------------------------------------------
# Tight paths of release 1.1
# -----------------------------------------------------------------------------

# Flip-flops and nets on paths of release 1.1 with little slack, from its
# sign-off parasitics. The plan hangs no spare on their leaves or branches,
# and the held-wire routing keeps new wires a track away from their nets.
# The list is committed, since the plan must not wait for a sign-off run.
ECO2_TIGHT_SETUP := 0.25
ECO2_TIGHT_HOLD  := 0.12
ECO2_TIGHT_WORK  := $(ECO2_WORK)/tight
ECO2_TIGHT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
ECO2_TIGHT_PADS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io
ECO2_TIGHT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: eco2-tight

eco2-tight: eco-layout
	signoff run $(ECO_CONFIG) --only parasitics --out $(OUT)/$(ECO_NAME)-parasitics
	@mkdir -p $(ECO2_TIGHT_WORK)
	for run in slow_1p08V_125C:slow_1p08V_3p0V_125C:slow_1p08V_125C:max:$(ECO2_TIGHT_SETUP) \
	           fast_1p32V_m40C:fast_1p32V_3p6V_m40C:fast_1p32V_m55C:min:$(ECO2_TIGHT_HOLD); do \
	  IFS=: read corner pads sram check limit <<< "$$run"; \
	  for mode in func shift capture bist; do \
	    TIGHT_DATABASE=$(ECO_RESULTS)/6_final.odb TIGHT_SPEF=$(OUT)/$(ECO_NAME)-parasitics/parasitics/$$corner.spef \
	    TIGHT_LIBERTY="$(ECO2_TIGHT_CELLS)_$$corner.lib $(ECO2_TIGHT_PADS)_$$pads.lib $(ECO2_TIGHT_SRAM)_$$sram.lib" \
	    TIGHT_SDC=constraints/$$mode.sdc TIGHT_MODE=$$mode TIGHT_CORNER=$$corner TIGHT_CHECK=$$check \
	    TIGHT_LIMIT=$$limit TIGHT_OUTPUT=$(ECO2_TIGHT_WORK)/$$mode-$$corner.txt \
	      openroad -exit -no_init eco/tight_paths.tcl > $(ECO2_TIGHT_WORK)/$$mode-$$corner.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^tight:" $(ECO2_TIGHT_WORK)/*.log; \
	[ $$status = 0 ] && [ $$(grep -l "^tight:" $(ECO2_TIGHT_WORK)/*.log | wc -l) = 8 ]
	python3 eco/tight_merge.py --output eco/release-1.1-tight.txt --setup $(ECO2_TIGHT_SETUP) \
	  --hold $(ECO2_TIGHT_HOLD) $(ECO2_TIGHT_WORK)/*.txt

# -----------------------------------------------------------------------------
# Spare plan
# -----------------------------------------------------------------------------

.PHONY: eco2-plan eco2-layout

ECO2_PLAN_OUTPUTS = $(ECO2_PLAN)/edits.tcl $(ECO2_PLAN)/fences.txt $(ECO2_PLAN)/bologna-$(ECO2_NAME).chains \
                    $(ECO2_PLAN)/bologna-$(ECO2_NAME).spares $(ECO2_PLAN)/bologna-$(ECO2_NAME).frozen.toml

eco2-plan: eco-layout
	@mkdir -p $(ECO2_PLAN)
	openroad -python -exit eco/spare_plan.py --database $(ECO_RESULTS)/6_final.odb \
	  --chains eco/bologna-$(ECO_NAME).chains --edits $(ECO2_PLAN)/edits.tcl \
	  --chains-out $(ECO2_PLAN)/bologna-$(ECO2_NAME).chains --spares-out $(ECO2_PLAN)/bologna-$(ECO2_NAME).spares \
	  --frozen-out $(ECO2_PLAN)/bologna-$(ECO2_NAME).frozen.toml --diodes eco/release-1.1-antennas.txt --keep eco/release-1.1-worst-flops.txt --tight eco/release-1.1-tight.txt \
	  --fences-out $(ECO2_PLAN)/fences.txt --report $(ECO2_PLAN)/report.txt

# -----------------------------------------------------------------------------
# Spares placed, routed around the held wires, and finished
# -----------------------------------------------------------------------------

ECO2_LAYOUT_INPUTS = $(ECO2_PLAN)/edits.tcl $(ECO2_PLAN)/fences.txt eco/eco_common.tcl eco/spare_place.tcl eco/held_route.tcl \
                     eco/spare_finish.tcl eco/spare_mend.tcl eco/spare_sites.py eco/antenna_diodes.py \
                     eco/repair_places.py \
                     $(FLOW_SOURCE_DIR)/extract.tcl $(FLOW_SOURCE_DIR)/spef_scale.py \
                     $(FLOW_SOURCE_DIR)/fastroute.tcl $(FLOW_GDS_INPUTS)
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk \
            WORK_HOME=$(ECO2_FLOW) NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_RTL)" FLOW_SDC=$(FLOW_SDC)

# $(1) session script, $(2) log stem, $(3) line that ends the log
define eco2-session
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/$(1) RUN_LOG_NAME_STEM=$(2) && \
	grep -q "^$(3)" $(ECO2_LOGS)/$(2).log
endef

# Changed nets of stage $(1) routed around the held wires: a probe pass
# names the held nets in the way, and up to three final passes route them
# too until none is left
define eco2-held-route
	held="HELD_DEF=$(ECO2_RESULTS)/$(1)_placed.def HELD_FENCES=$(ECO2_PLAN)/fences.txt HELD_CHANGED=$(ECO2_RESULTS)/$(1)_changed.txt \
	  HELD_RELEASED=$(ECO2_RESULTS)/$(1)_released.txt HELD_TARGET=$(ECO2_RESULTS)/$(1)_placed.odb \
	  HELD_OUTPUT=$(ECO2_RESULTS)/$(1)_routed.odb HELD_LABEL=$(1)" && \
	env $$held HELD_PASS=probe $(call eco2-session,held_route.tcl,$(1)_probe,held: probe retry) && \
	for attempt in 1 2 3; do \
	  env $$held HELD_PASS=final HELD_ROUND=$$attempt $(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/held_route.tcl \
	    RUN_LOG_NAME_STEM=$(1)_route$$attempt || exit 1; \
	  grep -q "^held: route done" $(ECO2_LOGS)/$(1)_route$$attempt.log && break; \
	  grep -q "^held: final retry" $(ECO2_LOGS)/$(1)_route$$attempt.log || exit 1; \
	done && \
	grep -q "^held: route done" $(ECO2_LOGS)/$(1)_route*.log
endef

# Checks and repair of stage $(1), whose changed nets and those of the
# stages before it are listed in the shell variable lists
define eco2-finish
	FINISH_START=$(1)_routed.odb FINISH_LABEL=$(1) FINISH_CHANGED="$$lists" \
	  $(call eco2-session,spare_finish.tcl,$(1)_finish,spares: finish)
endef

# Spares placed and routed (5_5). Each finish then ends in one of three
# ways: done; antenna violators, which get diodes beside their gates; or
# cells added by repair, which get free sites. Diodes or repair cells are
# placed and their nets routed around the held wires (5_6 on), and the
# finish runs again, three rounds at most. Then the final report, GDS and
# fill.
eco2-layout: eco2-plan
	@mkdir -p $(ECO2_FLOW)/stamps
	@[ -f $(ECO_FLOW)/stamps/layout.sha256 ] || { echo "eco2-layout: no stamp of release 1.1's layout"; exit 1; }
	@hash=$$( { cat $(ECO_FLOW)/stamps/layout.sha256; \
	            for file in $(ECO2_LAYOUT_INPUTS); do echo "$$file"; sha256sum < "$$file"; done; } \
	          | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(ECO2_FLOW)/stamps/layout.sha256 ] && [ "$$hash" = "$$(cat $(ECO2_FLOW)/stamps/layout.sha256)" ]; then \
	  echo "eco2-layout: inputs unchanged"; \
	else \
	  rm -rf $(ECO2_FLOW)/stamps/layout.sha256 $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) && \
	  mkdir -p $(ECO2_RESULTS) && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/ && \
	  SPARE_EDITS=$(ECO2_PLAN)/edits.tcl $(call eco2-session,spare_place.tcl,5_5_spares_place,spares: place done) && \
	  $(call eco2-held-route,5_5_spares) && \
	  stage=5_5_spares && \
	  lists="$(ECO2_RESULTS)/5_5_spares_changed.txt $(ECO2_RESULTS)/5_5_spares_released.txt" && \
	  for round in 6 7 8; do \
	    $(call eco2-finish,$${stage}) || exit 1; \
	    log=$(ECO2_LOGS)/$${stage}_finish.log; \
	    grep -q "^spares: finish done" $$log && break; \
	    next=5_$${round}_mend; extra=""; \
	    if grep -q "^spares: finish antenna retry" $$log; then \
	      start=$${stage}_routed.odb; \
	      openroad -python -exit eco/antenna_diodes.py --database $(ECO2_RESULTS)/$$start \
	        --violators $(ECO2_RESULTS)/$${stage}_antennas.txt --label mend$$round \
	        --edits $(ECO2_RESULTS)/$${next}_edits.tcl || exit 1; \
	    elif grep -q "^spares: finish repair retry" $$log; then \
	      start=$${stage}_repaired.odb; extra=$(ECO2_RESULTS)/$${stage}_repair_nets.txt; \
	      openroad -python -exit eco/repair_places.py --database $(ECO2_RESULTS)/$$start \
	        --cells $(ECO2_RESULTS)/$${stage}_repair_cells.txt --label repair$$round \
	        --edits $(ECO2_RESULTS)/$${next}_edits.tcl || exit 1; \
	    else \
	      echo "eco2-layout: $$log ends in no known way"; exit 1; \
	    fi; \
	    MEND_START=$$start MEND_EDITS=$(ECO2_RESULTS)/$${next}_edits.tcl MEND_LABEL=$$next MEND_EXTRA=$$extra \
	      $(call eco2-session,spare_mend.tcl,$${next}_place,mend: place done) || exit 1; \
	    $(call eco2-held-route,$${next}) || exit 1; \
	    stage=$$next; \
	    lists="$$lists $(ECO2_RESULTS)/$${next}_changed.txt $(ECO2_RESULTS)/$${next}_released.txt"; \
	  done && \
	  { [ -f $(ECO2_LOGS)/$${stage}_finish.log ] || $(call eco2-finish,$${stage}); } && \
	  grep -q "^spares: finish done" $(ECO2_LOGS)/$${stage}_finish.log && \
	  $(ECO2_ORFS) do-6_final.sdc do-6_report do-gds && \
	  $(FLOW_KLAYOUT) -r $(FLOW_SOURCE_DIR)/fill.py -rd input=$(ECO2_RESULTS)/6_1_merged.gds \
	    -rd output=$(ECO2_RESULTS)/6_final.gds && \
	  echo "$$hash" > $(ECO2_FLOW)/stamps/layout.sha256; \
	fi

# -----------------------------------------------------------------------------
# Own checks of the spares' layout
# -----------------------------------------------------------------------------

ECO2_CHAINS      = $(ECO2_PLAN)/bologna-$(ECO2_NAME).chains
ECO2_CHAIN_CHECK = openroad -python -exit scripts/check_chains.py --chains $(ECO2_CHAINS) \
                   --database $(ECO2_RESULTS)/6_final.odb
ECO2_SHIFT_SIM   = python3 scripts/shift_sim.py --netlist $(ECO2_RESULTS)/6_final.v --chains $(ECO2_CHAINS)
ECO2_BIST_SIM    = python3 scripts/bist_sim.py --netlist $(ECO2_RESULTS)/6_final.v --work $(ECO2_WORK)/bist
ECO2_RESET_SIM   = python3 scripts/reset_sim.py --netlist $(ECO2_RESULTS)/6_final.v --chip-id B011
ECO2_HOLD_SHARE  = openroad -python -exit scripts/check_hold_share.py --database $(ECO2_RESULTS)/6_final.odb
ECO2_CLOCK_CHECK = python3 scripts/check_clocks.py --database $(ECO2_RESULTS)/6_final.odb \
                   --spef $(ECO2_RESULTS)/6_final.spef --jobs 3
ECO2_TOP_LAYER   = python3 scripts/check_top_layer.py --def $(ECO2_RESULTS)/6_final.def

.PHONY: eco2-plan-refresh eco2-plan-compare eco2-chains-release eco2-chain-check eco2-chain-check-cases
.PHONY: eco2-shift-sim eco2-shift-sim-cases eco2-bist-sim eco2-bist-sim-cases eco2-reset-sim eco2-reset-sim-cases
.PHONY: eco2-hold-share eco2-hold-share-cases eco2-clock-check eco2-clock-check-cases eco2-top-layer

# The committed chain file, spare table and frozen list must equal the
# plan's
ECO2_PLAN_FILES = $(ECO2_CHAINS):eco/bologna-$(ECO2_NAME).chains \
                  $(ECO2_PLAN)/bologna-$(ECO2_NAME).spares:eco/bologna-$(ECO2_NAME).spares \
                  $(ECO2_PLAN)/bologna-$(ECO2_NAME).frozen.toml:signoff/bologna-$(ECO2_NAME).frozen.toml

eco2-plan-refresh: eco2-plan
	@for pair in $(ECO2_PLAN_FILES); do cp $${pair%%:*} $${pair##*:} && echo "refreshed $${pair##*:}"; done

eco2-plan-compare: eco2-plan
	@for pair in $(ECO2_PLAN_FILES); do \
	  diff -u $${pair##*:} $${pair%%:*} \
	    || { echo "$${pair##*:} differs from the plan's: run make eco2-plan-refresh"; exit 1; }; \
	  echo "eco2-plan-compare: $${pair##*:} equals the plan's"; \
	done

# Without a layout, the committed chain files are compared: release 1.2's
# chains less the spare flip-flops are release 1.1's
eco2-chains-release:
	python3 eco/compare_chains.py --release eco/bologna-$(ECO_NAME).chains \
	  --patch eco/bologna-$(ECO2_NAME).chains --new 'spare_\d\d_flop_0'

eco2-chain-check: eco2-layout
	$(ECO2_CHAIN_CHECK)

eco2-chain-check-cases: eco2-layout
	$(call eco-cases,tests/cases/chains/*.py,$(ECO2_CHAIN_CHECK) --case $$case,$(ECO2_WORK)/cases/chain.log,FAIL)

eco2-shift-sim: eco2-layout
	$(ECO2_SHIFT_SIM) --work $(ECO2_WORK)/shift

eco2-shift-sim-cases: eco2-layout
	$(call eco-cases,tests/cases/shift/*.py,$(ECO2_SHIFT_SIM) --work $(ECO2_WORK)/shift-case --case $$case,$(ECO2_WORK)/cases/shift.log,FAIL)

eco2-bist-sim: eco2-layout
	$(ECO2_BIST_SIM)

eco2-bist-sim-cases: eco2-layout
	$(call eco-cases,tests/cases/bist/*.py,$(ECO2_BIST_SIM) --case $$case,$(ECO2_WORK)/cases/bist.log,FAIL)

eco2-reset-sim: eco2-layout
	$(ECO2_RESET_SIM) --work $(ECO2_WORK)/reset-sim

eco2-reset-sim-cases: eco2-layout
	$(call eco-cases,tests/cases/reset/*.py,$(ECO2_RESET_SIM) --work $(ECO2_WORK)/reset-sim-cases --case $$case,$(ECO2_WORK)/cases/reset.log,ERROR)

eco2-hold-share: eco2-layout
	$(ECO2_HOLD_SHARE)

eco2-hold-share-cases: eco2-layout
	$(call eco-cases,tests/cases/hold_share/*.py,$(ECO2_HOLD_SHARE) --case $$case,$(ECO2_WORK)/cases/hold_share.log,FAIL)

eco2-clock-check: eco2-layout
	$(ECO2_CLOCK_CHECK) --work $(ECO2_WORK)/clock-check

eco2-clock-check-cases: eco2-layout
	$(call eco-cases,tests/cases/clocks/*.py,$(ECO2_CLOCK_CHECK) --work $(ECO2_WORK)/clock-check-case --case $$case,$(ECO2_WORK)/cases/clock.log,FAIL)

eco2-top-layer: eco2-layout
	$(ECO2_TOP_LAYER)

# -----------------------------------------------------------------------------
# Sign-off of release 1.2
# -----------------------------------------------------------------------------

.PHONY: eco2-signoff-run eco2-signoff-shift-power eco2-signoff-capture-power eco2-signoff-bist-power

eco2-signoff-run: eco2-layout eco2-source
	$(ECO2_SIGNOFF) --out $(OUT)/$(ECO2_NAME)

eco2-signoff-shift-power: eco2-layout eco2-source
	$(ECO2_SIGNOFF) --only power,ir --out $(OUT)/$(ECO2_NAME)-shift-power \
	  -D power_mode=shift -D "power_workload=+test=shift +slots=8 +period_ns=10" \
	  -D power_from=shift_start_ns -D power_to=shift_end_ns

eco2-signoff-capture-power: eco2-layout eco2-source
	$(ECO2_SIGNOFF) --only power,ir --out $(OUT)/$(ECO2_NAME)-capture-power \
	  -D power_mode=capture -D "power_workload=+test=capture +slots=8" \
	  -D power_from=capture_start_ns -D power_to=capture_end_ns

eco2-signoff-bist-power: eco2-layout eco2-source
	$(ECO2_SIGNOFF) --only power,ir --out $(OUT)/$(ECO2_NAME)-bist-power \
	  -D power_mode=bist -D "power_workload=+test=bist +slots=8 +marches=1" \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns

ECO2_STEPS = eco2-plan-compare eco2-chains-release eco2-chain-check eco2-chain-check-cases \
             eco2-shift-sim eco2-shift-sim-cases eco2-bist-sim eco2-bist-sim-cases \
             eco2-reset-sim eco2-reset-sim-cases eco2-hold-share eco2-hold-share-cases \
             eco2-clock-check eco2-clock-check-cases eco2-top-layer eco2-spare-check eco2-spare-check-cases \
             eco2-antenna-strict eco2-signoff-run eco2-signoff-shift-power eco2-signoff-capture-power \
             eco2-signoff-bist-power
