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
# design description of its own whose paths lead into it. The copy is made
# aside and only files whose content differs are replaced, so that a
# sign-off run that reads the copy can go on meanwhile.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -a --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	python3 eco/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json.new
	cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json && rm $(ECO_DIR)/design.json.new \
	  || mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json

eco-bench: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out $(OUT)/$(ECO_NAME)-bench

eco-mutants: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,mutants --out $(OUT)/$(ECO_NAME)-mutants

eco-coverage: eco-source
	$(ECO_SIGNOFF) --only lock,design,coverage --out $(OUT)/$(ECO_NAME)-coverage

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL with the frozen synthesis script
# -----------------------------------------------------------------------------

ECO_WORK       := $(FLOW_PROJECT)/build/$(ECO_NAME)
ECO_SYNTH_WORK := $(ECO_WORK)/synth
ECO_NETLIST    := $(ECO_SYNTH_WORK)/results/ihp-sg13g2/bologna/base/1_2_yosys.v
ECO_PLAN       := $(ECO_WORK)/plan
ECO_FLOW       := $(ECO_WORK)/flow
ECO_RESULTS    := $(ECO_FLOW)/results/ihp-sg13g2/bologna/base
ECO_LOGS       := $(ECO_FLOW)/logs/ihp-sg13g2/bologna/base
ECO_REPORTS    := $(ECO_FLOW)/reports/ihp-sg13g2/bologna/base

ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
          $(ECO_WORK)/design.json $(FLOW_PROJECT))

.PHONY: eco-synth eco-plan eco-layout

eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_SYNTH_WORK) FLOW_RTL="$(ECO_RTL)"

# -----------------------------------------------------------------------------
# Patch of the release database
# -----------------------------------------------------------------------------

ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The edits and the chain file of the patch, from the release's final
# database and the patched netlist
eco-plan: final eco-synth
	@mkdir -p $(ECO_PLAN)
	yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(ECO_NETLIST); \
	  hierarchy -top bologna; write_json $(ECO_PLAN)/netlist.json"
	openroad -python -exit eco/eco_plan.py --database $(FLOW_RESULTS)/6_final.odb \
	  --netlist $(ECO_PLAN)/netlist.json --chains $(FLOW_RESULTS)/bologna.chains \
	  --removals $(ECO_PLAN)/removals.tcl --edits $(ECO_PLAN)/edits.tcl --chains-out $(ECO_PLAN)/bologna-$(ECO_NAME).chains \
	  --frozen-out $(ECO_PLAN)/bologna-$(ECO_NAME).frozen.toml --report $(ECO_PLAN)/report.txt

# Placement, routing and repair of the patch, the final report and the GDS
# with seal ring and fill, redone when the release or the patch changes
ECO_SESSIONS      = patch repair finish
ECO_LAYOUT_INPUTS = $(ECO_PLAN)/removals.tcl $(ECO_PLAN)/edits.tcl eco/eco_common.tcl \
                    $(foreach session,$(ECO_SESSIONS),eco/eco_$(session).tcl) $(FLOW_SOURCE_DIR)/extract.tcl \
                    $(FLOW_SOURCE_DIR)/spef_scale.py $(FLOW_GDS_INPUTS)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk \
           WORK_HOME=$(ECO_FLOW) NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_RTL)" FLOW_SDC=$(FLOW_SDC)

# The patch's hash chains release 1.0's GDS stamp, so that stage comes
# first: without it the hash would change once the GDS is built
eco-layout: eco-plan gds
	@mkdir -p $(ECO_FLOW)/stamps
	@[ -f $(FLOW_STAMPS)/gds.sha256 ] || { echo "eco-layout: no stamp of release 1.0's GDS"; exit 1; }
	@hash=$$( { cat $(FLOW_STAMPS)/gds.sha256; \
	            for file in $(ECO_LAYOUT_INPUTS); do echo "$$file"; sha256sum < "$$file"; done; } \
	          | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(ECO_FLOW)/stamps/layout.sha256 ] && [ "$$hash" = "$$(cat $(ECO_FLOW)/stamps/layout.sha256)" ]; then \
	  echo "eco-layout: inputs unchanged"; \
	else \
	  rm -rf $(ECO_FLOW)/stamps/layout.sha256 $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && \
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/ && \
	  for session in $(ECO_SESSIONS); do \
	    ECO_REMOVALS=$(ECO_PLAN)/removals.tcl ECO_EDITS=$(ECO_PLAN)/edits.tcl \
	      $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/eco_$$session.tcl \
	      RUN_LOG_NAME_STEM=5_4_$(ECO_NAME)_$$session && \
	    grep -q "^eco: $$session done" $(ECO_LOGS)/5_4_$(ECO_NAME)_$$session.log || exit 1; \
	  done && \
	  $(ECO_ORFS) do-6_final.sdc do-6_report do-gds && \
	  $(FLOW_KLAYOUT) -r $(FLOW_SOURCE_DIR)/fill.py -rd input=$(ECO_RESULTS)/6_1_merged.gds \
	    -rd output=$(ECO_RESULTS)/6_final.gds && \
	  echo "$$hash" > $(ECO_FLOW)/stamps/layout.sha256; \
	fi


# -----------------------------------------------------------------------------
# Own checks of the patch's layout
# -----------------------------------------------------------------------------

# Each bad input must make the check fail with its own message
# $(1) case files, $(2) check command given the case, $(3) log, $(4) word
# that starts the failure line
define eco-cases
	@mkdir -p $(ECO_WORK)/cases $(dir $(3))
	@for case in $(1); do \
	  expect=$$(sed -n 's/^#* *expect = "\(.*\)"$$/\1/p' $$case); \
	  if $(2) > $(3) 2>&1; then \
	    echo "$$(basename $$case): check passed a bad input"; exit 1; \
	  elif ! grep -q "^$(4) .*$$expect" $(3); then \
	    echo "$$(basename $$case): check failed without \"$$expect\""; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails as expected"; \
	done
endef

ECO_CHAINS       = $(ECO_PLAN)/bologna-$(ECO_NAME).chains
ECO_CHAIN_CHECK  = openroad -python -exit scripts/check_chains.py --chains $(ECO_CHAINS) \
                   --database $(ECO_RESULTS)/6_final.odb
ECO_SHIFT_SIM    = python3 scripts/shift_sim.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO_CHAINS)
ECO_BIST_SIM     = python3 scripts/bist_sim.py --netlist $(ECO_RESULTS)/6_final.v --work $(ECO_WORK)/bist
ECO_RESET_SIM    = python3 scripts/reset_sim.py --netlist $(ECO_RESULTS)/6_final.v --chip-id B011
ECO_HOLD_SHARE   = openroad -python -exit scripts/check_hold_share.py --database $(ECO_RESULTS)/6_final.odb
ECO_CLOCK_CHECK  = python3 scripts/check_clocks.py --database $(ECO_RESULTS)/6_final.odb \
                   --spef $(ECO_RESULTS)/6_final.spef --jobs 3
ECO_TOP_LAYER    = python3 scripts/check_top_layer.py --def $(ECO_RESULTS)/6_final.def

.PHONY: eco-chain-check eco-chain-check-cases eco-plan-refresh eco-plan-compare eco-chains-release
.PHONY: eco-shift-sim eco-shift-sim-cases eco-bist-sim eco-bist-sim-cases eco-reset-sim eco-reset-sim-cases
.PHONY: eco-hold-share eco-hold-share-cases eco-clock-check eco-clock-check-cases eco-top-layer

eco-chain-check: eco-layout
	$(ECO_CHAIN_CHECK)

eco-chain-check-cases: eco-layout
	$(call eco-cases,tests/cases/chains/*.py,$(ECO_CHAIN_CHECK) --case $$case,$(ECO_WORK)/cases/chain.log,FAIL)

# The committed chain file of the patch, eco/bologna-eco1.chains, and the
# list of cells that the frozen check excepts,
# signoff/bologna-eco1.frozen.toml, must equal the plan's
ECO_PLAN_FILES = $(ECO_CHAINS):eco/bologna-$(ECO_NAME).chains \
                 $(ECO_PLAN)/bologna-$(ECO_NAME).frozen.toml:signoff/bologna-$(ECO_NAME).frozen.toml

eco-plan-refresh: eco-plan
	@for pair in $(ECO_PLAN_FILES); do cp $${pair%%:*} $${pair##*:} && echo "refreshed $${pair##*:}"; done

eco-plan-compare: eco-plan
	@for pair in $(ECO_PLAN_FILES); do \
	  diff -u $${pair##*:} $${pair%%:*} \
	    || { echo "$${pair##*:} differs from the plan's: run make eco-plan-refresh"; exit 1; }; \
	  echo "eco-plan-compare: $${pair##*:} equals the plan's"; \
	done

# Without a layout, the committed files are compared with each other: the
# patch's chains less its new flip-flops are the release's chains
eco-chains-release:
	$(ECO_CHAINS_RELEASE)

eco-shift-sim: eco-layout
	$(ECO_SHIFT_SIM) --work $(ECO_WORK)/shift

eco-shift-sim-cases: eco-layout
	$(call eco-cases,tests/cases/shift/*.py,$(ECO_SHIFT_SIM) --work $(ECO_WORK)/shift-case --case $$case,$(ECO_WORK)/cases/shift.log,FAIL)

eco-bist-sim: eco-layout
	$(ECO_BIST_SIM)

eco-bist-sim-cases: eco-layout
	$(call eco-cases,tests/cases/bist/*.py,$(ECO_BIST_SIM) --case $$case,$(ECO_WORK)/cases/bist.log,FAIL)

eco-reset-sim: eco-layout
	$(ECO_RESET_SIM) --work $(ECO_WORK)/reset-sim

eco-reset-sim-cases: eco-layout
	$(call eco-cases,tests/cases/reset/*.py,$(ECO_RESET_SIM) --work $(ECO_WORK)/reset-sim-cases --case $$case,$(ECO_WORK)/cases/reset.log,ERROR)

eco-hold-share: eco-layout
	$(ECO_HOLD_SHARE)

eco-hold-share-cases: eco-layout
	$(call eco-cases,tests/cases/hold_share/*.py,$(ECO_HOLD_SHARE) --case $$case,$(ECO_WORK)/cases/hold_share.log,FAIL)

eco-clock-check: eco-layout
	$(ECO_CLOCK_CHECK) --work $(ECO_WORK)/clock-check

eco-clock-check-cases: eco-layout
	$(call eco-cases,tests/cases/clocks/*.py,$(ECO_CLOCK_CHECK) --work $(ECO_WORK)/clock-check-case --case $$case,$(ECO_WORK)/cases/clock.log,FAIL)

eco-top-layer: eco-layout
	$(ECO_TOP_LAYER)

# -----------------------------------------------------------------------------
# Sign-off of the patch
# -----------------------------------------------------------------------------

.PHONY: eco-signoff-run eco-signoff-shift-power eco-signoff-capture-power eco-signoff-bist-power

eco-signoff-run: eco-layout
	$(ECO_SIGNOFF) --out $(OUT)/$(ECO_NAME)

eco-signoff-shift-power: eco-layout
	$(ECO_SIGNOFF) --only power,ir --out $(OUT)/$(ECO_NAME)-shift-power \
	  -D power_mode=shift -D "power_workload=+test=shift +slots=8 +period_ns=10" \
	  -D power_from=shift_start_ns -D power_to=shift_end_ns

eco-signoff-capture-power: eco-layout
	$(ECO_SIGNOFF) --only power,ir --out $(OUT)/$(ECO_NAME)-capture-power \
	  -D power_mode=capture -D "power_workload=+test=capture +slots=8" \
	  -D power_from=capture_start_ns -D power_to=capture_end_ns

eco-signoff-bist-power: eco-layout
	$(ECO_SIGNOFF) --only power,ir --out $(OUT)/$(ECO_NAME)-bist-power \
	  -D power_mode=bist -D "power_workload=+test=bist +slots=8 +marches=1" \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns

ECO_STEPS = eco-plan-compare eco-chain-check eco-chain-check-cases eco-shift-sim eco-shift-sim-cases \
            eco-bist-sim eco-bist-sim-cases eco-reset-sim eco-reset-sim-cases \
            eco-hold-share eco-hold-share-cases eco-clock-check eco-clock-check-cases eco-top-layer \
            eco-chains-release eco-chains-release-cases \
            eco-signoff-run eco-signoff-shift-power eco-signoff-capture-power eco-signoff-bist-power

ECO_CHAINS_RELEASE = python3 eco/compare_chains.py --release flow/chains/bologna.chains \
                     --patch eco/bologna-$(ECO_NAME).chains --new 'u_core\.u_control_regs\.lane_status\[\d+\]\$$.*'

.PHONY: eco-chains-release-cases
eco-chains-release-cases:
	$(call eco-cases,tests/cases/eco_chains/*.py,$(ECO_CHAINS_RELEASE) --case $$case,$(ECO_WORK)/cases/chains_release.log,FAIL)

# -----------------------------------------------------------------------------
# Pictures of the patch
# -----------------------------------------------------------------------------

.PHONY: eco-images

# The whole layout, and the cells that the patch added (red) and removed
# (blue) around the control registers
eco-images: eco-layout
	mkdir -p $(ECO_WORK)/images
	klayout -zz -r $(FLOW_SOURCE_DIR)/layout_image.py -rd gds=$(ECO_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(ECO_WORK)/images/layout.png
	openroad -python -exit eco/eco_cells.py --release $(FLOW_RESULTS)/6_final.odb \
	  --patch $(ECO_RESULTS)/6_final.odb --window 1000,1300,1450,2320 --output $(ECO_WORK)/images/cells.png
