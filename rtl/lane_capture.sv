// ============================================================================
// lane_capture.sv
// Lane nibble packing into flagged 32-bit words
// ============================================================================

module lane_capture
  import bologna_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lane_enable,
  input  logic [3:0]           data,
  input  logic                 frame,
  output logic                 fifo_write,
  output logic [FIFO_BITS-1:0] fifo_data,
  input  logic                 fifo_full
);

  // --------------------------------------------------------------------------
  // Pin registers and lane enable
  // --------------------------------------------------------------------------

  logic [3:0] data_q;
  logic       frame_q;
  logic       frame_d;
  logic       enable_sync;

  // Frame resets high, so a packet already running when reset ends is
  // not taken for a rising edge. Capture begins after the first low sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= 1'b1;
      frame_d <= 1'b1;
    end else begin
      frame_q <= frame;
      frame_d <= frame_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_enable),
    .q     (enable_sync)
  );

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  logic       active;
  logic       header_next;
  logic [2:0] nibble_count;
  logic       begin_packet;
  logic       take_nibble;
  logic       finish;
  logic       word_done;

  assign begin_packet = frame_q & ~frame_d & enable_sync;
  assign take_nibble  = frame_q & (active | begin_packet);
  assign finish       = ~frame_q & active;
  assign word_done    = take_nibble & (nibble_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      header_next  <= 1'b0;
      nibble_count <= 3'd0;
    end else begin
      if (begin_packet) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (begin_packet) begin
        header_next <= 1'b1;
      end else if (word_done) begin
        header_next <= 1'b0;
      end

      if (take_nibble) begin
        nibble_count <= nibble_count + 3'd1;
      end else if (finish) begin
        nibble_count <= 3'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word packing and hold register
  // --------------------------------------------------------------------------

  logic [27:0] word_shift;
  logic [31:0] held_word;
  logic        held_valid;
  logic        held_start;

  always_ff @(posedge clk) begin
    if (take_nibble) begin
      word_shift <= {word_shift[23:0], data_q};
    end

    if (word_done) begin
      held_word  <= {word_shift, data_q};
      held_start <= header_next;
    end
  end

  // The completed word stays here until the next word completes or frame
  // falls, so the entry that ends the packet can still be flagged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (word_done) begin
      held_valid <= 1'b1;
    end else if (finish) begin
      held_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO push
  // --------------------------------------------------------------------------

  logic push;
  logic entry_start;
  logic entry_error;
  logic lost_entry;

  assign push        = (word_done & held_valid) | finish;

  // A packet that ends inside its first word leaves only an error entry,
  // whose word is not defined.
  assign entry_start = held_valid ? held_start : 1'b1;
  assign entry_error = lost_entry | (finish & (nibble_count != 3'd0));

  assign fifo_write = push & ~fifo_full;
  assign fifo_data  = {entry_start, finish, entry_error, held_word};

  // Overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_entry <= 1'b0;
    end else if (push) begin
      lost_entry <= fifo_full;
    end
  end

endmodule
