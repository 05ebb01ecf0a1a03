# ============================================================================
# bologna.common.toml
# Corners, modes, scan and power of every bologna layout
# ============================================================================

# ----------------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# ----------------------------------------------------------------------------
# Output pads at the board load
# ----------------------------------------------------------------------------

# Every output drives the 8 pF board load of the specification. The kit's
# output pads give Liberty limits of 1.2 ns and 2.2 to 6.5 pF, below that
# load, while their delay tables reach 10 pF (the tristate SPI pad) and 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_host_data*/pad", "u_pad_host_valid/pad", "u_pad_host_sof/pad", "u_pad_spi_miso/pad"]
reason = "outside pins of the output pads at the 8 pF board load, within the pads' delay tables"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Functional mode is test_mode at 0. scan_enable stays free, because it must
# have no effect there.
[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the chain ends drive the kept scan-out buffers"

# ----------------------------------------------------------------------------
# Power and static IR
# ----------------------------------------------------------------------------

[power]
mode     = "$power_mode"
workload = "$power_workload"
from_ns  = "$power_from"
to_ns    = "$power_to"
