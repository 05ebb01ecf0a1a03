// ============================================================================
// host_port.sv
// Output buffer drain as 16-bit halves to the host
// ============================================================================

module host_port
  import bologna_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_mode,

  // Handover from the merge engine
  input  logic [1:0]                 buffer_full_toggle,
  input  logic [1:0][ADDR_BITS:0]    buffer_words,
  output logic [1:0]                 buffer_drained_toggle,

  // Output buffer reads, data two cycles after the request
  output logic [1:0]                 read_enable,
  output logic [ADDR_BITS-1:0]       read_addr,
  input  logic [1:0][WORD_BITS-1:0] read_data,

  // BIST result from the core clock
  input  logic                       bist_done,
  input  logic                       bist_fail,

  // Host pins
  output logic [15:0]                host_data,
  output logic                       host_valid,
  output logic                       host_sof,
  input  logic                       host_ready
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [1:0] full_sync;
  logic       bist_done_sync;
  logic       bist_fail_sync;

  for (genvar b = 0; b < 2; b++) begin : g_full_sync
    synchronizer u_full_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (buffer_full_toggle[b]),
      .q     (full_sync[b])
    );
  end

  synchronizer u_bist_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (bist_done_sync)
  );

  synchronizer u_bist_fail_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_fail),
    .q     (bist_fail_sync)
  );

  // --------------------------------------------------------------------------
  // Prefetch queue
  // --------------------------------------------------------------------------

  // Two words cover the two-cycle read latency at one word per two cycles,
  // because a pop frees its place for a read issued in the same cycle.
  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue_word;
  logic [QUEUE_DEPTH-1:0]                queue_first;
  logic [QUEUE_DEPTH-1:0]                queue_last;
  logic                                  queue_write_pointer;
  logic                                  queue_read_pointer;
  logic [1:0]                            queue_count;
  logic                                  queue_push;
  logic                                  queue_pop;
  logic [WORD_BITS-1:0]                  head_word;
  logic                                  head_first;
  logic                                  head_last;

  assign head_word  = queue_word[queue_read_pointer];
  assign head_first = queue_first[queue_read_pointer];
  assign head_last  = queue_last[queue_read_pointer];

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic                 reading;
  logic                 read_buffer;
  logic [1:0]           read_toggle;
  logic [ADDR_BITS-1:0] read_index;
  logic [ADDR_BITS:0]   read_words;
  logic [ADDR_BITS:0]   read_index_next;
  logic                 read_last;
  logic                 read_start;
  logic [2:0]           credits_used;
  logic                 read_issue;

  // Request stages, one per cycle of read latency; read_data holds the
  // word while it is in the arrive stage.
  logic       request_valid;
  logic       request_buffer;
  logic       request_first;
  logic       request_last;
  logic       pending_valid;
  logic       pending_buffer;
  logic       pending_first;
  logic       pending_last;
  logic       arrive_valid;
  logic       arrive_buffer;
  logic       arrive_first;
  logic       arrive_last;

  // A buffer is read once per frame: its read toggle flips when the last
  // read is issued, ahead of the drained toggle.
  assign read_start      = ~reading & ~bist_mode & (full_sync[read_buffer] != read_toggle[read_buffer]);
  assign read_index_next = {1'b0, read_index} + 1'b1;
  assign read_last       = (read_index_next >= read_words);

  // host_ready reaches the issue decision only through the final gate
  assign credits_used = {1'b0, queue_count}
                      + {2'b00, request_valid}
                      + {2'b00, pending_valid}
                      + {2'b00, arrive_valid};
  assign read_issue   = reading
                      & ((credits_used < 3'(QUEUE_DEPTH))
                         | (queue_pop & (credits_used == 3'(QUEUE_DEPTH))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      read_buffer    <= 1'b0;
      read_toggle    <= '0;
      read_index     <= '0;
      read_words     <= '0;
      read_enable    <= '0;
      read_addr      <= '0;
      request_valid  <= 1'b0;
      request_buffer <= 1'b0;
      request_first  <= 1'b0;
      request_last   <= 1'b0;
    end else begin
      read_enable   <= '0;
      request_valid <= read_issue;

      if (read_start) begin
        reading    <= 1'b1;
        read_index <= '0;
        read_words <= buffer_words[read_buffer];
      end

      if (read_issue) begin
        read_enable[read_buffer] <= 1'b1;
        read_addr                <= read_index;
        request_buffer           <= read_buffer;
        request_first            <= (read_index == '0);
        request_last             <= read_last;
        read_index               <= read_index_next[ADDR_BITS-1:0];
        if (read_last) begin
          reading                  <= 1'b0;
          read_buffer              <= ~read_buffer;
          read_toggle[read_buffer] <= ~read_toggle[read_buffer];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_buffer <= 1'b0;
      pending_first  <= 1'b0;
      pending_last   <= 1'b0;
      arrive_valid   <= 1'b0;
      arrive_buffer  <= 1'b0;
      arrive_first   <= 1'b0;
      arrive_last    <= 1'b0;
    end else begin
      pending_valid  <= request_valid;
      pending_buffer <= request_buffer;
      pending_first  <= request_first;
      pending_last   <= request_last;
      arrive_valid   <= pending_valid;
      arrive_buffer  <= pending_buffer;
      arrive_first   <= pending_first;
      arrive_last    <= pending_last;
    end
  end

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------

  assign queue_push = arrive_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= '0;
      queue_first         <= '0;
      queue_last          <= '0;
    end else begin
      if (queue_push) begin
        queue_first[queue_write_pointer] <= arrive_first;
        queue_last[queue_write_pointer]  <= arrive_last;
        queue_write_pointer              <= ~queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_word[queue_write_pointer] <= read_data[arrive_buffer];
    end
  end

  // --------------------------------------------------------------------------
  // Host pins
  // --------------------------------------------------------------------------

  logic        lower_shown;
  logic        word_last;
  logic [15:0] lower_half;
  logic        take;
  logic        need_word;
  logic        drain_buffer;

  assign take      = host_valid & host_ready;
  assign need_word = ~host_valid | (take & lower_shown);
  assign queue_pop = need_word & (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_shown           <= 1'b0;
      word_last             <= 1'b0;
      drain_buffer          <= 1'b0;
      buffer_drained_toggle <= '0;
    end else begin
      if (queue_pop) begin
        lower_shown <= 1'b0;
        word_last   <= head_last;
      end else if (take) begin
        lower_shown <= 1'b1;
      end

      if (take & lower_shown & word_last) begin
        drain_buffer                        <= ~drain_buffer;
        buffer_drained_toggle[drain_buffer] <= ~buffer_drained_toggle[drain_buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lower_half <= head_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data  <= '0;
      host_valid <= 1'b0;
      host_sof   <= 1'b0;
    end else if (bist_mode) begin
      host_data  <= '0;
      host_valid <= bist_done_sync;
      host_sof   <= bist_fail_sync;
    end else if (queue_pop) begin
      host_data  <= head_word[31:16];
      host_valid <= 1'b1;
      host_sof   <= head_first;
    end else if (take & ~lower_shown) begin
      host_data  <= lower_half;
      host_sof   <= 1'b0;
    end else if (take) begin
      host_valid <= 1'b0;
      host_sof   <= 1'b0;
    end
  end

endmodule
