# =============================================================================
# bist.sdc
# Memory BIST mode constraints
# =============================================================================

set constraints [file dirname [file normalize [info script]]]

source $constraints/functional_clocks.tcl

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# BIST mode: test_mode 0
set_case_analysis 0 [get_ports test_mode]
# BIST mode: scan_enable 0
set_case_analysis 0 [get_ports scan_enable]
# BIST mode: bist_mode 1, output buffers read on the core clock
set_case_analysis 1 [get_ports bist_mode]

# The library gives the scan data pin's checks no condition on the scan
# enable, so case analysis leaves them in place. Scan data is never captured
# while scan_enable is 0, so those checks are disabled.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# -----------------------------------------------------------------------------
# Clock multiplexers
# -----------------------------------------------------------------------------

set clock_control u_core.u_clock_control

# Case analysis alone leaves both clocks of a multiplexer on its register
# pins in the timer's clock check, so the input that the mode pins deselect
# is also disabled. The group clocks reach the board and SPI branches in
# test mode only.
set_disable_timing -from A1 -to X [get_cells $clock_control.u_lanes01_mux.u_cell]
# Group 2 clock into the lanes 2 and 3 branch, test mode only
set_disable_timing -from A1 -to X [get_cells $clock_control.u_lanes23_mux.u_cell]
# Group 0 clock into the host branch, test mode only
set_disable_timing -from A1 -to X [get_cells $clock_control.u_host_mux.u_cell]
# Group 1 clock into the SPI branch, test mode only
set_disable_timing -from A1 -to X [get_cells $clock_control.u_spi_mux.u_cell]
# In bist mode the output buffers read on the core clock, not the board clock
set_disable_timing -from A0 -to X [get_cells u_core.g_output*.u_output_buffer.u_read_clock_mux.u_cell]

source $constraints/environment.tcl
source $constraints/functional_ports.tcl

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------

# rst_n is asserted and released with no clock. It enters each domain through
# a reset synchronizer or, in the SPI target, while spi_cs_n holds it in
# reset, so only its spread is bounded, to one core period. The input delay
# only gives the bound a start.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
# Bound on an asynchronous input
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
# Removal has no meaning for an input that has no clock
set_false_path -hold -from [get_ports rst_n]
