# =============================================================================
# shift.sdc
# Scan shift mode constraints
# =============================================================================

set constraints   [file dirname [file normalize [info script]]]
set clock_control u_core.u_clock_control

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Pad clock at 100 MHz, running the phase counter and the group gates
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# Gate k passes one pad pulse in four, the one that follows k pad edges of
# each shift cycle, so group clock k rises at k x 10 ns of every 40 ns.
create_generated_clock -name shift_clk0 -source [get_ports core_clk] -edges {1 2 9} \
  [get_pins $clock_control.u_group_gate0.u_cell/GCLK]
# Group 1 clock, second pad pulse of each shift cycle
create_generated_clock -name shift_clk1 -source [get_ports core_clk] -edges {3 4 11} \
  [get_pins $clock_control.u_group_gate1.u_cell/GCLK]
# Group 2 clock, third pad pulse of each shift cycle
create_generated_clock -name shift_clk2 -source [get_ports core_clk] -edges {5 6 13} \
  [get_pins $clock_control.u_group_gate2.u_cell/GCLK]
# Group 3 clock, fourth pad pulse of each shift cycle
create_generated_clock -name shift_clk3 -source [get_ports core_clk] -edges {7 8 15} \
  [get_pins $clock_control.u_group_gate3.u_cell/GCLK]

# The group 0 clock leaves on host_sof, and scan-out counts from that pin
create_generated_clock -name shift_clk_forwarded -master_clock shift_clk0 -edges {1 2 3} \
  -source [get_pins $clock_control.u_group_gate0.u_cell/GCLK] [get_ports host_sof]

# Setup at 3 % of each period, hold at 50 ps
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 1.20 [get_clocks shift_clk*]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode pins and pins the tester holds
# -----------------------------------------------------------------------------

# Shift mode: test_mode 1
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_enable 1
set_case_analysis 1 [get_ports scan_enable]
# Shift mode: bist_mode 0
set_case_analysis 0 [get_ports bist_mode]
# Held high while shifting, since every reset follows rst_n in test mode
set_case_analysis 1 [get_ports rst_n]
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

# In shift host_sof carries the group 0 clock, and its functional value is
# deselected.
set_disable_timing -from A0 -to X [get_cells u_core.u_host_sof_mux.u_cell]

source $constraints/environment.tcl

# -----------------------------------------------------------------------------
# Port budgets, against each port's own group clock
# -----------------------------------------------------------------------------

# Scan-in on every lane data pin, captured by group 3
set scan_in [get_ports lane?_data*]

set_input_delay -clock shift_clk3 -max 16.0 $scan_in
set_input_delay -clock shift_clk3 -min  0.0 $scan_in

# Lane frames into their capture branches
set_input_delay -clock shift_clk3 -max 16.0 [get_ports {lane0_frame lane1_frame}]
set_input_delay -clock shift_clk3 -min  0.0 [get_ports {lane0_frame lane1_frame}]
set_input_delay -clock shift_clk2 -max 16.0 [get_ports {lane2_frame lane3_frame}]
set_input_delay -clock shift_clk2 -min  0.0 [get_ports {lane2_frame lane3_frame}]

# Host port, group 0. Scan-out on host_data is launched by group 0 and read
# against the forwarded clock.
set host_outputs [get_ports {host_data* host_valid}]

set_input_delay  -clock shift_clk0 -max 16.0 [get_ports host_ready]
set_input_delay  -clock shift_clk0 -min  0.0 [get_ports host_ready]
set_output_delay -clock shift_clk_forwarded -max 16.0 $host_outputs
set_output_delay -clock shift_clk_forwarded -min  0.0 $host_outputs

# The forwarded clock itself, against the group 0 clock it carries
set_output_delay -clock shift_clk0 -max 16.0 [get_ports host_sof]
set_output_delay -clock shift_clk0 -min  0.0 [get_ports host_sof]

# SPI, group 1
set_input_delay  -clock shift_clk1 -max 16.0 [get_ports spi_mosi]
set_input_delay  -clock shift_clk1 -min  0.0 [get_ports spi_mosi]
set_output_delay -clock shift_clk1 -max 16.0 [get_ports spi_miso]
set_output_delay -clock shift_clk1 -min  0.0 [get_ports spi_miso]
