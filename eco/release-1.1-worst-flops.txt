# release-1.1-worst-flops.txt
# Flip-flops of release 1.1's worst paths, as regular expressions over the
# names of the chain file. eco/spare_plan.py hangs no spare flip-flop on
# their clock leaves, so that their clock keeps its load and its wire.
#
# Worst setup of func and bist (0.089 ns, slow corner, run 20): launched by
# the SPI output register on the falling edge of spi_sck
u_core\.u_spi_target\.spi_miso\$_DFF_NN0_
# Worst hold of every mode (0.057 ns, capture, fast corner, run 20): the
# lanes' input registers, which sample the lane pins
u_core\.g_lane\[\d\]\.u_lane_capture\.frame_q\$.*
u_core\.g_lane\[\d\]\.u_lane_capture\.data_q\[\d\]\$.*
