# =============================================================================
# flow.sdc
# Implementation constraints with the test pins free
# =============================================================================

# The flow places, builds the tree and repairs against this one file. The
# pad clocks run at their functional periods, and test_mode, scan_enable and
# bist_mode are left free, so that the scan paths and the BIST read paths are
# repaired together with the functional ones. The sign-off modes then hold
# the pins by case analysis.

set constraints   [file dirname [file normalize [info script]]]
set clock_control u_core.u_clock_control
set tree_built    [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

source $constraints/functional_clocks.tcl

# -----------------------------------------------------------------------------
# Clock multiplexers
# -----------------------------------------------------------------------------

set branch_muxes [get_cells [list \
  $clock_control.u_lanes01_mux.u_cell \
  $clock_control.u_lanes23_mux.u_cell \
  $clock_control.u_host_mux.u_cell \
  $clock_control.u_spi_mux.u_cell]]
set read_muxes   [get_cells u_core.g_output*.u_output_buffer.u_read_clock_mux.u_cell]

if {$tree_built} {

  # The flow reads this file again on top of the one it wrote before the
  # tree, so the multiplexer inputs disabled there are enabled again.
  unset_disable_timing -from A1 -to X $branch_muxes
  unset_disable_timing -from A1 -to X $read_muxes

  # The group clocks reach the board and SPI branches in test mode, and are
  # propagated there as core_clk itself. Generated clocks at the multiplexer
  # inputs would, with both corners in one session, take the slow corner's
  # latency up to the multiplexer at the fast corner too, and hold repair
  # would then chase misses of a nanosecond that neither corner has.

  # A path launched on one multiplexer input and caught on the other exists
  # in no mode. Between the branch registers it falls under the crossing
  # bounds. The ports timed against a pad clock are kept from the group
  # clock here.
  set_false_path -from [get_clocks core_clk] -to [get_ports {host_valid host_sof spi_miso}]
  # Board-timed inputs into the group clock, test mode only
  set_false_path -from [get_clocks board_clk] -through [get_ports {lane?_frame host_ready}] \
    -to [get_clocks core_clk]
  # SPI-timed inputs into the group clock, test mode only
  set_false_path -from [get_clocks spi_sck] -through [get_ports {spi_mosi spi_cs_n}] \
    -to [get_clocks core_clk]

} else {

  # Two clocks on one multiplexer stop the tree builder, so until the tree
  # is built each branch carries its pad clock only.
  set_disable_timing -from A1 -to X $branch_muxes
  # Until the tree is built the output buffers read on the board clock only
  set_disable_timing -from A1 -to X $read_muxes

}

# The group 0 clock on host_sof is a forwarded clock of shift, which the
# shift constraints time. Here host_sof is its functional output.
set_disable_timing -from A1 -to X [get_cells u_core.u_host_sof_mux.u_cell]

source $constraints/environment.tcl
source $constraints/functional_ports.tcl

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n keeps the functional bound on its spread. Its removal is kept too,
# because in test mode it resets every flip-flop directly and capture times
# its release against the group clocks.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
# Bound on the reset spread, as in the functional modes
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

# The mode pins are static in every sign-off mode but capture, where
# scan_enable is timed at 40 % of the 50 ns capture period. test_mode and
# bist_mode change only while rst_n holds the chip in reset, so they are
# given the whole core period. A later arrival would only steer repair onto
# paths that never toggle in use.
set test_inputs [get_ports {test_mode scan_enable bist_mode}]

set_input_delay -clock core_clk -max 0.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# scan_enable to the flip-flops has capture's budget, 50 - 20 - 1.5 =
# 28.5 ns, here 28.0 ns beside the core clock's own uncertainty. Its hold
# in capture needs about 3 ns of delay behind the pad, which the core period
# would not leave once the pad stands far from the lane registers (run 18),
# and the core period, or the 8.474 ns crossing bound to board registers,
# is no budget that scan_enable ever has.
set_max_delay 28.0 -from [get_ports scan_enable] -to [get_clocks {core_clk board_clk spi_sck}]

# test_mode and bist_mode are constant in every sign-off mode, so their hold
# checks here only exist in this file. Left in, they would draw hold
# buffers onto a few hundred paths that never switch in use.
set_false_path -hold -from [get_ports {test_mode bist_mode}]

# test_mode and bist_mode are constant in every sign-off mode, so their
# selects onto the host pins are never timed there.
set_false_path -from [get_ports {test_mode bist_mode}] -to [get_ports {host_data* host_sof}]

# -----------------------------------------------------------------------------
# Capture selects, pad to pad
# -----------------------------------------------------------------------------

# scan_enable selects scan-out onto host_data and the forwarded clock onto
# host_sof. Capture times these pad-to-pad paths at 50 - 20 - 20 - 1.5 =
# 8.5 ns, much tighter than the core clock to a board-timed output, so a
# virtual clock with capture's period, port budgets and uncertainty times
# them here too. Without it, hold repair can load the scan_enable branch
# that drives the selects, and only sign-off sees the miss.
create_clock -name capture_clk -period 50.0
set_clock_uncertainty -setup 1.50 [get_clocks capture_clk]
set_clock_uncertainty -hold  0.05 [get_clocks capture_clk]

set capture_selects [get_ports {host_data* host_sof}]

set_input_delay  -clock capture_clk -max 20.0 -add_delay [get_ports scan_enable]
set_input_delay  -clock capture_clk -min  0.0 -add_delay [get_ports scan_enable]
set_output_delay -clock capture_clk -max 20.0 -add_delay $capture_selects
set_output_delay -clock capture_clk -min  0.0 -add_delay $capture_selects

# The capture clock stands only for these selects, so its paths to and from
# the real clocks are none of capture's.
set_false_path -from [get_clocks capture_clk] -to [get_clocks {core_clk board_clk spi_sck}]
set_false_path -from [get_clocks {core_clk board_clk spi_sck}] -to [get_clocks capture_clk]
# The same selects launched on the core clock, which no mode times
set_false_path -from [get_clocks core_clk] -through [get_ports scan_enable] -to $capture_selects

# -----------------------------------------------------------------------------
# Scan and test-mode inputs
# -----------------------------------------------------------------------------

# Lane data pins reach core registers only as scan-in, whose setup the shift
# constraints time against the group 3 clock.
set_false_path -setup -from [get_ports lane?_data*] -to [get_clocks core_clk]
# Core registers reach host_data only as scan-out, which the shift
# constraints time against the forwarded clock.
set_false_path -from [get_clocks core_clk] -to [get_ports host_data*]

# In test mode the inputs change as late as the group clock edge at the pad
# and are read by group-clocked registers, so their hold is kept here too.
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {lane?_data* lane?_frame host_ready spi_mosi}]
