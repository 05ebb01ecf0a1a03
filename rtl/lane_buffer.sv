// ============================================================================
// lane_buffer.sv
// Lane buffer SRAM wrapper with read register and BIST
// ============================================================================

module lane_buffer
  import bologna_pkg::*;
(
  input  logic                 clk,
  input  logic                 macro_clk,
  input  logic                 rst_n,

  // Port A, lane checker writes
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WORD_BITS-1:0] write_data,

  // Port B, merge engine reads, data two cycles after the request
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
  // BIST bus register
  // --------------------------------------------------------------------------

  logic                 bist_enable_q;
  logic                 bist_write_q;
  logic                 bist_read_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;
  logic                 bist_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_window   <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_window   <= bist_enable | bist_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic                 functional;
  logic [WORD_BITS-1:0] macro_dout;
  logic [WORD_BITS-1:0] port_a_dout_unused;

  // The datasheet forbids any access in the cycle before and after BIST_EN
  // changes, so the functional enables stay low over that whole window.
  assign functional = ~(bist_enable | bist_window);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (write_enable & functional),
    .A_WEN       (write_enable & functional),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout_unused),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_write_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WORD_BITS{bist_data_q}}),
    .A_BIST_BM   ({WORD_BITS{1'b1}}),
    .B_CLK       (macro_clk),
    .B_MEN       (read_enable & functional),
    .B_WEN       (1'b0),
    .B_REN       (read_enable & functional),
    .B_ADDR      (read_addr),
    .B_DIN       ({WORD_BITS{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({WORD_BITS{1'b1}}),
    .B_BIST_CLK  (macro_clk),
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

  // B_DOUT goes straight into this register, because the clock to output
  // of the macro takes most of the core period.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic [1:0] read_delay;
  logic [1:0] expected_delay;
  logic       mismatch;

  // A BIST read reaches the read register two cycles after the bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], bist_read_q};
    end
  end

  always_ff @(posedge clk) begin
    expected_delay <= {expected_delay[0], bist_data_q};
  end

  assign mismatch = read_delay[1] & (read_data != {WORD_BITS{expected_delay[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
