// ============================================================================
// tb_slot_tracker.sv
// Unit testbench of the slot tracker
// ============================================================================

`timescale 1ns / 1ps

module tb_slot_tracker;
  import bologna_pkg::*;

  localparam int SLOTS     = 4;
  localparam int SLOT_BITS = 2;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            flush = 1'b0;
  logic [LANES-1:0]                lane_enable = '1;
  logic [15:0]                     timeout = 16'hFFFF;
  logic [LANES-1:0]                header_valid = '0;
  logic [LANES-1:0][15:0]          header_seq = '0;
  logic [LANES-1:0]                header_done;
  logic [LANES-1:0]                header_grant;
  logic [LANES-1:0][SLOT_BITS-1:0] header_slot;
  logic [LANES-1:0]                verdict_valid = '0;
  logic [LANES-1:0]                verdict_pass = '0;
  logic [LANES-1:0][SLOT_BITS-1:0] verdict_slot = '0;
  logic [LANES-1:0][15:0]          verdict_seq = '0;
  logic [LANES-1:0][7:0]           verdict_length = '0;
  logic                            merge_valid;
  logic [SLOT_BITS-1:0]            merge_slot;
  logic [15:0]                     merge_seq;
  logic [LANES-1:0]                merge_pass;
  logic [LANES-1:0][7:0]           merge_length;
  logic                            merge_take = 1'b0;
  logic                            merge_done = 1'b0;
  logic [LANES-1:0]                erasure_event;
  logic [LANES-1:0]                drop_event;
  logic                            empty_slot_event;
  logic [SLOTS-1:0]                slot_busy;

  slot_tracker #(.SLOTS(SLOTS)) dut (.*);

  always #4.237 clk = ~clk;

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int checks;
  int failures;
  int cycle;

  int done_count [LANES];
  logic [LANES-1:0] last_grant;
  logic [LANES-1:0][SLOT_BITS-1:0] last_slot;
  int done_cycle [LANES];
  int drops [LANES];
  int erasures [LANES];
  int empties;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Inputs change and outputs are sampled at the falling edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #1;
    end
  endtask

  // Checker side: header_valid is held through the done cycle
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (int l = 0; l < LANES; l++) begin
      if (header_done[l]) begin
        if (!header_valid[l]) begin
          failures++;
          $display("FAIL cycle %0d: header_done for lane %0d without a header", cycle, l);
        end
        done_count[l]++;
        last_grant[l] = header_grant[l];
        last_slot[l] = header_slot[l];
        done_cycle[l] = cycle;
        header_valid[l] <= 1'b0;
      end
      if (drop_event[l]) begin
        drops[l]++;
      end
      if (erasure_event[l]) begin
        erasures[l]++;
      end
    end
    if (empty_slot_event) begin
      empties++;
    end
  end

  task automatic header(input int lane, input logic [15:0] seq);
    header_valid[lane] = 1'b1;
    header_seq[lane] = seq;
  endtask

  // Raise a header and wait for its done; returns the cycle count
  task automatic serve(input int lane, input logic [15:0] seq, output logic granted, output logic [SLOT_BITS-1:0] slot);
    int prior;
    int start;
    prior = done_count[lane];
    start = cycle;
    header(lane, seq);
    while (done_count[lane] == prior) begin
      step();
      if (cycle - start > 20) begin
        check(1'b0, $sformatf("header of lane %0d not served", lane));
        break;
      end
    end
    granted = last_grant[lane];
    slot = last_slot[lane];
  endtask

  task automatic verdict(input logic [LANES-1:0] lanes, input logic [LANES-1:0] pass,
                         input logic [LANES-1:0][SLOT_BITS-1:0] slot,
                         input logic [LANES-1:0][15:0] seq);
    verdict_valid = lanes;
    verdict_pass = pass;
    verdict_slot = slot;
    verdict_seq = seq;
    for (int l = 0; l < LANES; l++) begin
      verdict_length[l] = 8'(10 + l);
    end
    step();
    verdict_valid = '0;
  endtask

  task automatic verdict_one(input int lane, input logic pass, input logic [SLOT_BITS-1:0] slot, input logic [15:0] seq);
    logic [LANES-1:0] lanes;
    logic [LANES-1:0][SLOT_BITS-1:0] slots;
    logic [LANES-1:0][15:0] seqs;
    lanes = '0;
    lanes[lane] = 1'b1;
    slots = '0;
    slots[lane] = slot;
    seqs = '0;
    seqs[lane] = seq;
    verdict(lanes, pass ? lanes : '0, slots, seqs);
  endtask

  task automatic take();
    check(merge_valid, "merge_valid prior merge_take");
    merge_take = 1'b1;
    step();
    merge_take = 1'b0;
  endtask

  task automatic finish_merge();
    merge_done = 1'b1;
    step();
    merge_done = 1'b0;
  endtask

  // Take the head, check it and release it
  task automatic drain(input logic [15:0] seq, input logic [LANES-1:0] pass);
    check(merge_valid, $sformatf("frame for %0d waiting", seq));
    check(merge_seq == seq, $sformatf("frame sequence %0d, expected %0d", merge_seq, seq));
    check(merge_pass == pass, $sformatf("frame lanes %b, expected %b", merge_pass, pass));
    take();
    step(2);
    finish_merge();
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    flush = 1'b0;
    header_valid = '0;
    verdict_valid = '0;
    merge_take = 1'b0;
    merge_done = 1'b0;
    lane_enable = '1;
    timeout = 16'hFFFF;
    step(2);
    rst_n = 1'b1;
    step(2);
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (slot_busy != '0 && cycle - start < limit) begin
      step();
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  // Packet held by one (slot, lane) of a lane buffer
  typedef struct packed {
    logic        valid;
    logic        writing;
    logic        good;
    logic [15:0] chirp;
    logic [7:0]  length;
  } owner_t;

  logic                 random_on = 1'b0;
  owner_t               owner [SLOTS][LANES];
  int                   phase [LANES];
  int                   wait_cycles [LANES];
  logic [15:0]          packet_chirp [LANES];
  logic                 packet_good [LANES];
  logic [7:0]           packet_length [LANES];
  logic [SLOT_BITS-1:0] packet_slot [LANES];
  logic [15:0]          chirp_now;
  int                   chirp_timer;
  logic                 engine_busy;
  logic [SLOT_BITS-1:0] engine_slot;
  int                   engine_timer;
  int                   close_order [$];
  logic [SLOTS-1:0][1:0] state_seen;
  int                   frames;
  int                   grants;

  // Closing order, seen on the tracker's state
  always @(negedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (random_on && state_seen[k] == 2'd1 && dut.state_q[k] == 2'd2) begin
        close_order.push_back(k);
      end
    end
    state_seen = dut.state_q;
  end

  task automatic random_cycle();
    int pick;

    // Chirps advance and the lanes trail by up to two chirps
    chirp_timer++;
    if (chirp_timer >= 40) begin
      chirp_timer = 0;
      chirp_now++;
    end

    // Pulses of the previous cycle end
    verdict_valid = '0;
    merge_take = 1'b0;
    merge_done = 1'b0;

    // Flush: checkers and merge engine held in reset
    flush = ($urandom_range(0, 199) == 0);
    if (flush) begin
      for (int l = 0; l < LANES; l++) begin
        if (phase[l] == 2) begin
          owner[packet_slot[l]][l] = '0;
        end
        phase[l] = 0;
        header_valid[l] = 1'b0;
      end
      engine_busy = 1'b0;
      return;
    end

    if ($urandom_range(0, 299) == 0) begin
      lane_enable[$urandom_range(0, LANES - 1)] ^= 1'b1;
    end

    for (int l = 0; l < LANES; l++) begin
      case (phase[l])
        0: begin
          if (lane_enable[l] && $urandom_range(0, 9) == 0) begin
            packet_chirp[l] = chirp_now - 16'($urandom_range(0, 2));
            packet_good[l] = ($urandom_range(0, 9) != 0);
            packet_length[l] = 8'($urandom_range(1, 124));
            header(l, packet_good[l] ? packet_chirp[l] : packet_chirp[l] + 16'($urandom_range(1, 3)));
            phase[l] = 1;
          end
        end
        1: begin
          if (header_done[l]) begin
            if (header_grant[l]) begin
              grants++;
              packet_slot[l] = header_slot[l];
              check(!owner[header_slot[l]][l].writing, "two packets write one slot of a lane buffer");
              check(!(engine_busy && engine_slot == header_slot[l]) || state_seen[header_slot[l]] != 2'd3,
                    "slot granted while it is merged");
              owner[header_slot[l]][l] = '{valid: 1'b1, writing: 1'b1, good: packet_good[l],
                                           chirp: packet_chirp[l], length: packet_length[l]};
              wait_cycles[l] = $urandom_range(1, 60);
              phase[l] = 2;
            end else begin
              phase[l] = 0;
            end
          end
        end
        default: begin
          wait_cycles[l]--;
          if (wait_cycles[l] <= 0) begin
            verdict_valid[l] = 1'b1;
            verdict_pass[l] = packet_good[l] && ($urandom_range(0, 7) != 0);
            verdict_slot[l] = packet_slot[l];
            verdict_seq[l] = packet_good[l] ? packet_chirp[l] : header_seq[l];
            verdict_length[l] = packet_length[l];
            owner[packet_slot[l]][l].writing = 1'b0;
            owner[packet_slot[l]][l].good = verdict_pass[l];
            phase[l] = 0;
          end
        end
      endcase
    end

    // Merge engine
    if (engine_busy) begin
      engine_timer--;
      if (engine_timer <= 0) begin
        merge_done = 1'b1;
        engine_busy = 1'b0;
        frames++;
      end
    end
    if (!engine_busy && merge_valid && !merge_done && $urandom_range(0, 3) == 0) begin
      check(merge_pass != '0, "frame for an empty slot");
      check(close_order.size() != 0, "frame with no slot closed");
      if (close_order.size() != 0) begin
        pick = close_order.pop_front();
        check(merge_slot == SLOT_BITS'(pick), "frame out of closing order");
      end
      for (int l = 0; l < LANES; l++) begin
        if (merge_pass[l]) begin
          check(owner[merge_slot][l].valid && owner[merge_slot][l].good && !owner[merge_slot][l].writing &&
                owner[merge_slot][l].chirp == merge_seq && owner[merge_slot][l].length == merge_length[l],
                $sformatf("lane %0d of frame %0d holds its own packet of the chirp", l, merge_seq));
        end
      end
      merge_take = 1'b1;
      engine_busy = 1'b1;
      engine_slot = merge_slot;
      engine_timer = $urandom_range(1, 30);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic granted;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_b;
  int start;
  int prior [LANES];
  int prior_erasures [LANES];
  int prior_empties;

  initial begin
    checks = 0;
    failures = 0;
    cycle = 0;
    empties = 0;
    for (int l = 0; l < LANES; l++) begin
      done_count[l] = 0;
      drops[l] = 0;
      erasures[l] = 0;
    end

    // Full chirp: four lanes pass, slot closes, frame, release
    reset_dut();
    start = cycle;
    serve(0, 16'd5, granted, slot);
    check(granted && slot == 0, "first header opens slot 0");
    check(done_cycle[0] - start == 2, $sformatf("header service took %0d cycles", done_cycle[0] - start));
    for (int l = 1; l < LANES; l++) begin
      serve(l, 16'd5, granted, slot_b);
      check(granted && slot_b == 0, "later lanes join slot 0");
    end
    verdict(4'b1111, 4'b1111, '0, {16'd5, 16'd5, 16'd5, 16'd5});
    step();
    check(merge_valid && merge_slot == 0, "all-pass close queues slot 0");
    check(merge_length[2] == 8'd12, "length of lane 2 recorded");
    drain(16'd5, 4'b1111);
    step();
    check(slot_busy == '0, "slot free after merge_done");

    // Two lanes raise a header for a new chirp in one cycle
    reset_dut();
    header(0, 16'd12);
    header(1, 16'd12);
    step(5);
    check(done_count[0] == 2 && done_count[1] == 2, "both headers served");
    check(last_grant[0] && last_grant[1] && last_slot[0] == 0 && last_slot[1] == 0,
          "both lanes granted the same slot");
    check(done_cycle[0] == done_cycle[1] + 1, "served one cycle apart, lane 1 first");
    check(slot_busy == 4'b0001, "one slot opened");

    // Late verdict at a slot reused for the next chirp is ignored
    reset_dut();
    timeout = 16'd1;
    serve(0, 16'd7, granted, slot);
    check(granted && slot == 0, "lane 0 chirp 7 in slot 0");
    prior_empties = empties;
    wait_idle(60);
    check(slot_busy == '0 && empties == prior_empties + 1, "slot 0 timed out empty");
    timeout = 16'hFFFF;
    serve(1, 16'd8, granted, slot);
    check(granted && slot == 0, "lane 1 chirp 8 reuses slot 0");
    verdict_one(0, 1'b1, 2'd0, 16'd7);
    verdict_one(1, 1'b1, 2'd0, 16'd8);
    lane_enable = 4'b0010;
    step(2);
    check(merge_valid && merge_pass == 4'b0010, "late verdict of chirp 7 ignored");
    lane_enable = '1;

    // Late verdict at a slot reopened for its own chirp is ignored
    reset_dut();
    timeout = 16'd1;
    serve(0, 16'd3, granted, slot);
    wait_idle(60);
    timeout = 16'hFFFF;
    serve(1, 16'd3, granted, slot);
    check(granted && slot == 0, "chirp 3 reopens slot 0");
    verdict_one(0, 1'b1, 2'd0, 16'd3);
    lane_enable = 4'b0001;
    step(2);
    check(!merge_valid && slot_busy == 4'b0001, "verdict without a claim ignored");
    lane_enable = '1;

    // Header after release is dropped through the history
    reset_dut();
    serve(0, 16'd9, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd9);
    prior_erasures = erasures;
    lane_enable = 4'b0001;
    step(2);
    lane_enable = '1;
    check(erasures[0] == prior_erasures[0] && erasures[1] == prior_erasures[1] + 1 &&
          erasures[3] == prior_erasures[3] + 1, "erasure events at close");
    drain(16'd9, 4'b0001);
    prior[1] = drops[1];
    serve(1, 16'd9, granted, slot);
    step();
    check(!granted && drops[1] == prior[1] + 1, "late header of chirp 9 dropped");
    check(slot_busy == '0, "no slot opened for a released chirp");

    // Slot closing with no passed lane leaves no frame
    reset_dut();
    timeout = 16'd1;
    serve(2, 16'd14, granted, slot);
    verdict_one(2, 1'b0, slot, 16'd14);
    prior_empties = empties;
    prior_erasures = erasures;
    wait_idle(60);
    check(empties == prior_empties + 1 && !merge_valid, "empty slot released without frame");
    check(erasures == prior_erasures, "no erasure event for an empty slot");

    // Header for a slot that closes in the same cycle is dropped
    reset_dut();
    lane_enable = 4'b0011;
    serve(0, 16'd20, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd20);
    prior[1] = drops[1];
    header(1, 16'd20);
    step();
    lane_enable = 4'b0001;
    step();
    lane_enable = '1;
    step(2);
    check(!last_grant[1] && drops[1] == prior[1] + 1, "header dropped at a closing slot");
    check(merge_valid && merge_pass == 4'b0001, "slot closed with lane 0 only");

    // Header for a slot that closes empty in the same cycle reopens the chirp
    reset_dut();
    serve(0, 16'd21, granted, slot);
    prior[1] = drops[1];
    prior_empties = empties;
    header(1, 16'd21);
    step();
    lane_enable = 4'b0000;
    step();
    lane_enable = 4'b0010;
    step(2);
    check(last_grant[1] && last_slot[1] == 0 && drops[1] == prior[1], "header reopens chirp 21 in slot 0");
    check(empties == prior_empties + 1, "empty close counted");
    check(slot_busy == 4'b0001 && !merge_valid, "slot 0 open again");
    verdict_one(0, 1'b1, 2'd0, 16'd21);
    verdict_one(1, 1'b1, 2'd0, 16'd21);
    step();
    check(merge_valid && merge_pass == 4'b0010, "claim of lane 0 ended with the empty close");
    lane_enable = '1;

    // Verdicts of four lanes in one cycle, one of them failing
    reset_dut();
    for (int l = 0; l < LANES; l++) begin
      serve(l, 16'd33, granted, slot);
    end
    verdict(4'b1111, 4'b1011, '0, {16'd33, 16'd33, 16'd33, 16'd33});
    check(!merge_valid, "lane 2 still missing");
    serve(2, 16'd33, granted, slot);
    check(granted, "lane 2 granted again after its fail verdict");
    verdict_one(2, 1'b1, slot, 16'd33);
    step();
    check(merge_valid && merge_pass == 4'b1111, "four passes applied");

    // Verdict in the cycle its slot closes is ignored
    reset_dut();
    serve(0, 16'd44, granted, slot);
    serve(1, 16'd44, granted, slot);
    lane_enable = 4'b0001;
    verdict_one(0, 1'b1, slot, 16'd44);
    prior_erasures = erasures;
    verdict_one(1, 1'b1, slot, 16'd44);
    lane_enable = '1;
    step();
    check(merge_valid && merge_pass == 4'b0001, "verdict at the closing slot ignored");
    check(erasures[1] == prior_erasures[1] + 1, "erasure of lane 1 reported");

    // Grant of one lane and verdict of another for one slot in one cycle
    reset_dut();
    serve(0, 16'd46, granted, slot);
    header(1, 16'd46);
    step();
    verdict_one(0, 1'b0, slot, 16'd46);
    step(2);
    check(last_grant[1], "lane 1 granted");
    serve(0, 16'd46, granted, slot);
    check(granted, "claim of lane 0 cleared by its verdict in the grant cycle");

    // merge_done and a header for its chirp in one cycle
    reset_dut();
    serve(0, 16'd30, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd30);
    lane_enable = 4'b0001;
    step(2);
    lane_enable = '1;
    take();
    prior[1] = drops[1];
    header(1, 16'd30);
    step();
    merge_done = 1'b1;
    step();
    merge_done = 1'b0;
    step(2);
    check(!last_grant[1] && drops[1] == prior[1] + 1, "header at the MERGING slot dropped");
    serve(3, 16'd30, granted, slot);
    check(!granted, "later header of chirp 30 dropped through the history");

    // Allocation in the cycle of merge_done takes the released slot
    reset_dut();
    serve(0, 16'd34, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd34);
    lane_enable = 4'b0001;
    step(2);
    lane_enable = '1;
    take();
    header(2, 16'd35);
    step();
    merge_done = 1'b1;
    step();
    merge_done = 1'b0;
    step(2);
    check(last_grant[2] && last_slot[2] == 0, "new chirp takes the slot released in the same cycle");
    check(slot_busy == 4'b0001, "slot 0 open for chirp 35");

    // Verdict and next header of one lane in one cycle
    reset_dut();
    serve(0, 16'd40, granted, slot);
    header(0, 16'd40);
    verdict_one(0, 1'b0, slot, 16'd40);
    step(3);
    check(last_grant[0] && last_slot[0] == slot, "header after a fail verdict granted");

    // Repeated header of a lane that passed (corrupted sequence number)
    reset_dut();
    serve(0, 16'd50, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd50);
    prior[0] = drops[0];
    serve(0, 16'd50, granted, slot_b);
    check(!granted && drops[0] == prior[0] + 1, "second header of a passed lane dropped");

    // No free slot
    reset_dut();
    for (int s = 0; s < SLOTS; s++) begin
      serve(0, 16'(60 + s), granted, slot);
      check(granted && slot == SLOT_BITS'(s), "slots fill lowest first");
    end
    serve(1, 16'd70, granted, slot);
    check(!granted, "header dropped with no free slot");

    // Frames leave in closing order
    reset_dut();
    serve(0, 16'd80, granted, slot);
    serve(0, 16'd81, granted, slot_b);
    verdict_one(0, 1'b1, slot_b, 16'd81);
    verdict_one(1, 1'b0, slot_b, 16'd81);
    lane_enable = 4'b0001;
    step(2);
    check(merge_valid && merge_seq == 16'd81, "slot 1 closed first");
    lane_enable = '1;
    serve(1, 16'd80, granted, slot);
    verdict_one(1, 1'b1, slot, 16'd80);
    lane_enable = 4'b0010;
    step(2);
    lane_enable = '1;
    drain(16'd81, 4'b0001);
    drain(16'd80, 4'b0010);

    // Two slots due in one cycle close in slot order, one per cycle
    reset_dut();
    serve(0, 16'd84, granted, slot);
    serve(0, 16'd85, granted, slot_b);
    verdict_one(0, 1'b1, slot, 16'd84);
    verdict_one(0, 1'b1, slot_b, 16'd85);
    prior_erasures = erasures;
    lane_enable = 4'b0001;
    step();
    check(slot_busy == 4'b0011 && merge_valid && merge_slot == 0, "slot 0 closed first");
    step();
    lane_enable = '1;
    check(erasures[1] == prior_erasures[1] + 2, "erasures of both closes counted");
    drain(16'd84, 4'b0001);
    drain(16'd85, 4'b0001);

    // Close, merge_take and merge_done in one cycle
    reset_dut();
    serve(0, 16'd86, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd86);
    serve(0, 16'd87, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd87);
    serve(1, 16'd88, granted, slot);
    check(granted && slot == 2, "chirp 88 in slot 2");
    verdict_one(1, 1'b1, slot, 16'd88);
    lane_enable = 4'b0001;
    step(2);
    take();
    check(merge_valid && merge_slot == 1, "slot 1 at the head");
    lane_enable = 4'b0010;
    merge_take = 1'b1;
    merge_done = 1'b1;
    step();
    merge_take = 1'b0;
    merge_done = 1'b0;
    lane_enable = '1;
    check(slot_busy == 4'b0110, "slot 0 released, slot 1 merging, slot 2 closed");
    check(merge_valid && merge_slot == 2 && merge_seq == 16'd88, "slot 2 queued");
    serve(2, 16'd86, granted, slot);
    check(!granted, "chirp 86 in the history");
    finish_merge();
    drain(16'd88, 4'b0010);

    // Every lane disabled: every OPEN slot closes, one per cycle
    reset_dut();
    for (int s = 0; s < 3; s++) begin
      serve(s, 16'(120 + s), granted, slot);
    end
    prior_empties = empties;
    lane_enable = 4'b0000;
    step();
    check(slot_busy == 4'b0110, "slot 0 closed first");
    step();
    check(slot_busy == 4'b0100, "slot 1 closed next");
    step();
    check(slot_busy == 4'b0000, "slot 2 closed last");
    step();
    lane_enable = '1;
    check(empties == prior_empties + 3, "three empty slots counted");

    // Flush: claims cleared, MERGING slot released without history,
    // OPEN and CLOSED slots kept, headers not served
    reset_dut();
    serve(0, 16'd90, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd90);
    serve(0, 16'd91, granted, slot);
    verdict_one(0, 1'b1, slot, 16'd91);
    lane_enable = 4'b0001;
    step(2);
    lane_enable = '1;
    take();
    serve(1, 16'd92, granted, slot);
    check(granted && slot == 2, "chirp 92 in slot 2");
    flush = 1'b1;
    header(2, 16'd92);
    prior[2] = done_count[2];
    step(4);
    check(done_count[2] == prior[2], "no header served during flush");
    header_valid[2] = 1'b0;
    flush = 1'b0;
    step();
    check(slot_busy == 4'b0110, "MERGING slot 0 released, slots 1 and 2 kept");
    verdict_one(1, 1'b1, 2'd2, 16'd92);
    serve(2, 16'd92, granted, slot);
    check(granted && slot == 2, "lane 2 joins slot 2 after the flush");
    verdict_one(2, 1'b1, slot, 16'd92);
    lane_enable = 4'b0100;
    step(2);
    lane_enable = '1;
    drain(16'd91, 4'b0001);
    drain(16'd92, 4'b0100);
    serve(3, 16'd90, granted, slot);
    check(granted, "chirp of the abandoned frame is not in the history");

    // Timer: TIMEOUT ticks of 16 cycles
    reset_dut();
    timeout = 16'd3;
    start = cycle;
    serve(0, 16'd100, granted, slot);
    while (slot_busy != '0 && cycle - start < 200) begin
      step();
    end
    check(cycle - start >= 16 * 2 + 5 && cycle - start <= 16 * 3 + 4,
          $sformatf("timeout of 3 closed after %0d cycles", cycle - start));

    // TIMEOUT = 0 behaves as 1
    reset_dut();
    timeout = 16'd0;
    start = cycle;
    serve(0, 16'd101, granted, slot);
    while (slot_busy != '0 && cycle - start < 200) begin
      step();
    end
    check(cycle - start >= 5 && cycle - start <= 16 + 4,
          $sformatf("timeout of 0 closed after %0d cycles", cycle - start));

    // Round robin among four lanes
    reset_dut();
    for (int l = 0; l < LANES; l++) begin
      prior[l] = done_count[l];
      header(l, 16'd110);
    end
    step(7);
    for (int l = 0; l < LANES; l++) begin
      check(done_count[l] == prior[l] + 1, $sformatf("lane %0d served once", l));
    end
    check(done_cycle[2] == done_cycle[1] + 1 && done_cycle[3] == done_cycle[2] + 1 &&
          done_cycle[0] == done_cycle[3] + 1, "one header per cycle in round-robin order");

    // Random traffic with ownership, data and order checks
    reset_dut();
    timeout = 16'd4;
    chirp_now = 16'hFFF0;
    chirp_timer = 0;
    engine_busy = 1'b0;
    frames = 0;
    grants = 0;
    prior_empties = empties;
    for (int k = 0; k < SLOTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        owner[k][l] = '0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      phase[l] = 0;
    end
    random_on = 1'b1;
    repeat (200000) begin
      random_cycle();
      step();
    end
    random_on = 1'b0;
    $display("random traffic: %0d grants, %0d frames, %0d empty slots", grants, frames, empties - prior_empties);
    check(frames > 1000 && empties - prior_empties > 100, "random traffic reached frames and empty slots");

    $display("slot_tracker: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "slot_tracker testbench failed");
    end
    $finish;
  end

endmodule
