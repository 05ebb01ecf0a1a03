// Netlist of the chip with host_ready renamed host_rdy
module bologna (lane0_data,
    lane0_frame,
    lane1_data,
    lane1_frame,
    lane2_data,
    lane2_frame,
    lane3_data,
    lane3_frame,
    host_data,
    host_valid,
    host_sof,
    host_rdy,
    core_clk,
    board_clk,
    rst_n,
    spi_sck,
    spi_cs_n,
    spi_mosi,
    spi_miso,
    test_mode,
    scan_enable,
    bist_mode);
 input [3:0] lane0_data;
 input lane0_frame;
 input [3:0] lane1_data;
 input lane1_frame;
 input [3:0] lane2_data;
 input lane2_frame;
 input [3:0] lane3_data;
 input lane3_frame;
 output [15:0] host_data;
 output host_valid;
 output host_sof;
 input host_rdy;
 input core_clk;
 input board_clk;
 input rst_n;
 input spi_sck;
 input spi_cs_n;
 input spi_mosi;
 output spi_miso;
 input test_mode;
 input scan_enable;
 input bist_mode;
endmodule
