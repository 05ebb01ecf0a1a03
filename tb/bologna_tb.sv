// ============================================================================
// bologna_tb.sv
// Self-checking chip testbench, one test per run
// ============================================================================

`timescale 1ns / 1ps

module bologna_tb;
  import bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each clock starts at its own offset, so no two of them keep a fixed
  // phase.
  realtime core_period;
  realtime func_core_period;
  realtime board_period;
  realtime board_phase;
  realtime core_phase;
  bit      core_running;

  logic    core_clk_pin;
  logic    board_clk_pin;
  longint  board_edge;

  initial begin
    func_core_period = 8.474;
    void'($value$plusargs("period_ns=%f", func_core_period));
    core_period  = func_core_period;
    board_period = 40.0;
    board_phase  = 3.1;
    core_phase   = 1.37;
    core_running = 1;
  end

  initial begin
    core_clk_pin = 1'b0;
    #(core_phase);
    forever begin
      core_clk_pin = core_running;
      #(core_period / 2.0);
      core_clk_pin = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    board_clk_pin = 1'b0;
    #(board_phase);
    forever begin
      board_clk_pin = 1'b1;
      #(board_period / 2.0);
      board_clk_pin = 1'b0;
      #(board_period / 2.0);
    end
  end

  initial begin
    board_edge = -1;
  end

  always @(posedge board_clk_pin) begin
    board_edge <= board_edge + 1;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic rst_n_pin;
  logic test_mode_pin;
  logic scan_enable_pin;
  logic bist_mode_pin;

  // board_clk_pin also paces the lane and host models; the chip's pin is
  // held low in shift and capture, where the chip does not use it
  bit         board_clk_on;

  wire        core_clk    = core_clk_pin;
  wire        board_clk   = board_clk_pin & board_clk_on;
  wire        rst_n       = rst_n_pin;
  wire        test_mode   = test_mode_pin;
  wire        scan_enable = scan_enable_pin;
  wire        bist_mode   = bist_mode_pin;
  wire [3:0]  lane0_data;
  wire        lane0_frame;
  wire [3:0]  lane1_data;
  wire        lane1_frame;
  wire [3:0]  lane2_data;
  wire        lane2_frame;
  wire [3:0]  lane3_data;
  wire        lane3_frame;
  wire [15:0] host_data;
  wire        host_valid;
  wire        host_sof;
  wire        host_ready;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  // rst_n falls at 1 ns with spi_cs_n low, before any clock edge. The SPI
  // target's reset then falls as well, so its flip-flops are reset in a
  // simulation that starts from random values, where a reset held low from
  // time zero gives no edge and spi_sck does not run.
  initial begin
    rst_n_pin       = 1'b1;
    test_mode_pin   = 1'b0;
    scan_enable_pin = 1'b0;
    bist_mode_pin   = 1'b0;
    board_clk_on    = 1'b1;
    #(0.5);
    u_spi.hold_select(1);
    #(0.5);
    rst_n_pin = 1'b0;
    #(0.2);
    u_spi.hold_select(0);
  end

  bologna dut (
    .lane0_data  (lane0_data),
    .lane0_frame (lane0_frame),
    .lane1_data  (lane1_data),
    .lane1_frame (lane1_frame),
    .lane2_data  (lane2_data),
    .lane2_frame (lane2_frame),
    .lane3_data  (lane3_data),
    .lane3_frame (lane3_frame),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_sof    (host_sof),
    .host_ready  (host_ready),
    .core_clk    (core_clk),
    .board_clk   (board_clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .bist_mode   (bist_mode)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================
  lane_driver #(.LANE(0)) u_lane0 (.board_clk(board_clk_pin), .board_edge(board_edge), .data(lane0_data), .frame(lane0_frame));
  lane_driver #(.LANE(1)) u_lane1 (.board_clk(board_clk_pin), .board_edge(board_edge), .data(lane1_data), .frame(lane1_frame));
  lane_driver #(.LANE(2)) u_lane2 (.board_clk(board_clk_pin), .board_edge(board_edge), .data(lane2_data), .frame(lane2_frame));
  lane_driver #(.LANE(3)) u_lane3 (.board_clk(board_clk_pin), .board_edge(board_edge), .data(lane3_data), .frame(lane3_frame));

  spi_driver u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  host_monitor u_host (
    .board_clk  (board_clk_pin),
    .board_edge (board_edge),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_sof   (host_sof),
    .host_ready (host_ready)
  );

  reference_model_pkg::reference_model u_model = new();

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int      slots;
  int      max_length;
  int      errors;
  string   test_name;
  int      frames_seen;
  bit      measuring;
  longint  drain_cycles;
  longint  drain_words;
  int      lanes_passed;
  longint  previous_last_cycle;
  realtime previous_last_time;
  int      gap_longest;
  int      gaps_checked;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0t %s: %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Glue between pins, model and checks
  // ==========================================================================
  function automatic void forward_started(ref lane_packet queue[$]);
    while (queue.size() > 0) begin
      u_model.add_packet(queue.pop_front());
    end
  endfunction

  function automatic void handle_frame(frame_record seen);
    frame_record want;
    longint gap;
    want = u_model.check_frame(seen);
    if (u_model.verbose) begin
      $display("%0t host: frame of chirp %04h, %0d words, edges %0d to %0d%s", $realtime,
               (seen.words.size() > 0) ? seen.words[0][31:16] : 16'h0, seen.words.size(),
               seen.first_cycle, seen.last_cycle, seen.truncated ? ", cut by a reset" : "");
    end
    if (seen.truncated) begin
      return;
    end
    frames_seen++;
    if (want != null && seen.first_time < want.first_time) begin
      fail($sformatf("frame of chirp %04h starts at %0.1f ns, before it can have been written (%0.1f ns)",
                     want.sequence_value, seen.first_time, want.first_time));
    end
    if (measuring) begin
      drain_cycles += seen.last_cycle - seen.first_cycle + 1;
      drain_words  += seen.words.size();
      for (int lane = 0; lane < 4; lane++) begin
        if (!seen.words[0][lane]) begin
          lanes_passed++;
        end
      end
    end
    // A frame already written when the one before ends follows within
    // four cycles, if host_ready stayed high in between
    if (want != null && previous_last_cycle >= 0 && u_host.ready_low_edge < previous_last_cycle) begin
      gap = seen.first_cycle - previous_last_cycle - 1;
      if (want.last_time + 4 * board_period < previous_last_time) begin
        gaps_checked++;
        if (gap > gap_longest) begin
          gap_longest = int'(gap);
        end
        if (gap > 4) begin
          fail($sformatf("host_valid low for %0d cycles between frames with the next frame waiting", gap));
        end
      end
    end
    previous_last_cycle = seen.last_cycle;
    previous_last_time  = seen.last_time;
  endfunction

  // The model follows the lanes only where it can predict the frames
  bit model_on;

  always @(posedge board_clk_pin) begin
    if (model_on) begin
      forward_started(u_lane0.started);
      forward_started(u_lane1.started);
      forward_started(u_lane2.started);
      forward_started(u_lane3.started);
      u_model.advance($realtime);
    end
    while (u_host.done.size() > 0) begin
      handle_frame(u_host.done.pop_front());
    end
  end

  // ==========================================================================
  // Helpers: packets and timing
  // ==========================================================================
  function automatic lane_packet good_packet(int lane, logic [15:0] sequence_value, int length);
    lane_packet packet;
    packet = new(lane);
    packet.build(sequence_value, length);
    return packet;
  endfunction

  // Packet of lane `lane` whose header fields are given as sent, sealed with
  // a CRC over what is sent
  function automatic lane_packet raw_packet(int lane, logic [31:0] header, int payload_words);
    lane_packet packet;
    packet = new(lane);
    packet.words.push_back(header);
    for (int index = 0; index < payload_words; index++) begin
      packet.words.push_back($urandom());
    end
    packet.seal();
    return packet;
  endfunction

  task automatic send(lane_packet packet, longint start_edge);
    packet.start_edge = start_edge;
    case (packet.lane)
      0: u_lane0.schedule(packet);
      1: u_lane1.schedule(packet);
      2: u_lane2.schedule(packet);
      default: u_lane3.schedule(packet);
    endcase
  endtask

  function automatic longint lane_free(int lane);
    case (lane)
      0: return u_lane0.free_edge();
      1: return u_lane1.free_edge();
      2: return u_lane2.free_edge();
      default: return u_lane3.free_edge();
    endcase
  endfunction

  function automatic bit lanes_idle();
    return u_lane0.idle() && u_lane1.idle() && u_lane2.idle() && u_lane3.idle();
  endfunction

  // Good packets of one chirp on the lanes in mask, each lane skewed
  task automatic chirp(logic [15:0] sequence_value, int length, longint start_edge, logic [3:0] mask, int skew);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        send(good_packet(lane, sequence_value, length), start_edge + lane * skew);
      end
    end
  endtask

  task automatic wait_edge(longint target);
    while (board_edge < target) begin
      @(posedge board_clk_pin);
    end
  endtask

  task automatic wait_edges(int count);
    wait_edge(board_edge + count);
  endtask

  function automatic realtime time_of_edge(longint edge_number);
    return board_phase + edge_number * board_period;
  endfunction

  function automatic longint edge_at_or_after(realtime t);
    longint edge_number;
    edge_number = longint'((t - board_phase) / board_period);
    while (time_of_edge(edge_number) < t) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  task automatic wait_time(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic wait_frames(int target, int limit_edges);
    longint deadline;
    deadline = board_edge + limit_edges;
    while (frames_seen < target && board_edge < deadline) begin
      @(posedge board_clk_pin);
    end
    if (frames_seen < target) begin
      fail($sformatf("%0d frames seen, %0d expected by edge %0d", frames_seen, target, deadline));
    end
  endtask

  // Waits until the lanes are idle and every predicted frame has arrived
  task automatic wait_quiet(int limit_edges);
    longint deadline;
    deadline = board_edge + limit_edges;
    wait_edges(2);
    while (board_edge < deadline &&
           !(lanes_idle() && u_model.pending_frames() == 0 && u_model.events.size() == 0 && u_host.current == null)) begin
      @(posedge board_clk_pin);
    end
    wait_edges(20);
    if (!(lanes_idle() && u_model.pending_frames() == 0 && u_host.current == null)) begin
      fail($sformatf("not quiet by edge %0d: %0d predicted frames not seen, %0d model events pending",
                     deadline, u_model.pending_frames(), u_model.events.size()));
    end
  endtask

  // ==========================================================================
  // Helpers: registers
  // ==========================================================================
  realtime last_edge24;

  task automatic spi_transfer(logic [63:0] bits, int edges, int data_from,
                              output logic [15:0] value, output realtime edge8, output realtime edge24);
    int ticket;
    ticket = u_spi.submit(bits, edges, data_from);
    wait (u_spi.completed > ticket);
    value  = u_spi.answers[ticket];
    edge8  = u_spi.edge8_of[ticket];
    edge24 = u_spi.edge24_of[ticket];
    u_spi.answers.delete(ticket);
    u_spi.edge8_of.delete(ticket);
    u_spi.edge24_of.delete(ticket);
  endtask

  // Time from the start of a write to its 24th edge, and from the 24th edge
  // of a write to that of a write queued right behind it
  function automatic realtime write_lead_ns();
    return u_spi.select_ns + 46.0 * u_spi.half_ns;
  endfunction

  function automatic realtime write_spacing_ns();
    return u_spi.deselect_ns + u_spi.cs_high_ns + write_lead_ns();
  endfunction

  // Write with optional extra clocks, which the chip must ignore
  task automatic spi_write(logic [6:0] address, logic [15:0] value, int extra_edges, output realtime edge24);
    logic [63:0] bits;
    logic [15:0] unused;
    realtime     edge8;
    bits = {40'd0, 1'b1, address, value};
    for (int index = 0; index < extra_edges; index++) begin
      bits = {bits[62:0], 1'($urandom())};
    end
    spi_transfer(bits, 24 + extra_edges, 0, unused, edge8, edge24);
    last_edge24 = edge24;
  endtask

  // Read with random bits on spi_mosi during the dummy and data clocks
  task automatic spi_read(logic [6:0] address, output logic [15:0] value, output realtime edge8);
    logic [63:0] bits;
    realtime     edge24;
    bits = {32'd0, 1'b0, address, 8'($urandom()), 16'($urandom())};
    spi_transfer(bits, 32, 17, value, edge8, edge24);
  endtask

  // Transfer cut by spi_cs_n after `edges` clocks; a cut read gives
  // data_from 17
  task automatic spi_cut(logic [31:0] bits, int edges, int data_from);
    logic [15:0] unused;
    realtime     edge8;
    realtime     edge24;
    spi_transfer({32'd0, bits} >> (32 - edges), edges, data_from, unused, edge8, edge24);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    realtime edge24;
    spi_write(address, value, 0, edge24);
    u_model.register_write(address, value, edge24);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value, output realtime edge8);
    spi_read(address, value, edge8);
  endtask

  task automatic check_reg(logic [6:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    realtime edge8;
    reg_read(address, value, edge8);
    if (value !== expected) begin
      fail($sformatf("%s (0x%02h) read %04h, expected %04h", name, address, value, expected));
    end
  endtask

  function automatic string counter_name(int counter);
    if (counter < 4) begin
      return $sformatf("LANE_ERRORS[%0d]", counter);
    end
    if (counter < 8) begin
      return $sformatf("LANE_ERASURES[%0d]", counter - 4);
    end
    if (counter < 12) begin
      return $sformatf("LANE_DROPS[%0d]", counter - 8);
    end
    if (counter == 12) begin
      return "EMPTY_SLOTS";
    end
    return "FRAMES";
  endfunction

  task automatic check_counter(int counter);
    logic [15:0] value;
    realtime edge8;
    reg_read(ADDR_ERRORS + 7'(counter), value, edge8);
    u_model.check_counter(counter, value, edge8, edge8 + 10 * core_period, counter_name(counter));
  endtask

  task automatic check_counters();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      check_counter(counter);
    end
  endtask

  task automatic check_slot_status();
    logic [15:0] value;
    logic [15:0] want;
    logic [15:0] known;
    realtime edge8;
    reg_read(ADDR_SLOT_STATUS, value, edge8);
    u_model.slot_status(edge8, edge8 + 10 * core_period, want, known);
    if (((value ^ want) & known) != 0 || (value & ~16'((1 << slots) - 1)) != 0) begin
      fail($sformatf("SLOT_STATUS read %04h, expected %04h (known bits %04h)", value, want, known));
    end
  endtask

  task automatic read_lane_status(output logic [15:0] value);
    logic [15:0] want;
    logic [15:0] known;
    realtime edge8;
    reg_read(ADDR_LANE_STATUS, value, edge8);
    u_model.lane_status(edge8, edge8 + 10 * core_period, want, known);
    if (((value ^ want) & known) != 0) begin
      fail($sformatf("LANE_STATUS read %04h, expected %04h (known bits %04h)", value, want, known));
    end
  endtask

  // ==========================================================================
  // Helpers: resets
  // ==========================================================================
  // Soft reset bits as levels in CTRL, enables kept
  task automatic soft_reset_set(logic [15:0] control);
    u_host.reset_pending = 1;
    reg_write(ADDR_CTRL, control);
    u_host.reset_cut();
    u_host.idle_required = 1;
  endtask

  task automatic soft_reset_clear(logic [15:0] control);
    reg_write(ADDR_CTRL, control);
    u_host.idle_required = 0;
  endtask

  // Power-on: reset, then a write as the very first transfer and reads
  task automatic start_chip(logic [15:0] timeout_value);
    u_model.configure(func_core_period, board_period, board_phase, slots);
    u_model.power_on();
    u_model.chip_reset(0.0);
    u_host.ready_mode = u_host.READY_HIGH;
    u_host.max_words  = 4 * max_length + 4;
    #(60.0);
    u_host.checking      = 1;
    u_host.idle_required = 1;
    #(240.0);
    rst_n_pin = 1'b1;
    u_model.chip_release($realtime);
    #(7.0);
    u_host.idle_required = 0;
    reg_write(ADDR_TIMEOUT, timeout_value);
    check_reg(ADDR_TIMEOUT, timeout_value, "TIMEOUT");
    check_reg(ADDR_ID, CHIP_ID, "ID");
    check_reg(ADDR_CTRL, 16'h000F, "CTRL");
    wait_edges(4);
  endtask

  // ==========================================================================
  // Bench CRC against the worked examples of the interface specification
  // ==========================================================================
  function automatic void check_crc_examples();
    logic [31:0] words[$];
    words = '{32'h0005_0102, 32'h1234_5678, 32'h9ABC_DEF0};
    if (crc_of_words(words, 3) != 32'h6FB1_1BF0) begin
      fail("bench CRC differs from the packet example of lane 1");
    end
    words = '{32'h0005_0001, 32'hA0A0_A0A0};
    if (crc_of_words(words, 2) != 32'h9E8E_190A) begin
      fail("bench CRC differs from the packet example of lane 0");
    end
    words = '{32'h0005_020C, 32'h0000_0201, 32'hA0A0_A0A0, 32'h1234_5678, 32'h0, 32'h0,
              32'h0, 32'h9ABC_DEF0, 32'h0, 32'h0, 32'h0000_000C};
    if (crc_of_words(words, 11) != 32'h2725_4F8F) begin
      fail("bench CRC differs from the frame example");
    end
  endfunction

  // ==========================================================================
  // End of a run
  // ==========================================================================
  task automatic finish_run();
    int total;
    u_model.advance($realtime);
    total = errors + u_model.errors + u_host.errors + u_spi.errors +
            u_lane0.errors + u_lane1.errors + u_lane2.errors + u_lane3.errors;
    if (u_model.pending_frames() != 0) begin
      $display("BENCH FAIL %0t %0d predicted frames never arrived", $realtime, u_model.pending_frames());
      total++;
    end
    $display("%0t %s: %0d frames checked, %0d gaps between waiting frames checked (longest %0d cycles), %0d errors",
             $realtime, test_name, frames_seen, gaps_checked, gap_longest, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "bologna_tests.svh"

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    realtime limit_ns;
    errors              = 0;
    model_on            = 1;
    frames_seen         = 0;
    measuring           = 0;
    drain_cycles        = 0;
    drain_words         = 0;
    lanes_passed        = 0;
    gap_longest         = 0;
    gaps_checked        = 0;
    previous_last_cycle = -1;
    previous_last_time  = 0.0;
    slots               = 4;
    void'($value$plusargs("slots=%d", slots));
    max_length = BUFFER_WORDS / slots - 4;
    $display("bench: SLOTS %0d, longest payload %0d words, core clock %0.3f ns", slots, max_length, func_core_period);
    test_name  = "workload";
    void'($value$plusargs("test=%s", test_name));
    limit_ns = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL %0t watchdog: test %s still running", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    check_crc_examples();
    run_test(test_name);
    finish_run();
  end

endmodule
