# =============================================================================
# functional_clocks.tcl
# Pad clocks of the functional and BIST modes
# =============================================================================

create_clock -name core_clk  -period 8.474 [get_ports core_clk]
create_clock -name board_clk -period 40.0  [get_ports board_clk]
create_clock -name spi_sck   -period 100.0 [get_ports spi_sck]

# Setup at 3 % of each period, hold at 50 ps
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks board_clk]
set_clock_uncertainty -setup 3.000 [get_clocks spi_sck]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk board_clk spi_sck}]
