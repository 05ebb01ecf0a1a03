// ============================================================================
// bologna.sv
// Chip top: pad ring and core
// ============================================================================

module bologna #(
  parameter int SLOTS = 8
) (
  // West
  input  wire [3:0]  lane0_data,
  input  wire        lane0_frame,
  input  wire [3:0]  lane1_data,
  input  wire        lane1_frame,

  // South
  input  wire [3:0]  lane2_data,
  input  wire        lane2_frame,
  input  wire [3:0]  lane3_data,
  input  wire        lane3_frame,

  // East
  output wire [15:0] host_data,
  output wire        host_valid,
  output wire        host_sof,
  input  wire        host_ready,

  // North
  input  wire        core_clk,
  input  wire        board_clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_enable,
  input  wire        bist_mode
);

  wire [3:0][3:0] lane_data;
  wire [3:0]      lane_frame;
  wire [15:0]     host_data_core;
  wire            host_valid_core;
  wire            host_sof_core;
  wire            host_ready_core;
  wire            core_clk_core;
  wire            board_clk_core;
  wire            rst_n_core;
  wire            spi_sck_core;
  wire            spi_cs_n_core;
  wire            spi_mosi_core;
  wire            spi_miso_core;
  wire            spi_miso_enable;
  wire            test_mode_core;
  wire            scan_enable_core;
  wire            bist_mode_core;

  // ------------------------------------------------------------------------
  // West: lanes 0 and 1
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_lane0_data0 (
    .pad (lane0_data[0]),
    .p2c (lane_data[0][0])
  );

  sg13g2_IOPadIn u_pad_lane0_data1 (
    .pad (lane0_data[1]),
    .p2c (lane_data[0][1])
  );

  sg13g2_IOPadIn u_pad_lane0_data2 (
    .pad (lane0_data[2]),
    .p2c (lane_data[0][2])
  );

  sg13g2_IOPadIn u_pad_lane0_data3 (
    .pad (lane0_data[3]),
    .p2c (lane_data[0][3])
  );

  sg13g2_IOPadIn u_pad_lane0_frame (
    .pad (lane0_frame),
    .p2c (lane_frame[0])
  );

  sg13g2_IOPadIn u_pad_lane1_data0 (
    .pad (lane1_data[0]),
    .p2c (lane_data[1][0])
  );

  sg13g2_IOPadIn u_pad_lane1_data1 (
    .pad (lane1_data[1]),
    .p2c (lane_data[1][1])
  );

  sg13g2_IOPadIn u_pad_lane1_data2 (
    .pad (lane1_data[2]),
    .p2c (lane_data[1][2])
  );

  sg13g2_IOPadIn u_pad_lane1_data3 (
    .pad (lane1_data[3]),
    .p2c (lane_data[1][3])
  );

  sg13g2_IOPadIn u_pad_lane1_frame (
    .pad (lane1_frame),
    .p2c (lane_frame[1])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // ------------------------------------------------------------------------
  // South: lanes 2 and 3
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_lane2_data0 (
    .pad (lane2_data[0]),
    .p2c (lane_data[2][0])
  );

  sg13g2_IOPadIn u_pad_lane2_data1 (
    .pad (lane2_data[1]),
    .p2c (lane_data[2][1])
  );

  sg13g2_IOPadIn u_pad_lane2_data2 (
    .pad (lane2_data[2]),
    .p2c (lane_data[2][2])
  );

  sg13g2_IOPadIn u_pad_lane2_data3 (
    .pad (lane2_data[3]),
    .p2c (lane_data[2][3])
  );

  sg13g2_IOPadIn u_pad_lane2_frame (
    .pad (lane2_frame),
    .p2c (lane_frame[2])
  );

  sg13g2_IOPadIn u_pad_lane3_data0 (
    .pad (lane3_data[0]),
    .p2c (lane_data[3][0])
  );

  sg13g2_IOPadIn u_pad_lane3_data1 (
    .pad (lane3_data[1]),
    .p2c (lane_data[3][1])
  );

  sg13g2_IOPadIn u_pad_lane3_data2 (
    .pad (lane3_data[2]),
    .p2c (lane_data[3][2])
  );

  sg13g2_IOPadIn u_pad_lane3_data3 (
    .pad (lane3_data[3]),
    .p2c (lane_data[3][3])
  );

  sg13g2_IOPadIn u_pad_lane3_frame (
    .pad (lane3_frame),
    .p2c (lane_frame[3])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // ------------------------------------------------------------------------
  // East: host port
  // ------------------------------------------------------------------------

  sg13g2_IOPadOut30mA u_pad_host_data0 (
    .pad (host_data[0]),
    .c2p (host_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_host_data1 (
    .pad (host_data[1]),
    .c2p (host_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_host_data2 (
    .pad (host_data[2]),
    .c2p (host_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_host_data3 (
    .pad (host_data[3]),
    .c2p (host_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_host_data4 (
    .pad (host_data[4]),
    .c2p (host_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_host_data5 (
    .pad (host_data[5]),
    .c2p (host_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_host_data6 (
    .pad (host_data[6]),
    .c2p (host_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_host_data7 (
    .pad (host_data[7]),
    .c2p (host_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_host_data8 (
    .pad (host_data[8]),
    .c2p (host_data_core[8])
  );

  sg13g2_IOPadOut30mA u_pad_host_data9 (
    .pad (host_data[9]),
    .c2p (host_data_core[9])
  );

  sg13g2_IOPadOut30mA u_pad_host_data10 (
    .pad (host_data[10]),
    .c2p (host_data_core[10])
  );

  sg13g2_IOPadOut30mA u_pad_host_data11 (
    .pad (host_data[11]),
    .c2p (host_data_core[11])
  );

  sg13g2_IOPadOut30mA u_pad_host_data12 (
    .pad (host_data[12]),
    .c2p (host_data_core[12])
  );

  sg13g2_IOPadOut30mA u_pad_host_data13 (
    .pad (host_data[13]),
    .c2p (host_data_core[13])
  );

  sg13g2_IOPadOut30mA u_pad_host_data14 (
    .pad (host_data[14]),
    .c2p (host_data_core[14])
  );

  sg13g2_IOPadOut30mA u_pad_host_data15 (
    .pad (host_data[15]),
    .c2p (host_data_core[15])
  );

  sg13g2_IOPadOut30mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (host_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_host_sof (
    .pad (host_sof),
    .c2p (host_sof_core)
  );

  sg13g2_IOPadIn u_pad_host_ready (
    .pad (host_ready),
    .p2c (host_ready_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  // ------------------------------------------------------------------------
  // North: clocks, reset, SPI and test pins
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_board_clk (
    .pad (board_clk),
    .p2c (board_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_enable)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_enable (
    .pad (scan_enable),
    .p2c (scan_enable_core)
  );

  sg13g2_IOPadIn u_pad_bist_mode (
    .pad (bist_mode),
    .p2c (bist_mode_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north1 ();
  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------

  bologna_core #(
    .SLOTS (SLOTS)
  ) u_core (
    .core_clk        (core_clk_core),
    .board_clk       (board_clk_core),
    .spi_sck         (spi_sck_core),
    .rst_n           (rst_n_core),
    .test_mode       (test_mode_core),
    .scan_enable     (scan_enable_core),
    .bist_mode       (bist_mode_core),
    .lane_data       (lane_data),
    .lane_frame      (lane_frame),
    .host_data       (host_data_core),
    .host_valid      (host_valid_core),
    .host_sof        (host_sof_core),
    .host_ready      (host_ready_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .spi_miso_enable (spi_miso_enable)
  );

endmodule
