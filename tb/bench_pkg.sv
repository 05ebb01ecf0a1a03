// ============================================================================
// bench_pkg.sv
// Bench constants, CRC and packet records
// ============================================================================

`timescale 1ns / 1ps

package bench_pkg;

  localparam int LANES        = 4;
  localparam int BUFFER_WORDS = 512;

  // Register addresses
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_TIMEOUT     = 7'h02;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h03;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h04;
  localparam logic [6:0] ADDR_SLOT_STATUS = 7'h05;
  localparam logic [6:0] ADDR_LANE_STATUS = 7'h06;
  localparam logic [6:0] ADDR_ERRORS      = 7'h08;
  localparam logic [6:0] ADDR_ERASURES    = 7'h0C;
  localparam logic [6:0] ADDR_DROPS       = 7'h10;
  localparam logic [6:0] ADDR_EMPTY       = 7'h14;
  localparam logic [6:0] ADDR_FRAMES      = 7'h15;

  localparam logic [15:0] CHIP_ID = 16'hB011;

  // Counter numbering in the model, same order as the addresses
  localparam int COUNTER_ERRORS   = 0;
  localparam int COUNTER_ERASURES = 4;
  localparam int COUNTER_DROPS    = 8;
  localparam int COUNTER_EMPTY    = 12;
  localparam int COUNTER_FRAMES   = 13;
  localparam int COUNTERS         = 14;

  // --------------------------------------------------------------------------
  // CRC-32/MPEG-2, bit serial
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [31:0] data, input int bits);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int index = bits - 1; index >= 0; index--) begin
      feedback = state[31] ^ data[index];
      state    = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ 32'h04C1_1DB7;
      end
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_of_words(input logic [31:0] words[$], input int count);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      state = crc_bits(state, words[index], 32);
    end
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Lane packet as sent on the pins
  // --------------------------------------------------------------------------
  class lane_packet;
    int          id;
    int          lane;
    logic [31:0] words[$];
    int          tail_nibbles;
    logic [31:0] tail_word;
    int          start_edge;
    string       note;

    function new(int lane_number);
      lane         = lane_number;
      tail_nibbles = 0;
      tail_word    = '0;
      start_edge   = -1;
      note         = "";
    endfunction

    function int nibbles();
      return 8 * words.size() + tail_nibbles;
    endfunction

    function logic [3:0] nibble(int index);
      logic [31:0] word;
      if (index / 8 < words.size()) begin
        word = words[index / 8];
      end else begin
        word = tail_word;
      end
      return word[31 - 4 * (index % 8) -: 4];
    endfunction

    function logic [15:0] sequence_number();
      return words[0][31:16];
    endfunction

    function int header_length();
      return int'(words[0][7:0]);
    endfunction

    // Wire format with a correct CRC over the header and payload
    function void build(logic [15:0] sequence_value, int length);
      words.delete();
      words.push_back({sequence_value, 6'b000000, 2'(lane), 8'(length)});
      for (int index = 0; index < length; index++) begin
        words.push_back($urandom());
      end
      seal();
    endfunction

    function void seal();
      logic [31:0] crc;
      crc = crc_of_words(words, words.size());
      words.push_back(crc);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Frame as seen on the host pins or as predicted
  // --------------------------------------------------------------------------
  class frame_record;
    logic [31:0] words[$];
    logic [15:0] first_half;
    bit          half_pending;
    bit          truncated;
    longint      first_cycle;
    longint      last_cycle;
    realtime     first_time;
    realtime     last_time;
    int          buffer;
    int          number;
    logic [15:0] sequence_value;
    logic [3:0]  passed;

    function new();
      half_pending = 0;
      truncated    = 0;
      buffer       = 0;
      number       = 0;
      passed       = '0;
    endfunction
  endclass

endpackage
