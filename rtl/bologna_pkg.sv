// ============================================================================
// bologna_pkg.sv
// Shared constants of the capture aggregator
// ============================================================================

package bologna_pkg;

  // Lanes and buffers
  localparam int LANES       = 4;
  localparam int BUFFER_WORDS = 512;
  localparam int ADDR_BITS   = 9;
  localparam int WORD_BITS   = 32;

  // Lane FIFO entry: start flag, end flag, error flag, word
  localparam int FIFO_BITS   = WORD_BITS + 3;
  localparam int FIFO_START  = WORD_BITS + 2;
  localparam int FIFO_END    = WORD_BITS + 1;
  localparam int FIFO_ERROR  = WORD_BITS;

  // CRC-32, most significant bit first, no reflection, no final inversion
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Register addresses
  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_TIMEOUT      = 7'h02;
  localparam logic [6:0] REG_BIST_CTRL    = 7'h03;
  localparam logic [6:0] REG_BIST_STATUS  = 7'h04;
  localparam logic [6:0] REG_SLOT_STATUS  = 7'h05;
  localparam logic [6:0] REG_LANE_STATUS  = 7'h06;
  localparam logic [6:0] REG_LANE_ERRORS  = 7'h08;
  localparam logic [6:0] REG_LANE_ERASURES = 7'h0C;
  localparam logic [6:0] REG_LANE_DROPS   = 7'h10;
  localparam logic [6:0] REG_EMPTY_SLOTS  = 7'h14;
  localparam logic [6:0] REG_FRAMES       = 7'h15;

  localparam logic [15:0] CHIP_ID         = 16'hB011;
  localparam logic [15:0] TIMEOUT_RESET   = 16'h0280;

  // Next CRC state after one 32-bit word
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (state[31] ^ word[bit_index]) begin
        state = {state[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

endpackage
