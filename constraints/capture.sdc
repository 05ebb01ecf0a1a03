# =============================================================================
# capture.sdc
# Scan capture mode constraints
# =============================================================================

set constraints [file dirname [file normalize [info script]]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Pad clock at 20 MHz through all four open group gates to every flip-flop
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# Setup at 3 % of the period, hold at 50 ps
set_clock_uncertainty -setup 1.50 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode pins and pins the tester holds
# -----------------------------------------------------------------------------

# Capture mode: test_mode 1, scan_enable is timed as an input
set_case_analysis 1 [get_ports test_mode]
# Capture mode: bist_mode 0
set_case_analysis 0 [get_ports bist_mode]
# Held low in test mode, since it resets the SPI target's flip-flops
set_case_analysis 0 [get_ports spi_cs_n]
# Unused in test mode and held low by the tester, since every flip-flop
# runs on a group clock there.
set_case_analysis 0 [get_ports board_clk]
# Unused in test mode and held low by the tester, like board_clk
set_case_analysis 0 [get_ports spi_sck]

# The memories' clocks are stopped in test mode, so their outputs hold still
# and the read registers behind them have no path to time.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "direction == output"]

# The group 0 clock reaches host_sof only while scan_enable is 1, which is
# shift and is timed there. In capture host_sof shows its flip-flop.
set_disable_timing -from A1 -to X [get_cells u_core.u_host_sof_mux.u_cell]

source $constraints/environment.tcl

# -----------------------------------------------------------------------------
# Port budgets, all on the core clock
# -----------------------------------------------------------------------------

set capture_inputs  [get_ports {lane?_data* lane?_frame host_ready spi_mosi rst_n scan_enable}]
set capture_outputs [get_ports {host_data* host_valid host_sof}]

set_input_delay  -clock core_clk -max 20.0 $capture_inputs
set_input_delay  -clock core_clk -min  0.0 $capture_inputs
set_output_delay -clock core_clk -max 20.0 $capture_outputs
set_output_delay -clock core_clk -min  0.0 $capture_outputs

# spi_miso is launched on the falling edge and read against it
set_output_delay -clock core_clk -clock_fall -max 20.0 [get_ports spi_miso]
set_output_delay -clock core_clk -clock_fall -min  0.0 [get_ports spi_miso]
