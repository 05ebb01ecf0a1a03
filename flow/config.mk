# =============================================================================
# config.mk
# Flow settings of the bologna chip on IHP SG13G2
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = bologna
export DESIGN_NICKNAME = bologna
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The file list and top come from design.json. A missing design.json stops
# the flow here rather than in synthesis.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ifeq ($(origin VERILOG_FILES), undefined)
  ifeq ($(wildcard $(DESIGN_JSON)),)
    $(error $(DESIGN_JSON) not found)
  endif
  export VERILOG_FILES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(DESIGN_JSON) $(PROJECT_DIR))
  export VERILOG_INCLUDE_DIRS := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in (d.get("inc") or [])))' $(DESIGN_JSON) $(PROJECT_DIR))
endif

export FLOW_SDC ?= $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE  = $(FLOW_DIR)/constraints.sdc

# -----------------------------------------------------------------------------
# Libraries: standard cells and tracks from the platform, pads and SRAM
# views from the PDK
# -----------------------------------------------------------------------------

IO_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_512x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(SRAM_DIR)/lef/$(SRAM).lef

export ADDITIONAL_GDS  = $(IO_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                         $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pads are never logic, and dfrbp_1 is barred so that every flip-flop is a
# dfrbpq_1 with a one-to-one scan twin.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbp_1

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# ABC maps for the core clock period
export ABC_CLOCK_PERIOD_IN_PS = 8474

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Starting utilization of cells and macros over the core
export STARTING_UTILIZATION   = 53

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pad.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS            = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/channels.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# Keep-out around each SRAM, for access to its pins
export MACRO_PLACE_HALO       = 4 4

# Wire parasitics fitted to the routed extraction, for every estimate from
# the floorplan on
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/rc.tcl

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

export IO_BONDPAD_NAME        = bondpad_70x70
export IO_SEALRING_OFFSET     = 70

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.50
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_check.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scan_stitch.tcl

# Chain file written by the stitching, beside the stage's results
export SCAN_CHAINS            = $(RESULTS_DIR)/bologna.chains

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

export TNS_END_PERCENT        = 100

# Slew and capacitance repair with 10 % in hand. Unit-drive cells left on
# long nets at the limit reached 3 ns of slew once extracted at the slow
# corner.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

# Each stage from the clock tree on keeps its settings in a file of its own,
# which that stage hashes, so that a change there restarts the flow at that
# stage and no earlier.
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk
include $(FLOW_DIR)/config_finish.mk
