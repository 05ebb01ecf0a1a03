// ============================================================================
// bologna_core.sv
// Core of the capture aggregator, inside the pad ring
// ============================================================================

module bologna_core
  import bologna_pkg::*;
#(
  parameter int SLOTS = 8,
  localparam int SLOT_BITS = (SLOTS == 8) ? 3 : 2
) (
  // Clocks, reset and mode pins
  input  logic                  core_clk,
  input  logic                  board_clk,
  input  logic                  spi_sck,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic                  bist_mode,

  // Lanes
  input  logic [LANES-1:0][3:0] lane_data,
  input  logic [LANES-1:0]      lane_frame,

  // Host port
  output logic [15:0]           host_data,
  output logic                  host_valid,
  output logic                  host_sof,
  input  logic                  host_ready,

  // SPI
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  spi_miso_enable
);

  localparam int CHAINS = 16;

  // ==========================================================================
  // Slot count check
  // ==========================================================================

  // Elaboration stops here on any other slot count.
  if (SLOTS != 4 && SLOTS != 8) begin : g_slots_check
    slots_parameter_must_be_4_or_8 u_refuse ();
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic [3:0] core_clk_group;
  logic       macro_clk;
  logic       board_clk_lanes01;
  logic       board_clk_lanes23;
  logic       board_clk_host;
  logic       spi_clk;

  logic       core_soft_reset;
  logic       board_soft_reset;
  logic       core_rst_n;
  logic       tracker_rst_n;
  logic       datapath_rst_n;
  logic       lanes01_rst_n;
  logic       lanes23_rst_n;
  logic       host_rst_n;
  logic       flush;

  clock_control u_clock_control (
    .core_clk          (core_clk),
    .board_clk         (board_clk),
    .spi_sck           (spi_sck),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .core_clk_group    (core_clk_group),
    .macro_clk         (macro_clk),
    .board_clk_lanes01 (board_clk_lanes01),
    .board_clk_lanes23 (board_clk_lanes23),
    .board_clk_host    (board_clk_host),
    .spi_clk           (spi_clk)
  );

  reset_control u_reset_control (
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .core_clk          (core_clk_group[1]),
    .board_clk_lanes01 (board_clk_lanes01),
    .board_clk_lanes23 (board_clk_lanes23),
    .board_clk_host    (board_clk_host),
    .core_soft_reset   (core_soft_reset),
    .board_soft_reset  (board_soft_reset),
    .core_rst_n        (core_rst_n),
    .tracker_rst_n     (tracker_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .lanes01_rst_n     (lanes01_rst_n),
    .lanes23_rst_n     (lanes23_rst_n),
    .host_rst_n        (host_rst_n)
  );

  // The tracker keeps its slots through a board soft reset and is flushed
  assign flush = !datapath_rst_n && tracker_rst_n;

  // ==========================================================================
  // Lanes: capture, FIFO, checker and lane buffer
  // ==========================================================================

  logic [LANES-1:0]                lane_enable;
  logic [15:0]                     timeout;

  logic [LANES-1:0]                header_valid;
  logic [LANES-1:0][15:0]          header_seq;
  logic [LANES-1:0]                header_done;
  logic [LANES-1:0]                header_grant;
  logic [LANES-1:0][SLOT_BITS-1:0] header_slot;

  logic [LANES-1:0]                verdict_valid;
  logic [LANES-1:0]                verdict_pass;
  logic [LANES-1:0][SLOT_BITS-1:0] verdict_slot;
  logic [LANES-1:0][15:0]          verdict_seq;
  logic [LANES-1:0][7:0]           verdict_length;

  logic [LANES-1:0]                lane_error_event;
  logic [LANES-1:0]                lane_erasure_event;
  logic [LANES-1:0]                lane_drop_event;

  logic [LANES-1:0]                lane_read;
  logic [ADDR_BITS-1:0]            lane_addr;
  logic [LANES-1:0][WORD_BITS-1:0] lane_read_data;

  // BIST bus, fail bits from lane buffers 0 to 3 then output buffers 0 and 1
  logic                            bist_enable;
  logic                            bist_write;
  logic                            bist_read;
  logic [ADDR_BITS-1:0]            bist_addr;
  logic                            bist_data;
  logic                            bist_clear;
  logic [5:0]                      bist_fail;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Lanes 0 and 1 sit in group 3, lanes 2 and 3 in group 2
    localparam int GROUP = (lane < 2) ? 3 : 2;

    logic                 board_clk_lane;
    logic                 board_rst_n;
    logic                 core_clk_lane;

    logic                 fifo_write;
    logic [FIFO_BITS-1:0] fifo_write_data;
    logic                 fifo_full;
    logic                 fifo_read;
    logic                 fifo_valid;
    logic [FIFO_BITS-1:0] fifo_read_data;

    logic                 buffer_write;
    logic [ADDR_BITS-1:0] buffer_addr;
    logic [WORD_BITS-1:0] buffer_data;

    assign board_clk_lane = (lane < 2) ? board_clk_lanes01 : board_clk_lanes23;
    assign board_rst_n    = (lane < 2) ? lanes01_rst_n : lanes23_rst_n;
    assign core_clk_lane  = core_clk_group[GROUP];

    lane_capture u_lane_capture (
      .clk         (board_clk_lane),
      .rst_n       (board_rst_n),
      .lane_enable (lane_enable[lane]),
      .data        (lane_data[lane]),
      .frame       (lane_frame[lane]),
      .fifo_write  (fifo_write),
      .fifo_data   (fifo_write_data),
      .fifo_full   (fifo_full)
    );

    lane_fifo u_lane_fifo (
      .write_clk    (board_clk_lane),
      .write_rst_n  (board_rst_n),
      .write_enable (fifo_write),
      .write_data   (fifo_write_data),
      .write_full   (fifo_full),
      .read_clk     (core_clk_lane),
      .read_rst_n   (datapath_rst_n),
      .read_enable  (fifo_read),
      .read_valid   (fifo_valid),
      .read_data    (fifo_read_data)
    );

    lane_checker #(
      .LANE  (lane),
      .SLOTS (SLOTS)
    ) u_lane_checker (
      .clk            (core_clk_lane),
      .rst_n          (datapath_rst_n),
      .fifo_valid     (fifo_valid),
      .fifo_data      (fifo_read_data),
      .fifo_read      (fifo_read),
      .header_valid   (header_valid[lane]),
      .header_seq     (header_seq[lane]),
      .header_done    (header_done[lane]),
      .header_grant   (header_grant[lane]),
      .header_slot    (header_slot[lane]),
      .buffer_write   (buffer_write),
      .buffer_addr    (buffer_addr),
      .buffer_data    (buffer_data),
      .verdict_valid  (verdict_valid[lane]),
      .verdict_pass   (verdict_pass[lane]),
      .verdict_slot   (verdict_slot[lane]),
      .verdict_seq    (verdict_seq[lane]),
      .verdict_length (verdict_length[lane]),
      .error_event    (lane_error_event[lane])
    );

    // The wrapper's BIST state must live through the datapath reset that
    // bist mode holds, so it takes the core reset.
    lane_buffer u_lane_buffer (
      .clk          (core_clk_lane),
      .macro_clk    (macro_clk),
      .rst_n        (core_rst_n),
      .write_enable (buffer_write),
      .write_addr   (buffer_addr),
      .write_data   (buffer_data),
      .read_enable  (lane_read[lane]),
      .read_addr    (lane_addr),
      .read_data    (lane_read_data[lane]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[lane])
    );

  end

  // ==========================================================================
  // Slot tracker
  // ==========================================================================

  logic                  merge_valid;
  logic [SLOT_BITS-1:0]  merge_slot;
  logic [15:0]           merge_seq;
  logic [LANES-1:0]      merge_pass;
  logic [LANES-1:0][7:0] merge_length;
  logic                  merge_take;
  logic                  merge_done;
  logic                  empty_slot_event;
  logic [SLOTS-1:0]      slot_busy;

  slot_tracker #(
    .SLOTS (SLOTS)
  ) u_slot_tracker (
    .clk              (core_clk_group[1]),
    .rst_n            (tracker_rst_n),
    .flush            (flush),
    .lane_enable      (lane_enable),
    .timeout          (timeout),
    .header_valid     (header_valid),
    .header_seq       (header_seq),
    .header_done      (header_done),
    .header_grant     (header_grant),
    .header_slot      (header_slot),
    .verdict_valid    (verdict_valid),
    .verdict_pass     (verdict_pass),
    .verdict_slot     (verdict_slot),
    .verdict_seq      (verdict_seq),
    .verdict_length   (verdict_length),
    .merge_valid      (merge_valid),
    .merge_slot       (merge_slot),
    .merge_seq        (merge_seq),
    .merge_pass       (merge_pass),
    .merge_length     (merge_length),
    .merge_take       (merge_take),
    .merge_done       (merge_done),
    .erasure_event    (lane_erasure_event),
    .drop_event       (lane_drop_event),
    .empty_slot_event (empty_slot_event),
    .slot_busy        (slot_busy)
  );

  // ==========================================================================
  // Merge engine and output buffers
  // ==========================================================================

  logic [1:0]                 out_write;
  logic [ADDR_BITS-1:0]       out_addr;
  logic [WORD_BITS-1:0]       out_data;
  logic [1:0]                 buffer_full_toggle;
  logic [1:0][ADDR_BITS:0]    buffer_words;
  logic [1:0]                 buffer_drained_toggle;
  logic                       frame_event;

  logic [1:0]                 host_read;
  logic [ADDR_BITS-1:0]       host_addr;
  logic [1:0][WORD_BITS-1:0]  host_read_data;

  merge_engine #(
    .SLOTS (SLOTS)
  ) u_merge_engine (
    .clk                   (core_clk_group[0]),
    .rst_n                 (datapath_rst_n),
    .merge_valid           (merge_valid),
    .merge_slot            (merge_slot),
    .merge_seq             (merge_seq),
    .merge_pass            (merge_pass),
    .merge_length          (merge_length),
    .merge_take            (merge_take),
    .merge_done            (merge_done),
    .lane_read             (lane_read),
    .lane_addr             (lane_addr),
    .lane_data             (lane_read_data),
    .out_write             (out_write),
    .out_addr              (out_addr),
    .out_data              (out_data),
    .buffer_full_toggle    (buffer_full_toggle),
    .buffer_words          (buffer_words),
    .buffer_drained_toggle (buffer_drained_toggle),
    .frame_event           (frame_event)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_output

    output_buffer u_output_buffer (
      .clk          (core_clk_group[0]),
      .macro_clk    (macro_clk),
      .board_clk    (board_clk_host),
      .test_mode    (test_mode),
      .bist_mode    (bist_mode),
      .rst_n        (core_rst_n),
      .write_enable (out_write[buffer]),
      .write_addr   (out_addr),
      .write_data   (out_data),
      .read_enable  (host_read[buffer]),
      .read_addr    (host_addr),
      .read_data    (host_read_data[buffer]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[LANES + buffer])
    );

  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  logic        bist_running;
  logic        bist_done;
  logic        bist_failed;
  logic [5:0]  bist_fail_mask;
  logic        bist_start;

  logic [15:0] host_data_port;
  logic        host_sof_port;

  host_port u_host_port (
    .clk                   (board_clk_host),
    .rst_n                 (host_rst_n),
    .bist_mode             (bist_mode),
    .buffer_full_toggle    (buffer_full_toggle),
    .buffer_words          (buffer_words),
    .buffer_drained_toggle (buffer_drained_toggle),
    .read_enable           (host_read),
    .read_addr             (host_addr),
    .read_data             (host_read_data),
    .bist_done             (bist_done),
    .bist_fail             (bist_failed),
    .host_data             (host_data_port),
    .host_valid            (host_valid),
    .host_sof              (host_sof_port),
    .host_ready            (host_ready)
  );

  // ==========================================================================
  // SPI target, registers and memory BIST
  // ==========================================================================

  logic        spi_write_toggle;
  logic [6:0]  spi_write_addr;
  logic [15:0] spi_write_data;
  logic        spi_read_toggle;
  logic [6:0]  spi_read_addr;
  logic        spi_read_ack_toggle;
  logic [15:0] spi_read_data;

  spi_target u_spi_target (
    .spi_clk         (spi_clk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .rst_n           (rst_n),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .write_toggle    (spi_write_toggle),
    .write_addr      (spi_write_addr),
    .write_data      (spi_write_data),
    .read_toggle     (spi_read_toggle),
    .read_addr       (spi_read_addr),
    .read_ack_toggle (spi_read_ack_toggle),
    .read_data       (spi_read_data)
  );

  control_regs #(
    .SLOTS (SLOTS)
  ) u_control_regs (
    .clk                 (core_clk_group[1]),
    .rst_n               (core_rst_n),
    .bist_mode           (bist_mode),
    .spi_write_toggle    (spi_write_toggle),
    .spi_write_addr      (spi_write_addr),
    .spi_write_data      (spi_write_data),
    .spi_read_toggle     (spi_read_toggle),
    .spi_read_addr       (spi_read_addr),
    .spi_read_ack_toggle (spi_read_ack_toggle),
    .spi_read_data       (spi_read_data),
    .lane_enable         (lane_enable),
    .timeout             (timeout),
    .core_soft_reset     (core_soft_reset),
    .board_soft_reset    (board_soft_reset),
    .bist_start          (bist_start),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_failed),
    .bist_fail_mask      (bist_fail_mask),
    .slot_busy           (slot_busy),
    .lane_error_event    (lane_error_event),
    .lane_erasure_event  (lane_erasure_event),
    .lane_drop_event     (lane_drop_event),
    .empty_slot_event    (empty_slot_event),
    .frame_event         (frame_event)
  );

  memory_bist u_memory_bist (
    .clk         (core_clk_group[1]),
    .rst_n       (core_rst_n),
    .bist_mode   (bist_mode),
    .start       (bist_start),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .running     (bist_running),
    .done        (bist_done),
    .fail        (bist_failed),
    .fail_mask   (bist_fail_mask)
  );

  // ==========================================================================
  // Scan outputs and forwarded shift clock
  // ==========================================================================

  logic              scan_shift;
  logic [CHAINS-1:0] scan_out;

  assign scan_shift = test_mode && scan_enable;

  // Chain ends are tied low here and reconnected to the last flip-flop of
  // each chain when the chains are stitched, so the buffers must be kept.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    keep_buffer u_scan_out (
      .a (1'b0),
      .y (scan_out[chain])
    );
  end

  assign host_data = scan_shift ? scan_out : host_data_port;

  // In shift the group 0 clock leaves on host_sof, so the tester sees which
  // pad edge belongs to group 0.
  clock_mux u_host_sof_mux (
    .clk0    (host_sof_port),
    .clk1    (core_clk_group[0]),
    .select  (scan_shift),
    .clk_out (host_sof)
  );

endmodule
