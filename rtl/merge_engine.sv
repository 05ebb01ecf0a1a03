// ============================================================================
// merge_engine.sv
// Sample-major frame assembly into the output buffers
// ============================================================================

module merge_engine
  import bologna_pkg::*;
#(
  parameter int SLOTS = 4,
  localparam int SLOT_BITS = (SLOTS == 8) ? 3 : 2
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Closed slot from the slot tracker
  input  logic                            merge_valid,
  input  logic [SLOT_BITS-1:0]            merge_slot,
  input  logic [15:0]                     merge_seq,
  input  logic [LANES-1:0]                merge_pass,
  input  logic [LANES-1:0][7:0]           merge_length,
  output logic                            merge_take,
  output logic                            merge_done,

  // Lane buffer reads, data two cycles after the request
  output logic [LANES-1:0]                lane_read,
  output logic [ADDR_BITS-1:0]            lane_addr,
  input  logic [LANES-1:0][WORD_BITS-1:0] lane_data,

  // Output buffer writes
  output logic [1:0]                      out_write,
  output logic [ADDR_BITS-1:0]            out_addr,
  output logic [WORD_BITS-1:0]            out_data,

  // Handover to the host port: toggles and held word counts
  output logic [1:0]                      buffer_full_toggle,
  output logic [1:0][ADDR_BITS:0]         buffer_words,
  input  logic [1:0]                      buffer_drained_toggle,

  output logic                            frame_event
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int OFFSET_BITS = ADDR_BITS - SLOT_BITS;

  if ((SLOTS != 4) && (SLOTS != 8)) begin : g_slots_check
    merge_engine_slots_must_be_4_or_8 u_refuse ();
  end

  // --------------------------------------------------------------------------
  // Buffer handover
  // --------------------------------------------------------------------------

  logic [1:0] drained_sync;
  logic       buffer_select;
  logic       buffer_free;

  for (genvar b = 0; b < 2; b++) begin : g_drained_sync
    synchronizer u_drained_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (buffer_drained_toggle[b]),
      .q     (drained_sync[b])
    );
  end

  assign buffer_free = (buffer_full_toggle[buffer_select] == drained_sync[buffer_select]);

  // --------------------------------------------------------------------------
  // Frame start and slot capture
  // --------------------------------------------------------------------------

  logic                          busy;
  logic                          start;
  logic [SLOT_BITS-1:0]          slot;
  logic [15:0]                   sequence_number;
  logic [LANES-1:0]              pass;
  logic [LANES-1:0][7:0]         length;
  logic [7:0]                    max_length;
  logic [ADDR_BITS:0]            word_count;
  logic [15:0]                   frame_number;

  assign start = ~busy & merge_valid & buffer_free;

  // The fields are loaded in every idle cycle, so merge_valid does not fan
  // out to the capture registers. Lengths of erased lanes are forced to
  // zero here, and the payload loop needs no separate pass test.
  always_ff @(posedge clk) begin
    if (~busy) begin
      slot            <= merge_slot;
      sequence_number <= merge_seq;
      pass            <= merge_pass;
      for (int l = 0; l < LANES; l++) begin
        length[l] <= merge_length[l] & {8{merge_pass[l]}};
      end
    end
  end

  // Longest passed lane
  logic [7:0] max_low;
  logic [7:0] max_high;
  logic [7:0] max_all;

  assign max_low  = (length[1] > length[0]) ? length[1] : length[0];
  assign max_high = (length[3] > length[2]) ? length[3] : length[2];
  assign max_all  = (max_high > max_low) ? max_high : max_low;

  always_ff @(posedge clk) begin
    if (merge_take) begin
      max_length <= max_all;
      word_count <= {max_all, 2'b00} + 10'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue, one lane per cycle in frame order
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ISSUE_IDLE    = 2'd0,
    ISSUE_PAYLOAD = 2'd1,
    ISSUE_TRAILER = 2'd2,
    ISSUE_CRC     = 2'd3
  } issue_state_t;

  typedef enum logic [1:0] {
    KIND_PAYLOAD = 2'd0,
    KIND_TRAILER = 2'd1,
    KIND_CRC     = 2'd2
  } kind_t;

  issue_state_t issue_state;
  logic [7:0]   sample;
  logic [1:0]   lane;
  logic [7:0]   sample_next;
  logic         lane_active;
  logic         first_active;
  logic         last_slot;

  assign sample_next  = sample + 8'd1;
  assign lane_active  = (sample < length[lane]);
  assign first_active = merge_pass[0] & (merge_length[0] != 8'd0);
  assign last_slot    = (lane == 2'd3) & (sample_next == max_length);

  // Issue stage tag
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [1:0] issue_lane;
  logic       issue_read;

  // The first read is issued from the tracker's fields in the cycle the
  // slot is taken, to bound the latency from merge_valid to the first read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      sample      <= '0;
      lane        <= '0;
      lane_read   <= '0;
      lane_addr   <= '0;
      issue_valid <= 1'b0;
      issue_kind  <= KIND_PAYLOAD;
      issue_lane  <= '0;
      issue_read  <= 1'b0;
    end else begin
      lane_read   <= '0;
      issue_valid <= 1'b0;

      case (issue_state)
        ISSUE_IDLE: begin
          lane_read[0] <= start & first_active;
          lane_addr    <= {merge_slot, {OFFSET_BITS{1'b0}}};
          issue_valid  <= start;
          issue_kind   <= KIND_PAYLOAD;
          issue_lane   <= 2'd0;
          issue_read   <= first_active;
          sample       <= '0;
          lane         <= 2'd1;
          if (start) begin
            issue_state <= ISSUE_PAYLOAD;
          end
        end

        ISSUE_PAYLOAD: begin
          lane_read[lane] <= lane_active;
          lane_addr       <= {slot, sample[OFFSET_BITS-1:0]};
          issue_valid     <= 1'b1;
          issue_kind      <= KIND_PAYLOAD;
          issue_lane      <= lane;
          issue_read      <= lane_active;
          lane            <= lane + 2'd1;
          if (lane == 2'd3) begin
            sample <= sample_next;
          end
          if (last_slot) begin
            issue_state <= ISSUE_TRAILER;
          end
        end

        ISSUE_TRAILER: begin
          issue_valid <= 1'b1;
          issue_kind  <= KIND_TRAILER;
          issue_state <= ISSUE_CRC;
        end

        default: begin
          issue_valid <= 1'b1;
          issue_kind  <= KIND_CRC;
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tag delay to the lane buffer read data
  // --------------------------------------------------------------------------

  logic       delay_valid;
  logic [1:0] delay_kind;
  logic [1:0] delay_lane;
  logic       delay_read;
  logic       select_valid;
  logic [1:0] select_kind;
  logic [1:0] select_lane;
  logic       select_read;
  logic       header_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid   <= 1'b0;
      delay_kind    <= KIND_PAYLOAD;
      delay_lane    <= '0;
      delay_read    <= 1'b0;
      select_valid  <= 1'b0;
      select_kind   <= KIND_PAYLOAD;
      select_lane   <= '0;
      select_read   <= 1'b0;
      merge_take    <= 1'b0;
      header_second <= 1'b0;
    end else begin
      delay_valid   <= issue_valid;
      delay_kind    <= issue_kind;
      delay_lane    <= issue_lane;
      delay_read    <= issue_read;
      select_valid  <= delay_valid;
      select_kind   <= delay_kind;
      select_lane   <= delay_lane;
      select_read   <= delay_read;
      merge_take    <= start;
      header_second <= merge_take;
    end
  end

  // --------------------------------------------------------------------------
  // Word select
  // --------------------------------------------------------------------------

  // The header words take the two write slots ahead of the first payload
  // word, which reaches this stage three cycles after the slot is taken.
  logic                 header_first;
  logic                 select_any;
  logic                 select_crc;
  logic [WORD_BITS-1:0] word_header0;
  logic [WORD_BITS-1:0] word_header1;
  logic [WORD_BITS-1:0] word_trailer;
  logic [WORD_BITS-1:0] word_payload;
  logic [WORD_BITS-1:0] word_data;
  logic [WORD_BITS-1:0] word;
  logic [31:0]          crc_next;

  assign header_first = merge_take;
  assign select_any   = header_first | header_second | select_valid;
  assign select_crc   = select_valid & (select_kind == KIND_CRC);

  assign word_header0 = {sequence_number, max_all, 4'b0000, ~pass};
  assign word_header1 = {length[3], length[2], length[1], length[0]};
  assign word_trailer = {frame_number, {(15 - ADDR_BITS){1'b0}}, word_count};
  assign word_payload = lane_data[select_lane] & {WORD_BITS{select_read}};

  always_comb begin
    if (header_first) begin
      word_data = word_header0;
    end else if (header_second) begin
      word_data = word_header1;
    end else if (select_kind == KIND_TRAILER) begin
      word_data = word_trailer;
    end else begin
      word_data = word_payload;
    end
  end

  assign word = select_crc ? crc_next : word_data;

  // --------------------------------------------------------------------------
  // Output buffer write and CRC
  // --------------------------------------------------------------------------

  // With a 32-bit word the step depends on state XOR word only, so each
  // CRC bit is written as one XOR over the bits of that sum that feed it.
  // The bitwise loop of crc32_word synthesizes to a deep XOR chain, this
  // form to a balanced tree.
  function automatic logic [31:0] crc_taps(input logic [4:0] bit_index);
    logic [31:0] taps;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column  = crc32_word(32'd1 << j, 32'd0);
      taps[j] = column[bit_index];
    end
    return taps;
  endfunction

  logic        write_valid;
  logic        write_last;
  logic [31:0] crc;
  logic [31:0] crc_sum;

  assign crc_sum = crc ^ out_data;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [31:0] TAPS = crc_taps(5'(i));
    assign crc_next[i] = ^(crc_sum & TAPS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      out_write   <= '0;
      out_addr    <= '0;
    end else begin
      write_valid <= select_any;
      write_last  <= select_crc;
      out_write   <= '0;
      if (select_any) begin
        out_write[buffer_select] <= 1'b1;
        if (header_first) begin
          out_addr <= '0;
        end else begin
          out_addr <= out_addr + 1'b1;
        end
      end
    end
  end

  // Loaded in every cycle and qualified by out_write
  always_ff @(posedge clk) begin
    out_data <= word;
  end

  // The CRC word itself is the last write and is never folded in
  always_ff @(posedge clk) begin
    if (~busy) begin
      crc <= CRC_INIT;
    end else if (write_valid & ~write_last) begin
      crc <= crc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Frame completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      buffer_select      <= 1'b0;
      buffer_full_toggle <= '0;
      buffer_words       <= '0;
      frame_number       <= '0;
      merge_done         <= 1'b0;
      frame_event        <= 1'b0;
    end else begin
      merge_done  <= 1'b0;
      frame_event <= 1'b0;

      if (start) begin
        busy <= 1'b1;
      end

      if (write_valid & write_last) begin
        busy                              <= 1'b0;
        buffer_select                     <= ~buffer_select;
        buffer_full_toggle[buffer_select] <= ~buffer_full_toggle[buffer_select];
        buffer_words[buffer_select]       <= word_count;
        frame_number                      <= frame_number + 16'd1;
        merge_done                        <= 1'b1;
        frame_event                       <= 1'b1;
      end
    end
  end

endmodule
