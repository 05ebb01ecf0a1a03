# =============================================================================
# pad_order.tcl
# Pad sides and order of the pad ring
# =============================================================================

# West and east sides run from south to north, south and north sides from
# west to east. A side holds one or two groups, each spread evenly over its
# stretch of the side: one group takes the whole side, and of two the second
# starts east of the lane buffer column on the south and at the middle on the
# north, or further west where it would not fit. VDD, VSS, IOVDD and IOVSS
# stand for the next free supply pad of that kind.

# The west lanes run north of the supplies, lane 0 at the top, so that
# each lane's pads face its buffer in the upper west column.
set pad_order(west) {
  {IOVDD IOVSS VDD VSS
   lane1_data[3] lane1_data[2] lane1_data[1] lane1_data[0] lane1_frame
   lane0_data[3] lane0_data[2] lane0_data[1] lane0_data[0] lane0_frame}
}

set pad_order(south) {
  {VDD VSS IOVDD IOVSS}
  {lane2_data[3] lane2_data[2] lane2_data[1] lane2_data[0] lane2_frame
   lane3_data[3] lane3_data[2] lane3_data[1] lane3_data[0] lane3_frame}
}

set pad_order(east) {
  {IOVDD IOVSS
   host_data[15] host_data[14] host_data[13] host_data[12] host_data[11]
   host_data[10] host_data[9] host_data[8] host_data[7]
   VDD VSS
   host_data[6] host_data[5] host_data[4] host_data[3] host_data[2]
   host_data[1] host_data[0] host_valid host_sof host_ready
   IOVDD IOVSS}
}

set pad_order(north) {
  {VDD VSS}
  {core_clk board_clk rst_n spi_sck spi_cs_n spi_mosi spi_miso
   test_mode scan_enable bist_mode
   VDD VSS}
}
