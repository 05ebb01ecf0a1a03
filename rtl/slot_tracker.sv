// ============================================================================
// slot_tracker.sv
// Chirp slot allocation, closing and replay queue
// ============================================================================

module slot_tracker
  import bologna_pkg::*;
#(
  parameter int SLOTS = 4,
  localparam int SLOT_BITS = (SLOTS == 8) ? 3 : 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,

  input  logic [LANES-1:0]                lane_enable,
  input  logic [15:0]                     timeout,

  // Header requests, one per lane, held until done
  input  logic [LANES-1:0]                header_valid,
  input  logic [LANES-1:0][15:0]          header_seq,
  output logic [LANES-1:0]                header_done,
  output logic [LANES-1:0]                header_grant,
  output logic [LANES-1:0][SLOT_BITS-1:0] header_slot,

  // Verdicts, one-cycle pulses
  input  logic [LANES-1:0]                verdict_valid,
  input  logic [LANES-1:0]                verdict_pass,
  input  logic [LANES-1:0][SLOT_BITS-1:0] verdict_slot,
  input  logic [LANES-1:0][15:0]          verdict_seq,
  input  logic [LANES-1:0][7:0]           verdict_length,

  // Oldest closed slot, to the merge engine
  output logic                            merge_valid,
  output logic [SLOT_BITS-1:0]            merge_slot,
  output logic [15:0]                     merge_seq,
  output logic [LANES-1:0]                merge_pass,
  output logic [LANES-1:0][7:0]           merge_length,
  input  logic                            merge_take,
  input  logic                            merge_done,

  // Counter events
  output logic [LANES-1:0]                erasure_event,
  output logic [LANES-1:0]                drop_event,
  output logic                            empty_slot_event,
  output logic [SLOTS-1:0]                slot_busy
);

  localparam int HISTORY   = 4;
  localparam int LANE_BITS = 2;

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_OPEN    = 2'd1;
  localparam logic [1:0] SLOT_CLOSED  = 2'd2;
  localparam logic [1:0] SLOT_MERGING = 2'd3;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Slot table
  logic [SLOTS-1:0][1:0]            state_q;
  logic [SLOTS-1:0][15:0]           seq_q;
  logic [SLOTS-1:0][LANES-1:0]      passed_q;
  logic [SLOTS-1:0][LANES-1:0]      claimed_q;
  logic [SLOTS-1:0][LANES-1:0][7:0] length_q;
  logic [SLOTS-1:0][15:0]           ticks_q;
  logic [SLOTS-1:0]                 expired_q;

  // Timer prescaler
  logic [3:0]                       prescale_q;
  logic                             tick_q;

  // Replay queue, oldest closed slot in entry 0
  logic [SLOTS-1:0][SLOT_BITS-1:0]  queue_q;
  logic [SLOT_BITS:0]               queued_q;

  // Slot being merged
  logic                             merging_valid_q;
  logic [SLOT_BITS-1:0]             merging_slot_q;

  // Release history, newest in entry 0
  logic [HISTORY-1:0]               history_valid_q;
  logic [HISTORY-1:0][15:0]         history_seq_q;

  // Header service: arbiter pick, then resolve
  logic [LANE_BITS-1:0]             last_lane_q;
  logic                             service_valid_q;
  logic [LANE_BITS-1:0]             service_lane_q;
  logic [15:0]                      service_seq_q;

  // --------------------------------------------------------------------------
  // Close
  // --------------------------------------------------------------------------

  // One slot closes per cycle, the lowest-numbered one due, so that the
  // replay queue takes one entry and every event output one pulse a cycle.
  logic [SLOTS-1:0]                 close_due;
  logic [SLOTS-1:0]                 closing;
  logic                             close_any;
  logic [SLOT_BITS-1:0]             close_slot;
  logic                             close_passed;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      close_due[k] = (state_q[k] == SLOT_OPEN) && (expired_q[k] || ((passed_q[k] | ~lane_enable) == '1));
    end
  end

  always_comb begin
    closing = '0;
    close_any = 1'b0;
    close_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (close_due[k] && !close_any) begin
        closing[k] = 1'b1;
        close_any = 1'b1;
        close_slot = SLOT_BITS'(k);
      end
    end
  end

  assign close_passed = |passed_q[close_slot];

  // --------------------------------------------------------------------------
  // Merge handshake
  // --------------------------------------------------------------------------

  logic                             take;
  logic                             release_done;
  logic                             release_flush;
  logic [SLOT_BITS-1:0]             head_slot;

  // A take while a slot is still MERGING is ignored, so that at most one
  // slot is MERGING even if the merge engine breaks the handshake.
  assign head_slot     = queue_q[0];
  assign release_done  = merge_done && merging_valid_q && !flush;
  assign take          = merge_take && merge_valid && !flush && (!merging_valid_q || release_done);
  assign release_flush = flush && merging_valid_q;

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 verdict_accept;
  logic [SLOTS-1:0][LANES-1:0]      verdict_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      verdict_accept[l] = verdict_valid[l]
                          && !flush
                          && (state_q[verdict_slot[l]] == SLOT_OPEN)
                          && !closing[verdict_slot[l]]
                          && (seq_q[verdict_slot[l]] == verdict_seq[l])
                          && claimed_q[verdict_slot[l]][l];
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        verdict_hit[k][l] = verdict_accept[l] && (verdict_slot[l] == SLOT_BITS'(k));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header resolve (second cycle of the service)
  // --------------------------------------------------------------------------

  // Closes and releases of this cycle take effect first. A slot that closes
  // with a passed lane is matched as late, and a slot that closes empty or
  // is released by merge_done is free for the header of the same cycle.
  logic                             resolve;
  logic [SLOTS-1:0]                 empty_close;
  logic [SLOTS-1:0]                 seq_match;
  logic [SLOTS-1:0]                 open_hit;
  logic                             hit_any;
  logic                             late;
  logic                             history_hit;
  logic [SLOTS-1:0]                 free_slot;
  logic [SLOTS-1:0]                 first_free;
  logic                             free_any;
  logic                             grant_open;
  logic                             grant;
  logic                             allocate;
  logic [SLOTS-1:0]                 target;
  logic [SLOT_BITS-1:0]             target_slot;

  assign resolve = service_valid_q && !flush;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      empty_close[k] = closing[k] && (passed_q[k] == '0);
      seq_match[k]   = (state_q[k] != SLOT_FREE) && !empty_close[k] && (seq_q[k] == service_seq_q);
      open_hit[k]    = seq_match[k] && (state_q[k] == SLOT_OPEN) && !closing[k];
      free_slot[k]   = (state_q[k] == SLOT_FREE)
                       || empty_close[k]
                       || (release_done && (merging_slot_q == SLOT_BITS'(k)));
    end
  end

  always_comb begin
    history_hit = 1'b0;
    for (int h = 0; h < HISTORY; h++) begin
      history_hit = history_hit || (history_valid_q[h] && (history_seq_q[h] == service_seq_q));
    end
  end

  always_comb begin
    first_free = '0;
    free_any = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (free_slot[k] && !free_any) begin
        first_free[k] = 1'b1;
        free_any = 1'b1;
      end
    end
  end

  always_comb begin
    grant_open = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      grant_open = grant_open || (open_hit[k] && !passed_q[k][service_lane_q] && !claimed_q[k][service_lane_q]);
    end
  end

  assign hit_any  = |open_hit;
  assign late     = |(seq_match & ~open_hit) || history_hit;
  assign allocate = resolve && !hit_any && !late && free_any;
  assign grant    = resolve && (hit_any ? grant_open : (!late && free_any));
  assign target   = hit_any ? open_hit : first_free;

  always_comb begin
    target_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (target[k]) begin
        target_slot = SLOT_BITS'(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot table update
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 service_onehot;

  always_comb begin
    service_onehot = '0;
    service_onehot[service_lane_q] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= '0;
      seq_q     <= '0;
      passed_q  <= '0;
      claimed_q <= '0;
      length_q  <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin

        // Verdicts
        for (int l = 0; l < LANES; l++) begin
          if (verdict_hit[k][l]) begin
            claimed_q[k][l] <= 1'b0;
            if (verdict_pass[l]) begin
              passed_q[k][l] <= 1'b1;
              length_q[k][l] <= verdict_length[l];
            end
          end
        end

        // Close
        if (closing[k]) begin
          claimed_q[k] <= '0;
          if (close_passed) begin
            state_q[k] <= SLOT_CLOSED;
          end else begin
            state_q[k] <= SLOT_FREE;
          end
        end

        // Take and release
        if (take && (head_slot == SLOT_BITS'(k))) begin
          state_q[k] <= SLOT_MERGING;
        end
        if ((release_done || release_flush) && (merging_slot_q == SLOT_BITS'(k))) begin
          state_q[k] <= SLOT_FREE;
        end

        // Flush
        if (flush) begin
          claimed_q[k] <= '0;
        end

        // Header grant, after the close or release of the same slot
        if (allocate && target[k]) begin
          state_q[k]   <= SLOT_OPEN;
          seq_q[k]     <= service_seq_q;
          passed_q[k]  <= '0;
          claimed_q[k] <= service_onehot;
        end else if (grant && target[k]) begin
          claimed_q[k][service_lane_q] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Timers
  // --------------------------------------------------------------------------

  logic [15:0]                      timeout_ticks;

  assign timeout_ticks = (timeout == 16'd0) ? 16'd1 : timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= '0;
      tick_q     <= 1'b0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      tick_q     <= (prescale_q == 4'hF);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_q   <= '0;
      expired_q <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (allocate && target[k]) begin
          ticks_q[k]   <= '0;
          expired_q[k] <= 1'b0;
        end else begin
          if (tick_q && (state_q[k] == SLOT_OPEN) && (ticks_q[k] != 16'hFFFF)) begin
            ticks_q[k] <= ticks_q[k] + 16'd1;
          end
          expired_q[k] <= (state_q[k] == SLOT_OPEN) && (ticks_q[k] >= timeout_ticks);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay queue and merging slot
  // --------------------------------------------------------------------------

  logic                             push;
  logic [SLOT_BITS:0]               push_index;

  assign push       = close_any && close_passed;
  assign push_index = take ? (queued_q - 1'b1) : queued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q  <= '0;
      queued_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && (push_index == (SLOT_BITS + 1)'(i))) begin
          queue_q[i] <= close_slot;
        end else if (take) begin
          if (i < SLOTS - 1) begin
            queue_q[i] <= queue_q[i + 1];
          end
        end
      end
      queued_q <= queued_q + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(take);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging_valid_q <= 1'b0;
      merging_slot_q  <= '0;
    end else begin
      if (take) begin
        merging_valid_q <= 1'b1;
        merging_slot_q  <= head_slot;
      end else if (release_done || release_flush) begin
        merging_valid_q <= 1'b0;
      end
    end
  end

  // A slot released by the flush abandoned its frame, so it stays out of
  // the history and a late lane of that chirp can still make a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid_q <= '0;
      history_seq_q   <= '0;
    end else if (release_done) begin
      history_valid_q <= {history_valid_q[HISTORY-2:0], 1'b1};
      history_seq_q   <= {history_seq_q[HISTORY-2:0], seq_q[merging_slot_q]};
    end
  end

  // --------------------------------------------------------------------------
  // Header arbiter (first cycle of the service)
  // --------------------------------------------------------------------------

  // A lane is skipped while its header is in the resolve stage or its done
  // pulse is out, because header_valid is still high in those cycles.
  logic [LANES-1:0]                 request;
  logic                             pick_valid;
  logic [LANE_BITS-1:0]             pick_lane;
  logic [LANE_BITS-1:0]             candidate;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = header_valid[l]
                   && !flush
                   && !header_done[l]
                   && !(service_valid_q && (service_lane_q == LANE_BITS'(l)));
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = '0;
    candidate = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = last_lane_q + LANE_BITS'(offset);
      if (request[candidate] && !pick_valid) begin
        pick_valid = 1'b1;
        pick_lane = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane_q     <= '0;
      service_valid_q <= 1'b0;
      service_lane_q  <= '0;
      service_seq_q   <= '0;
    end else begin
      service_valid_q <= pick_valid;
      if (pick_valid) begin
        last_lane_q    <= pick_lane;
        service_lane_q <= pick_lane;
        service_seq_q  <= header_seq[pick_lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done  <= '0;
      header_grant <= '0;
      header_slot  <= '0;
      drop_event   <= '0;
    end else begin
      header_done <= resolve ? service_onehot : '0;
      drop_event  <= (resolve && !grant) ? service_onehot : '0;
      if (resolve) begin
        header_grant[service_lane_q] <= grant;
        header_slot[service_lane_q]  <= target_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_event    <= '0;
      empty_slot_event <= 1'b0;
    end else begin
      erasure_event    <= push ? ~passed_q[close_slot] : '0;
      empty_slot_event <= close_any && !close_passed;
    end
  end

  assign merge_valid = (queued_q != '0);
  assign merge_slot  = head_slot;
  assign merge_seq   = seq_q[head_slot];
  assign merge_pass  = passed_q[head_slot];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merge_length[l] = passed_q[head_slot][l] ? length_q[head_slot][l] : 8'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_busy[k] = (state_q[k] != SLOT_FREE);
    end
  end

endmodule
