// ============================================================================
// clock_control.sv
// Shift group gates, phase counter and branch test multiplexers
// ============================================================================

module clock_control (
  input  logic       core_clk,
  input  logic       board_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_enable,

  // Core clock: four group branches and the macro branch
  output logic [3:0] core_clk_group,
  output logic       macro_clk,

  // Board and SPI branches, each on its group clock in test mode
  output logic       board_clk_lanes01,
  output logic       board_clk_lanes23,
  output logic       board_clk_host,
  output logic       spi_clk
);

  logic       shift_mode;
  logic [1:0] phase;
  logic [3:0] group_enable;
  logic       macro_enable;

  assign shift_mode = test_mode & scan_enable;

  // ------------------------------------------------------------------------
  // Shift phase counter
  // ------------------------------------------------------------------------

  // The counter runs on the ungated pad clock and is held at zero while
  // scan_enable is low, so group 0 takes the first pad edge of every shift.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (!scan_enable) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Group gates
  // ------------------------------------------------------------------------

  assign group_enable[0] = !shift_mode || (phase == 2'd0);
  assign group_enable[1] = !shift_mode || (phase == 2'd1);
  assign group_enable[2] = !shift_mode || (phase == 2'd2);
  assign group_enable[3] = !shift_mode || (phase == 2'd3);

  clock_gate u_group_gate0 (
    .clk       (core_clk),
    .enable    (group_enable[0]),
    .gated_clk (core_clk_group[0])
  );

  clock_gate u_group_gate1 (
    .clk       (core_clk),
    .enable    (group_enable[1]),
    .gated_clk (core_clk_group[1])
  );

  clock_gate u_group_gate2 (
    .clk       (core_clk),
    .enable    (group_enable[2]),
    .gated_clk (core_clk_group[2])
  );

  clock_gate u_group_gate3 (
    .clk       (core_clk),
    .enable    (group_enable[3]),
    .gated_clk (core_clk_group[3])
  );

  // ------------------------------------------------------------------------
  // Macro gate, off in test mode
  // ------------------------------------------------------------------------

  assign macro_enable = !test_mode;

  clock_gate u_macro_gate (
    .clk       (core_clk),
    .enable    (macro_enable),
    .gated_clk (macro_clk)
  );

  // ------------------------------------------------------------------------
  // Board and SPI branch test multiplexers
  // ------------------------------------------------------------------------

  clock_mux u_lanes01_mux (
    .clk0    (board_clk),
    .clk1    (core_clk_group[3]),
    .select  (test_mode),
    .clk_out (board_clk_lanes01)
  );

  clock_mux u_lanes23_mux (
    .clk0    (board_clk),
    .clk1    (core_clk_group[2]),
    .select  (test_mode),
    .clk_out (board_clk_lanes23)
  );

  clock_mux u_spi_mux (
    .clk0    (spi_sck),
    .clk1    (core_clk_group[1]),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  clock_mux u_host_mux (
    .clk0    (board_clk),
    .clk1    (core_clk_group[0]),
    .select  (test_mode),
    .clk_out (board_clk_host)
  );

endmodule
