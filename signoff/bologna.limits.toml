# bologna: four-lane radar capture aggregator, IHP SG13G2, one flat level

kind  = "block"
kit   = "ihp-sg13g2"
cells = 35000                      # ceiling: twice the corrected plan of 17,300 logic cells at SLOTS 8

[limits]
ir_drop_pct = 1.6                  # 2 % at 1.25 x the workload's power, static drop is linear in current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # filled chip

# Corners: setup at slow with OCV, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks: setup uncertainty 3 % of each period, hold 50 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 8.474             # 118 MHz
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0              # shift pattern clock at the pad, 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["shift_clk*"]
modes          = ["shift"]
period_ns      = 40.0              # the four staggered 25 MHz group clocks
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["capture"]
period_ns      = 50.0              # scan capture, 20 MHz
uncertainty_ns = [0.05, 1.50]

[[timing.clock]]
name           = ["board_clk"]
modes          = ["func", "bist"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name           = ["spi_sck"]
modes          = ["func", "bist"]
period_ns      = 100.0             # 10 MHz
uncertainty_ns = [0.05, 3.00]

# Port budgets, at the pins against the board clock edge at its pin
[[timing.port]]
name      = ["host_*"]
modes     = ["func", "bist"]
input_ns  = [2.0, 26.0]
output_ns = [0.0, 26.0]

[[timing.port]]
name     = ["lane*"]
modes    = ["func", "bist"]
input_ns = [2.0, 16.0]

[[timing.port]]
name       = ["spi_*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]           # scan I/O against its own group clock
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 8000.0                   # board load on every output

# Throughput: full load on all four lanes, host ready held high
[[goal]]
figure = "bench_lost_packets"
max    = 0.0

[[goal]]
figure = "bench_drain_cycles_per_word"
max    = 2.0

# Outline of the frozen floorplan, 1,947 x 2,666 um at 53 % starting utilization
[[goal]]
figure = "die_area_um2"
max    = 5190702.0
