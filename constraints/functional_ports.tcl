# =============================================================================
# functional_ports.tcl
# Crossings and port budgets of the functional modes
# =============================================================================

# -----------------------------------------------------------------------------
# Crossings between the pad clocks
# -----------------------------------------------------------------------------

# Every crossing has a two-flop synchronizer or data held stable behind a
# synchronized toggle or Gray pointer. Each path is bounded to one core
# period, the shortest of the three, so a pointer's bits or a held word have
# settled when the synchronizer samples them.

# Lane FIFO pointers and words, output buffer drained toggles
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks board_clk] -to [get_clocks core_clk]
# Synchronized crossing, the second stage takes the metastability
set_false_path -hold -from [get_clocks board_clk] -to [get_clocks core_clk]

# Output buffer full toggles and word counts, lane enables, BIST status,
# datapath reset into the board reset synchronizers
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks board_clk]
# Synchronized crossing, the second stage takes the metastability
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks board_clk]

# SPI write and read requests with their held address and data
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Synchronized crossing, the second stage takes the metastability
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# Read acknowledge toggle and held read data
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Synchronized crossing, the second stage takes the metastability
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# -----------------------------------------------------------------------------
# Lanes, board clock
# -----------------------------------------------------------------------------

set lane_inputs [get_ports {lane?_data* lane?_frame}]

set_input_delay -clock board_clk -max 16.0 $lane_inputs
set_input_delay -clock board_clk -min  2.0 $lane_inputs

# -----------------------------------------------------------------------------
# Host port, board clock
# -----------------------------------------------------------------------------

set host_outputs [get_ports {host_data* host_valid host_sof}]

set_input_delay  -clock board_clk -max 26.0 [get_ports host_ready]
set_input_delay  -clock board_clk -min  2.0 [get_ports host_ready]
set_output_delay -clock board_clk -max 26.0 $host_outputs
set_output_delay -clock board_clk -min  0.0 $host_outputs

# -----------------------------------------------------------------------------
# SPI, SPI clock
# -----------------------------------------------------------------------------

# The host drives spi_mosi after the falling edge. spi_cs_n changes within
# 40 % of a period after a rising edge, which leaves the release of the
# transfer reset 10 ns before the falling-edge spi_miso register and times
# the spi_cs_n to spi_miso enable path within the same period.
set_input_delay  -clock spi_sck -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sck -clock_fall -min  0.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sck -max 40.0 [get_ports spi_cs_n]
set_input_delay  -clock spi_sck -min  0.0 [get_ports spi_cs_n]
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]
