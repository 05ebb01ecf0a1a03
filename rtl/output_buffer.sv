// ============================================================================
// output_buffer.sv
// Output buffer SRAM wrapper with read clock select
// ============================================================================

module output_buffer
  import bologna_pkg::*;
(
  input  logic                 clk,
  input  logic                 macro_clk,
  input  logic                 board_clk,
  input  logic                 test_mode,
  input  logic                 bist_mode,
  input  logic                 rst_n,

  // Port A, merge engine writes on the core clock
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WORD_BITS-1:0] write_data,

  // Port B, host port reads on the board clock, data two cycles after the request
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WORD_BITS-1:0] read_data,

  // BIST
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  // --------------------------------------------------------------------------
  // Read clock
  // --------------------------------------------------------------------------

  // Port B moves to the core clock in bist mode, because the macro times
  // B_DOUT from B_CLK only and the BIST reads must be timed on the core clock.
  logic read_clk;
  logic read_macro_clk;

  clock_mux u_read_clock_mux (
    .clk0    (board_clk),
    .clk1    (clk),
    .select  (bist_mode),
    .clk_out (read_clk)
  );

  clock_gate u_read_clock_gate (
    .clk       (read_clk),
    .enable    (~test_mode),
    .gated_clk (read_macro_clk)
  );

  // --------------------------------------------------------------------------
  // BIST bus register
  // --------------------------------------------------------------------------

  logic                 bist_enable_q;
  logic                 bist_write_q;
  logic                 bist_read_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;
  logic                 bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_clear_q  <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] read_dout;
  logic [WORD_BITS-1:0] write_port_dout_unused;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (macro_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_port_dout_unused),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_write_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WORD_BITS{bist_data_q}}),
    .A_BIST_BM   ({WORD_BITS{1'b1}}),
    .B_CLK       (read_macro_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       ({WORD_BITS{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_dout),
    .B_BM        ({WORD_BITS{1'b1}}),
    .B_BIST_CLK  (read_macro_clk),
    .B_BIST_EN   (bist_enable_q),
    .B_BIST_MEN  (bist_read_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({WORD_BITS{1'b0}}),
    .B_BIST_BM   ({WORD_BITS{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Loaded on every edge of the ungated read clock with no logic in front,
  // because the macro read leaves little of the core clock period.
  always_ff @(posedge read_clk) begin
    read_data <= read_dout;
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic                 compare_pending;
  logic                 compare_valid;
  logic                 expect_pending;
  logic                 expect_data;
  logic [WORD_BITS-1:0] compare_data;
  logic                 mismatch;

  // Gated by bist_mode, so no functional path runs from the board clock
  // into the comparator.
  assign compare_data = read_data & {WORD_BITS{bist_mode}};
  assign mismatch     = (compare_data != {WORD_BITS{expect_data}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_valid   <= 1'b0;
      expect_pending  <= 1'b0;
      expect_data     <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      compare_pending <= bist_enable_q & bist_read_q & bist_mode;
      compare_valid   <= compare_pending;
      expect_pending  <= bist_data_q;
      expect_data     <= expect_pending;
      if (bist_clear_q) begin
        bist_fail <= 1'b0;
      end else if (compare_valid & bist_mode & mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
