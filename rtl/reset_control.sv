// ============================================================================
// reset_control.sv
// Reset synchronizers, datapath resets and test bypass
// ============================================================================

module reset_control (
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_mode,
  input  logic core_clk,
  input  logic board_clk_lanes01,
  input  logic board_clk_lanes23,
  input  logic board_clk_host,

  // Soft resets from the register file, core clock
  input  logic core_soft_reset,
  input  logic board_soft_reset,

  // Core clock resets
  output logic core_rst_n,
  output logic tracker_rst_n,
  output logic datapath_rst_n,

  // Board clock datapath resets, one per branch
  output logic lanes01_rst_n,
  output logic lanes23_rst_n,
  output logic host_rst_n
);

  logic core_sync_n;
  logic datapath_hold_n;
  logic tracker_hold_n;
  logic host_hold_n;
  logic host_source_n;
  logic lanes01_sync_n;
  logic lanes23_sync_n;
  logic host_sync_n;

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // Soft reset and bist hold registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_hold_n <= 1'b0;
      tracker_hold_n  <= 1'b0;
      host_hold_n     <= 1'b0;
    end else begin
      datapath_hold_n <= !(core_soft_reset || board_soft_reset || bist_mode);
      tracker_hold_n  <= !(core_soft_reset || bist_mode);
      host_hold_n     <= !(core_soft_reset || board_soft_reset);
    end
  end

  // ------------------------------------------------------------------------
  // Board branches
  // ------------------------------------------------------------------------

  // Each branch is asserted with the core datapath reset and released on
  // its own clock two edges later. The bypassed reset drives them, so that
  // in test mode no scan flip-flop resets another.
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_lanes01_sync (
    .clk   (board_clk_lanes01),
    .rst_n (datapath_rst_n),
    .d     (1'b1),
    .q     (lanes01_sync_n)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_lanes23_sync (
    .clk   (board_clk_lanes23),
    .rst_n (datapath_rst_n),
    .d     (1'b1),
    .q     (lanes23_sync_n)
  );

  // The host branch stays out of reset in bist mode, because its pin
  // registers show the BIST result there. Its draining is stopped by
  // bist_mode instead.
  assign host_source_n = test_mode ? rst_n : host_hold_n;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_host_sync (
    .clk   (board_clk_host),
    .rst_n (host_source_n),
    .d     (1'b1),
    .q     (host_sync_n)
  );

  // ------------------------------------------------------------------------
  // Test bypass
  // ------------------------------------------------------------------------

  assign core_rst_n     = test_mode ? rst_n : core_sync_n;
  assign tracker_rst_n  = test_mode ? rst_n : tracker_hold_n;
  assign datapath_rst_n = test_mode ? rst_n : datapath_hold_n;
  assign lanes01_rst_n  = test_mode ? rst_n : lanes01_sync_n;
  assign lanes23_rst_n  = test_mode ? rst_n : lanes23_sync_n;
  assign host_rst_n     = test_mode ? rst_n : host_sync_n;

endmodule
