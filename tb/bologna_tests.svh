// ============================================================================
// bologna_tests.svh
// Test programs of the chip testbench
// ============================================================================

// ============================================================================
// Workload: four lanes at full load, host_ready high
// ============================================================================
task automatic test_workload();
  longint base;
  int     chirps;
  int     skew [4];
  int     lost;
  real    per_word;

  chirps  = 8;
  skew[0] = 0;
  skew[1] = 3;
  skew[2] = 1;
  skew[3] = 6;
  start_chip(16'h0280);
  measuring = 1;
  $display("FIGURE traffic_start_ns %0.1f", $realtime);
  base = board_edge + 20;
  for (int number = 0; number < chirps; number++) begin
    for (int lane = 0; lane < 4; lane++) begin
      send(good_packet(lane, 16'h4A00 + 16'(number), max_length), base + number * 8 * (max_length + 4) + skew[lane]);
    end
  end
  wait_frames(chirps, chirps * 8 * (max_length + 4) + 3000);
  measuring = 0;
  $display("FIGURE traffic_end_ns %0.1f", $realtime);

  lost     = 4 * chirps - lanes_passed;
  per_word = (drain_words > 0) ? real'(drain_cycles) / real'(drain_words) : 99.0;
  $display("FIGURE lost_packets %0d", lost);
  $display("FIGURE drain_cycles_per_word %0.3f", per_word);
  $display("FIGURE cycles %0d", board_edge - base);
  if (lost != 0) begin
    fail($sformatf("%0d packets lost at full load", lost));
  end
  if (drain_words == 0 || per_word > 2.0) begin
    fail($sformatf("drain takes %0.3f board cycles per word", per_word));
  end

  wait_quiet(2000);
  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Resets: rst_n, core soft reset, board soft reset, spi_cs_n
// ============================================================================
task automatic test_resets();
  longint      base;
  longint      after;
  realtime     low_time;
  realtime     rise_time;
  realtime     edge24;
  realtime     clear24;
  logic [15:0] value;
  realtime     edge8;
  int          frames_before;

  start_chip(16'h0155);

  // --------------------------------------------------------------------------
  // rst_n in mid-traffic
  // --------------------------------------------------------------------------
  note("rst_n with packets in progress and a frame being sent");
  base = board_edge + 10;
  chirp(16'h0A00, 30, base, 4'hF, 2);
  chirp(16'h0A01, 30, base + 300, 4'hF, 2);
  chirp(16'h0A02, 30, base + 600, 4'b1110, 2);
  wait_edge(base + 700);
  #(17.0);
  if (u_host.current == null) begin
    fail("no frame in progress when rst_n falls, the test lost its point");
  end
  low_time      = $realtime;
  rise_time     = low_time + 2600.0;
  frames_before = frames_seen;
  rst_n_pin = 1'b0;
  u_model.chip_reset(low_time);
  u_host.reset_cut();
  u_host.idle_required = 1;

  // Packets around the end of the reset: lane 0 rises during it, lanes 1
  // to 3 are in mid-packet as it ends, and all are ignored whole. Lane 0
  // then starts at the first edge that must be taken, the others after one
  // low cycle.
  after = edge_at_or_after(rise_time) + 4;
  send(good_packet(0, 16'h0BFF, 1), after - 40);
  send(good_packet(0, 16'h0B00, 4), after);
  send(good_packet(1, 16'h0B00, 4), lane_free(1));
  send(good_packet(2, 16'h0B00, 4), lane_free(2));
  send(good_packet(3, 16'h0B00, 4), lane_free(3));

  // A write while rst_n is low is ignored
  spi_write(ADDR_ERRORS + 7'd2, 16'h0077, 0, edge24);
  wait_time(rise_time);
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;

  // First transfer after rst_n is a write, then reads at the shortest spacing
  reg_write(ADDR_TIMEOUT, 16'h0155);
  check_reg(ADDR_TIMEOUT, 16'h0155, "TIMEOUT after the first write");
  check_reg(ADDR_ERRORS + 7'd2, 16'h0000, "LANE_ERRORS[2] written during rst_n");
  check_reg(ADDR_CTRL, 16'h000F, "CTRL after rst_n");
  wait_quiet(3000);
  if (frames_seen != frames_before + 1) begin
    fail($sformatf("%0d frames after rst_n, 1 expected", frames_seen - frames_before));
  end
  check_counters();

  // --------------------------------------------------------------------------
  // Core soft reset in mid-traffic
  // --------------------------------------------------------------------------
  note("core soft reset with packets in progress and a frame being sent");
  reg_write(ADDR_TIMEOUT, 16'h0060);
  base = board_edge + 10;
  chirp(16'h0C00, 30, base, 4'hF, 2);
  chirp(16'h0C01, 30, base + 300, 4'b0111, 2);
  chirp(16'h0C02, 30, base + 560, 4'hF, 2);
  chirp(16'h0C03, 30, base + 830, 4'b1110, 2);
  wait_time(time_of_edge(base + 950) - write_lead_ns());
  frames_before = u_host.cut_count;
  soft_reset_set(16'h001F);
  edge24 = last_edge24;
  if (u_host.cut_count == frames_before) begin
    fail("no frame in progress at the core soft reset, the test lost its point");
  end

  // Release with lanes 1 to 3 in mid-packet as the reset ends: their next
  // packets follow after one low cycle, and lane 0 starts at the first edge
  // that must be taken
  clear24 = edge24 + write_spacing_ns();
  after   = edge_at_or_after(clear24 + 5 * core_period) + 4;
  send(good_packet(0, 16'h0C10, 4), after);
  send(good_packet(1, 16'h0C10, 4), lane_free(1));
  send(good_packet(2, 16'h0C10, 4), lane_free(2));
  send(good_packet(3, 16'h0C10, 4), lane_free(3));
  soft_reset_clear(16'h000F);
  if (last_edge24 != clear24) begin
    fail($sformatf("release write at %0t, planned at %0t", last_edge24, clear24));
  end
  check_reg(ADDR_CTRL, 16'h000F, "CTRL after the core soft reset");

  // The core reset cleared the memory of framed chirps: a late 0C01 opens
  // a slot of its own
  send(good_packet(3, 16'h0C01, 4), lane_free(3) + 20);
  wait_quiet(4000);
  check_counters();

  // --------------------------------------------------------------------------
  // Board soft reset while a frame is written
  // --------------------------------------------------------------------------
  note("board soft reset during a merge, with open and closed slots");
  reg_write(ADDR_TIMEOUT, 16'h0280);
  u_host.ready_mode = u_host.READY_LOW;
  base = board_edge + 10;
  chirp(16'h0D00, 30, base, 4'hF, 1);
  chirp(16'h0D01, max_length, base + 300, 4'hF, 1);
  base = base + 300 + 8 * (max_length + 2) + 4;
  chirp(16'h0D02, 1, base, 4'hF, 1);
  chirp(16'h0D03, 1, base + 30, 4'b0111, 1);
  send(good_packet(3, 16'h0D03, 10), base + 30);
  wait_time(time_of_edge(base + 70) - write_lead_ns());
  soft_reset_set(16'h002F);
  edge24  = last_edge24;
  clear24 = edge24 + write_spacing_ns();
  after   = edge_at_or_after(clear24 + 5 * core_period) + 4;
  soft_reset_clear(16'h000F);
  u_host.ready_mode = u_host.READY_HIGH;

  // Lane 3's claim was released, so it can pass 0D03; the abandoned 0D01
  // is not remembered, so its late packet opens a slot again.
  send(good_packet(3, 16'h0D03, 1), after);
  send(good_packet(2, 16'h0D01, 5), after + 60);
  wait_quiet(4000);
  check_counters();
  check_slot_status();

  // --------------------------------------------------------------------------
  // SPI transfers cut by spi_cs_n in mid-traffic
  // --------------------------------------------------------------------------
  note("SPI transfers cut by spi_cs_n");
  base = board_edge + 10;
  for (int number = 0; number < 4; number++) begin
    chirp(16'h0E00 + 16'(number), 30, base + 300 * number, 4'hF, 2);
  end
  spi_cut({1'b1, ADDR_TIMEOUT, 16'h0777, 8'h00}, 20, 0);
  reg_write(ADDR_TIMEOUT, 16'h0155);
  check_reg(ADDR_TIMEOUT, 16'h0155, "TIMEOUT after a cut write");
  spi_cut({1'b1, ADDR_TIMEOUT, 16'h0999, 8'h00}, 5, 0);
  check_reg(ADDR_TIMEOUT, 16'h0155, "TIMEOUT after a cut command");
  spi_cut({1'b0, ADDR_TIMEOUT, 8'h00, 16'h0000}, 20, 17);
  spi_write(ADDR_TIMEOUT, 16'h0166, 8, edge24);
  u_model.register_write(ADDR_TIMEOUT, 16'h0166, edge24);
  check_reg(ADDR_TIMEOUT, 16'h0166, "TIMEOUT after a write with extra clocks");
  spi_cut({1'b1, ADDR_ERRORS, 16'h0123, 8'h00}, 23, 0);
  check_counter(COUNTER_ERRORS);
  wait_quiet(3000);
  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Packet errors
// ============================================================================
task automatic test_errors();
  longint     base;
  lane_packet packet;

  start_chip(16'h0040);
  base = board_edge + 10;

  // CRC error, then the packet again
  note("CRC error and resend");
  packet = good_packet(1, 16'h2001, 6);
  packet.words[3] ^= 32'h0000_0100;
  send(packet, base + 1);
  chirp(16'h2001, 6, base, 4'b1101, 2);
  send(good_packet(1, 16'h2001, 6), base + 70);
  wait_quiet(1000);

  // CRC error with no resend: the lane is erased at the timeout
  note("CRC error without resend");
  base = board_edge + 10;
  packet = good_packet(2, 16'h2002, 6);
  packet.words[7] ^= 32'h8000_0000;
  send(packet, base + 4);
  chirp(16'h2002, 6, base, 4'b1011, 2);
  wait_quiet(1000);

  // Bad headers: reserved bits, lane ID, LENGTH 0, LENGTH too long
  note("bad headers");
  base = board_edge + 10;
  send(raw_packet(0, {16'h2003, 6'b000100, 2'd0, 8'd6}, 6), base);
  send(raw_packet(3, {16'h2003, 6'b000000, 2'd1, 8'd6}, 6), base);
  send(raw_packet(1, {16'h2003, 6'b000000, 2'd1, 8'd0}, 0), base);
  send(raw_packet(2, {16'h2003, 6'b000000, 2'd2, 8'(max_length + 1)}, max_length + 1), base);
  chirp(16'h2003, 6, base + 8 * (max_length + 3) - 60, 4'b1011, 1);
  send(good_packet(2, 16'h2003, 6), base + 8 * (max_length + 4) + 2);
  wait_quiet(3000);

  // Strobe falls early: inside a payload word, at a word boundary, inside
  // the CRC word; strobe stays high after the CRC word
  note("framing errors");
  base = board_edge + 10;
  packet = good_packet(0, 16'h2007, 6);
  packet.tail_word    = packet.words[4];
  packet.tail_nibbles = 5;
  packet.words        = packet.words[0:3];
  send(packet, base);
  packet = good_packet(1, 16'h2007, 6);
  packet.words = packet.words[0:4];
  send(packet, base + 2);
  packet = good_packet(2, 16'h2007, 6);
  packet.tail_word    = packet.words[7];
  packet.tail_nibbles = 4;
  packet.words        = packet.words[0:6];
  send(packet, base + 4);
  packet = good_packet(3, 16'h2007, 6);
  packet.words.push_back($urandom());
  send(packet, base + 1);
  chirp(16'h2007, 6, base + 80, 4'hF, 2);
  wait_quiet(1000);

  // A new rising strobe one cycle after a packet cut short
  note("start in mid-packet");
  base = board_edge + 10;
  packet = good_packet(2, 16'h200A, 6);
  packet.words = packet.words[0:2];
  send(packet, base);
  send(good_packet(2, 16'h200A, 6), base + 25);
  chirp(16'h200A, 6, base + 3, 4'b1011, 3);
  wait_quiet(1000);

  // Header only, and a strobe that falls inside the header, both while the
  // slot waits for the lane
  note("packets cut in the header");
  base = board_edge + 10;
  send(good_packet(1, 16'h200B, 4), base);
  packet = good_packet(0, 16'h200B, 4);
  packet.words = packet.words[0:0];
  send(packet, base + 20);
  packet = good_packet(3, 16'h200B, 4);
  packet.tail_word    = packet.words[0];
  packet.tail_nibbles = 3;
  packet.words.delete();
  send(packet, base + 20);
  send(good_packet(0, 16'h200B, 4), base + 40);
  send(good_packet(3, 16'h200B, 4), base + 40);
  send(good_packet(2, 16'h200B, 4), base + 45);
  wait_quiet(1000);

  // A duplicate with a bad CRC is dropped and counted as an error as well
  note("dropped duplicate with a bad CRC");
  base = board_edge + 10;
  chirp(16'h200D, 4, base, 4'b0111, 2);
  packet = good_packet(1, 16'h200D, 4);
  packet.words[2] ^= 32'h0001_0000;
  send(packet, base + 60);
  send(good_packet(3, 16'h200D, 4), base + 120);
  wait_quiet(1000);

  // A packet cut after its first payload word, whose header is the last of
  // four served: the cut end arrives before the grant and must wait in the
  // FIFO. Lane l is made last in round-robin order by serving it alone just
  // before. Its error is counted before any later packet of the lane.
  note("cut packet behind three headers");
  reg_write(ADDR_TIMEOUT, 16'h0018);
  for (int lane = 0; lane < 4; lane++) begin
    base = board_edge + 10;
    chirp(16'h2010 + 16'(2 * lane), 2, base, 4'hF & ~(4'b0001 << lane), 1);
    send(good_packet(lane, 16'h2010 + 16'(2 * lane), 2), base + 20);
    base = base + 80;
    chirp(16'h2011 + 16'(2 * lane), 3, base, 4'hF & ~(4'b0001 << lane), 0);
    packet = good_packet(lane, 16'h2011 + 16'(2 * lane), 3);
    packet.words = packet.words[0:1];
    send(packet, base);
    wait_edge(base + 40);
    check_counter(COUNTER_ERRORS + lane);
    wait_quiet(1000);
  end
  reg_write(ADDR_TIMEOUT, 16'h0040);

  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Slot protocol: timeouts, erasures, late packets, busy slots
// ============================================================================
task automatic test_slots();
  longint      base;
  lane_packet  packet;
  logic [15:0] value;
  logic [15:0] number;
  int          opener;
  realtime     edge8;

  start_chip(16'h0040);

  // Lane missing: erased at the timeout; its late packet is dropped
  note("lane missing, then late");
  base = board_edge + 10;
  chirp(16'h3001, 4, base, 4'b0111, 2);
  send(good_packet(3, 16'h3001, 4), base + 320);
  send(good_packet(3, 16'h3001, 4), base + 420);
  wait_quiet(1500);

  // Sequence number wrap
  note("sequence number wrap");
  base = board_edge + 10;
  chirp(16'hFFFE, 3, base, 4'hF, 2);
  chirp(16'hFFFF, 3, base + 60, 4'hF, 2);
  chirp(16'h0000, 3, base + 120, 4'hF, 2);
  chirp(16'h0001, 3, base + 180, 4'hF, 2);
  wait_quiet(1500);

  // Every slot in turn: with host_ready low both buffers fill, and each
  // later chirp takes the next slot while the ones below wait closed. The
  // lane that opens a slot moves from slot to slot, the others follow it
  // three cycles apart, and the length of every lane changes from chirp to
  // chirp. The chirp after the last slot finds none free. The second sweep
  // moves the opening lane by two.
  for (int sweep = 0; sweep < 2; sweep++) begin
    note($sformatf("every slot in turn, host_ready held low, sweep %0d", sweep));
    u_host.ready_mode = u_host.READY_LOW;
    base   = board_edge + 10;
    number = 16'h3100 + 16'(32 * sweep);
    chirp(number, 2, base, 4'hF, 2);
    chirp(number + 16'd1, 2, base + 60, 4'hF, 2);
    base = base + 140;
    for (int slot = 0; slot < slots; slot++) begin
      opener = (slot + 2 * sweep) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        send(good_packet(lane, number + 16'd2 + 16'(slot), 1 + (5 * slot + 3 * lane) % 8),
             base + 100 * slot + 3 * ((lane - opener + 4) % 4));
      end
    end
    chirp(number + 16'd2 + 16'(slots), 2, base + 100 * slots, 4'hF, 2);
    wait_edge(base + 100 * slots + 40);
    check_slot_status();
    reg_read(ADDR_SLOT_STATUS, value, edge8);
    if (value != 16'((1 << slots) - 1)) begin
      fail($sformatf("SLOT_STATUS %04h with every slot waiting", value));
    end
    u_host.ready_mode = u_host.READY_HIGH;
    wait_quiet(4000);
  end
  chirp(16'h3110, 8, board_edge + 10, 4'hF, 2);
  wait_quiet(1000);

  // A late packet whose slot closed and was reused: its verdict is ignored
  note("late packet into a reused slot");
  reg_write(ADDR_TIMEOUT, 16'h0010);
  base = board_edge + 10;
  chirp(16'h3200, 1, base, 4'b0111, 1);
  send(good_packet(3, 16'h3200, max_length), base);
  wait_edge(base + 90);
  reg_write(ADDR_TIMEOUT, 16'h0280);
  chirp(16'h3201, 2, base + 200, 4'b0111, 2);
  send(good_packet(3, 16'h3201, 2), base + 8 * (max_length + 2) + 2);
  send(good_packet(3, 16'h3200, 1), base + 8 * (max_length + 2) + 40);
  wait_quiet(2000);

  // A sequence number corrupted into that of a slot still waiting for
  // another lane must not replace the good payload already there
  note("corrupted sequence number naming a waiting slot");
  base = board_edge + 10;
  chirp(16'h3300, 4, base, 4'b0111, 2);
  packet = good_packet(1, 16'h3301, 4);
  packet.words[0][31:16] = 16'h3300;
  send(packet, base + 60);
  send(good_packet(3, 16'h3300, 4), base + 110);
  chirp(16'h3301, 4, base + 220, 4'hF, 2);
  wait_quiet(1500);

  // A sequence number corrupted into one that no slot holds: the slot it
  // opens gets no pass and is released empty
  note("corrupted sequence number naming no slot");
  reg_write(ADDR_TIMEOUT, 16'h0040);
  base = board_edge + 10;
  chirp(16'h3400, 4, base, 4'b1011, 2);
  packet = good_packet(2, 16'h3400, 4);
  packet.words[0][31:16] = 16'h7777;
  send(packet, base + 40);
  send(good_packet(2, 16'h3400, 4), base + 90);
  wait_quiet(1500);

  // A failed longer packet into the slot, then the good short one: the
  // frame shows zeros past the good length
  note("zero fill after a failed longer packet");
  reg_write(ADDR_TIMEOUT, 16'h0280);
  base = board_edge + 10;
  send(good_packet(0, 16'h3500, 20), base);
  packet = good_packet(1, 16'h3501, 30);
  packet.words[0][31:16] = 16'h3500;
  send(packet, base);
  send(good_packet(1, 16'h3500, 5), base + 8 * 32 + 4);
  send(good_packet(2, 16'h3500, 3), base + 2);
  send(good_packet(3, 16'h3500, 3), base + 4);
  wait_quiet(1500);

  // TIMEOUT 0 acts as 1: every slot closes before any packet ends
  note("TIMEOUT 0");
  reg_write(ADDR_TIMEOUT, 16'h0000);
  base = board_edge + 10;
  chirp(16'h3600, 2, base, 4'hF, 25);
  wait_quiet(1000);

  // With every lane disabled an open slot closes at once
  note("all lanes disabled");
  reg_write(ADDR_TIMEOUT, 16'h0280);
  base = board_edge + 10;
  chirp(16'h3700, 2, base, 4'b0011, 2);
  wait_edge(base + 80);
  reg_write(ADDR_CTRL, 16'h0000);
  check_reg(ADDR_CTRL, 16'h0000, "CTRL with every lane disabled");
  reg_write(ADDR_CTRL, 16'h000F);
  wait_quiet(1000);

  // Lowering TIMEOUT closes an open slot that has reached it
  note("TIMEOUT lowered under an open slot");
  base = board_edge + 10;
  send(good_packet(0, 16'h3800, 2), base);
  wait_edge(base + 150);
  check_slot_status();
  reg_write(ADDR_TIMEOUT, 16'h0010);
  wait_quiet(1000);

  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Registers, counters and lane enables, with traffic
// ============================================================================
task automatic test_registers();
  longint      base;
  lane_packet  packet;
  logic [15:0] value;
  realtime     edge8;
  realtime     edge24;
  realtime     target;

  start_chip(16'h0280);

  // Register map after reset
  note("register map");
  check_reg(ADDR_BIST_CTRL, 16'h0000, "BIST_CTRL");
  check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS");
  check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS");
  expect_lane_status(16'h0000, "after reset");
  check_reg(7'h07, 16'h0000, "address 0x07");
  check_reg(7'h16, 16'h0000, "address 0x16");
  check_reg(7'h7F, 16'h0000, "address 0x7F");
  check_counters();

  // Writes to read-only and unlisted addresses are ignored; CTRL keeps its
  // six bits only
  reg_write(ADDR_ID, 16'h1234);
  reg_write(ADDR_SLOT_STATUS, 16'h000F);
  reg_write(ADDR_BIST_STATUS, 16'h03FF);
  reg_write(7'h7F, 16'hFFFF);
  check_reg(ADDR_ID, CHIP_ID, "ID after a write");
  check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS after a write");
  check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after a write");
  check_reg(7'h7F, 16'h0000, "address 0x7F after a write");

  // A write to LANE_STATUS only clears flags, so ones written with no flag
  // set read back as 0000, bits 15:12 included
  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
  expect_lane_status(16'h0000, "after a write of FFFF with no flag set");
  reg_write(ADDR_CTRL, 16'hFFC5);
  check_reg(ADDR_CTRL, 16'h0005, "CTRL after a write of FFC5");
  reg_write(ADDR_CTRL, 16'h000F);

  // A BIST start outside bist mode is refused
  note("BIST start refused in func mode");
  reg_write(ADDR_BIST_CTRL, 16'h0001);
  check_reg(ADDR_BIST_STATUS, 16'h0008, "BIST_STATUS after a refused start");
  check_reg(ADDR_BIST_CTRL, 16'h0000, "BIST_CTRL reads 0");

  // Counters read and written while traffic runs
  note("SPI access during traffic");
  base = board_edge + 10;
  for (int number = 0; number < 10; number++) begin
    chirp(16'h3900 + 16'(number), 20, base + 200 * number, (number % 3 == 2) ? 4'b1110 : 4'hF, 2);
  end
  reg_write(ADDR_TIMEOUT, 16'h0050);
  for (int round = 0; round < 10; round++) begin
    check_counter(COUNTER_FRAMES);
    check_counter(COUNTER_ERASURES + 0);
    check_slot_status();
    if (round == 3) begin
      reg_write(ADDR_FRAMES, 16'h1000);
    end
  end
  wait_quiet(3000);
  check_counters();

  // A counter write against a count event, swept over a few core cycles
  // around the event: either order is allowed
  note("counter write colliding with an error event");
  reg_write(ADDR_TIMEOUT, 16'h0004);
  for (int step = 0; step < 8; step++) begin
    base = board_edge + 70;
    packet = good_packet(0, 16'h3A00 + 16'(step), 2);
    packet.words[1] ^= 32'h0000_0010;
    send(packet, base);
    target = time_of_edge(base + 8 * 4) + step * 1.3 * core_period;
    wait_time(target - write_lead_ns());
    reg_write(ADDR_ERRORS, 16'h0100 * 16'(step + 1));
    check_counter(COUNTER_ERRORS);
    wait_quiet(600);
  end
  check_counters();

  // Counters stop at 0xFFFF
  note("counter saturation");
  reg_write(ADDR_EMPTY, 16'hFFFE);
  reg_write(ADDR_ERRORS + 7'd1, 16'hFFFF);
  base = board_edge + 10;
  for (int number = 0; number < 3; number++) begin
    packet = good_packet(1, 16'h3B00 + 16'(number), 2);
    packet.words[2] ^= 32'h0000_0001;
    send(packet, base + 60 * number);
  end
  wait_quiet(1000);
  check_reg(ADDR_EMPTY, 16'hFFFF, "EMPTY_SLOTS saturated");
  check_reg(ADDR_ERRORS + 7'd1, 16'hFFFF, "LANE_ERRORS[1] saturated");
  check_counters();
  reg_write(ADDR_TIMEOUT, 16'h0280);

  // Lane enables changed between chirps and in mid-chirp
  note("lane 2 disabled between chirps");
  reg_write(ADDR_CTRL, 16'h000B);
  base = board_edge + 10;
  chirp(16'h3C00, 6, base, 4'hF, 2);
  packet = good_packet(2, 16'h3C01, 6);
  packet.words[3] ^= 32'h0000_0001;
  send(packet, base + 120);
  chirp(16'h3C01, 6, base + 120, 4'b1011, 2);
  wait_quiet(1000);

  note("lane 3 disabled while a slot waits only for it");
  reg_write(ADDR_CTRL, 16'h000F);
  base = board_edge + 10;
  chirp(16'h3C02, 6, base, 4'b0111, 2);
  wait_edge(base + 100);
  reg_write(ADDR_CTRL, 16'h0007);
  wait_quiet(1000);

  note("lane 1 disabled during its packet");
  reg_write(ADDR_CTRL, 16'h000F);
  base = board_edge + 10;
  chirp(16'h3C03, 2, base, 4'b1101, 2);
  send(good_packet(1, 16'h3C03, 30), base + 40);
  wait_edge(base + 80);
  reg_write(ADDR_CTRL, 16'h000D);
  wait_quiet(1000);

  note("lane 2 enabled during its packet");
  reg_write(ADDR_CTRL, 16'h000B);
  base = board_edge + 10;
  send(good_packet(2, 16'h3C04, 30), base);
  wait_edge(base + 20);
  reg_write(ADDR_CTRL, 16'h000F);
  chirp(16'h3C04, 2, base + 120, 4'b1011, 2);
  send(good_packet(2, 16'h3C04, 2), lane_free(2) + 3);
  wait_quiet(1000);

  check_counters();
  check_slot_status();

  // Flags of the events above: errors of lanes 0 and 1, erasures of every
  // lane, and no drop. The bad packet sent on lane 2 while it was disabled
  // was ignored, so its error flag stays clear.
  note("LANE_STATUS after the register test's traffic");
  expect_lane_status(16'h00F3, "after the register test's traffic");
  reg_write(ADDR_LANE_STATUS, 16'h0030);
  expect_lane_status(16'h00C3, "after a write of 0030");
  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
  expect_lane_status(16'h0000, "after a write of FFFF");
endtask

// ============================================================================
// Memory BIST in bist mode
// ============================================================================
// host_valid is sampled 20 ns after each board edge, so the edge at which
// it changed is known exactly; returns that edge's time
task automatic wait_host_valid(logic level, realtime limit_ns, string what, output realtime seen);
  realtime deadline;
  deadline = $realtime + limit_ns;
  seen     = 0.0;
  forever begin
    @(posedge board_clk_pin);
    seen = $realtime;
    #(20.0);
    if (host_valid === level || $realtime >= deadline) begin
      break;
    end
  end
  if (host_valid !== level) begin
    fail($sformatf("host_valid not %b within %0.0f ns: %s", level, limit_ns, what));
  end
endtask

// A march takes 5,155 core cycles from the cycle that takes its start until
// done rises, and done reaches host_valid through two synchronizer stages
// and the pin register, so host_valid cannot rise earlier than this after
// the start request
function automatic realtime march_ns();
  return 5155.0 * core_period + 2.0 * board_period;
endfunction

task automatic check_march_time(realtime request, realtime seen, string what);
  if (seen - request <= march_ns()) begin
    fail($sformatf("BIST done at %0.1f ns after its start request, the march needs more than %0.1f ns: %s",
                   seen - request, march_ns(), what));
  end else begin
    note($sformatf("BIST done seen %0.1f ns after its start request (earliest %0.1f ns)", seen - request, march_ns()));
  end
endtask

// March started over SPI, with the mask of macros expected to fail
task automatic bist_march(logic [15:0] fault_mask, bit restart, string what);
  realtime start_time;
  realtime seen;
  reg_write(ADDR_BIST_CTRL, 16'h0001);
  start_time = last_edge24;
  check_reg(ADDR_BIST_STATUS, 16'h0001, {"BIST_STATUS after a start, ", what});
  if (host_valid !== 1'b0) begin
    fail({"BIST done still shown after a start, ", what});
  end
  if (restart) begin
    reg_write(ADDR_BIST_CTRL, 16'h0001);
    start_time = last_edge24;
  end
  wait_host_valid(1'b1, march_ns() * 1.5 + 3000.0, {"BIST done, ", what}, seen);
  check_march_time(start_time, seen, what);
  wait_edges(4);
  if (host_sof !== (fault_mask != 0) || host_data !== 16'h0000) begin
    fail($sformatf("host_sof %b host_data %04h after the march, %s", host_sof, host_data, what));
  end
  check_reg(ADDR_BIST_STATUS, 16'h0002 | ((fault_mask != 0) ? 16'h0004 : 16'h0000) | (fault_mask << 4), {"BIST_STATUS, ", what});
endtask

task automatic test_bist();
  logic [15:0] first_mask;
  logic [15:0] second_mask;
  realtime     start_time;
  realtime     seen;
  int          marches;

  // +marches=1 ends the run after the march that follows reset
  first_mask  = 16'h0000;
  second_mask = 16'h0000;
  marches     = 4;
  void'($value$plusargs("bist_mask1=%h", first_mask));
  void'($value$plusargs("bist_mask2=%h", second_mask));
  void'($value$plusargs("marches=%d", marches));

  u_model.configure(func_core_period, board_period, board_phase, slots);
  u_model.power_on();
  u_model.chip_reset(0.0);
  u_host.frames_on = 0;
  bist_mode_pin    = 1'b1;
  #(300.0);
  u_host.checking = 1;
  rst_n_pin = 1'b1;
  start_time = $realtime;
  note("bist mode: the march starts after reset");

  // Power window over the reads and writes of this march: its 5,130 cycles
  // of operations and gaps begin after the reset synchronizer, the start
  // cycle and the clear cycles
  fork
    begin
      repeat (12) @(posedge core_clk_pin);
      $display("FIGURE bist_start_ns %0.1f", $realtime);
      repeat (5130) @(posedge core_clk_pin);
      $display("FIGURE bist_end_ns %0.1f", $realtime);
    end
  join_none

  // Packets on the lanes are ignored in bist mode
  chirp(16'h5000, 4, board_edge + 10, 4'hF, 2);
  check_reg(ADDR_BIST_STATUS, 16'h0001, "BIST_STATUS while running");
  if (host_valid !== 1'b0 || host_sof !== 1'b0 || host_data !== 16'h0000) begin
    fail($sformatf("host pins %b/%b/%04h while BIST runs", host_valid, host_sof, host_data));
  end
  wait_host_valid(1'b1, march_ns() * 1.5 + 2000.0, "BIST done after reset", seen);
  check_march_time(start_time, seen, "march after reset");
  wait_edges(4);
  if (host_sof !== 1'b0 || host_data !== 16'h0000) begin
    fail($sformatf("BIST fail %b, host_data %04h after a clean march", host_sof, host_data));
  end
  check_reg(ADDR_BIST_STATUS, 16'h0002, "BIST_STATUS after a clean march");
  for (int counter = 0; counter < COUNTERS; counter++) begin
    check_reg(ADDR_ERRORS + 7'(counter), 16'h0000, "counter in bist mode");
  end
  check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS in bist mode");
  if (marches < 2) begin
    return;
  end

  // Marches started over SPI; the stuck cells of the run's plusargs act
  // from 70 us and 180 us on
  note("BIST started over SPI and restarted while running");
  wait_time(75000.0);
  bist_march(first_mask, 1, "first march over SPI");
  wait_time(190000.0);
  note("BIST started over SPI again");
  bist_march(second_mask, 0, "second march over SPI");

  // The same at the slowest core clock allowed in bist mode. The reads in
  // the first transfer after rst_n and right after a start fall inside the
  // clear cycles of the march.
  note("march at a 125 ns core clock");
  rst_n_pin = 1'b0;
  #(100.0);
  core_period = 125.0;
  #(400.0);
  rst_n_pin = 1'b1;
  #(10.0);
  check_reg(ADDR_BIST_STATUS, 16'h0001, "BIST_STATUS in the first transfer after rst_n, slow core clock");
  bist_march(second_mask, 0, "march started over SPI, slow core clock");

  // Back to func mode: a start is refused and traffic flows
  note("func mode after bist mode");
  rst_n_pin = 1'b0;
  u_model.chip_reset($realtime);
  #(60.0);
  if (host_valid !== 1'b0 || host_sof !== 1'b0) begin
    fail($sformatf("host_valid %b host_sof %b while rst_n is low in bist mode", host_valid, host_sof));
  end
  #(40.0);
  bist_mode_pin = 1'b0;
  core_period   = func_core_period;
  #(60.0);
  if (host_valid !== 1'b0 || host_sof !== 1'b0) begin
    fail($sformatf("host_valid %b host_sof %b while rst_n is low after bist mode", host_valid, host_sof));
  end
  u_host.frames_on = 1;
  #(140.0);
  u_host.idle_required = 1;
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;
  reg_write(ADDR_BIST_CTRL, 16'h0001);
  check_reg(ADDR_BIST_STATUS, 16'h0008, "BIST_STATUS after a start in func mode");
  chirp(16'h5001, 4, board_edge + 10, 4'hF, 2);
  wait_quiet(1000);
  check_reg(ADDR_BIST_STATUS, 16'h0008, "BIST_STATUS after traffic");
  check_counters();
endtask

// ============================================================================
// Scan shift window, then back to func mode
// ============================================================================
task automatic test_shift();
  realtime enable_time;
  realtime first_edge;
  realtime previous_rise;
  realtime shift_start;
  realtime shift_end;
  int      rises;
  int      shift_cycles;

  shift_cycles = 200;
  u_model.configure(func_core_period, board_period, board_phase, slots);
  u_model.power_on();
  u_host.checking = 0;

  // Test mode is set while rst_n is low; board_clk, spi_sck and spi_cs_n
  // are held low
  #(100.0);
  test_mode_pin = 1'b1;
  core_period   = 10.0;
  board_clk_on  = 1'b0;
  u_spi.hold_select(1);
  #(200.0);
  rst_n_pin = 1'b1;
  #(200.0);

  // scan_enable rises in the low half of a core clock cycle
  @(negedge core_clk_pin);
  #(2.0);
  u_lane0.fill_mode = 1;
  u_lane1.fill_mode = 1;
  u_lane2.fill_mode = 1;
  u_lane3.fill_mode = 1;
  scan_enable_pin = 1'b1;
  enable_time = $realtime;
  @(posedge core_clk_pin);
  first_edge = $realtime;
  #(0.5);
  if (host_sof !== 1'b1) begin
    fail("host_sof does not rise with the first core_clk edge after scan_enable");
  end
  shift_start = first_edge;
  $display("FIGURE shift_start_ns %0.1f", shift_start);

  // host_sof rises on every fourth pad edge; scan-in changes after group 3
  previous_rise = first_edge;
  rises = 1;
  fork
    begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        #(32.0);
        u_lane0.fill_value = 4'($urandom());
        u_lane1.fill_value = 4'($urandom());
        u_lane2.fill_value = 4'($urandom());
        u_lane3.fill_value = 4'($urandom());
        #(8.0);
      end
    end
    begin
      while (rises < shift_cycles) begin
        @(posedge host_sof);
        if ($realtime - previous_rise < 39.9 || $realtime - previous_rise > 40.1) begin
          fail($sformatf("host_sof rose %0.2f ns after the one before, 40 ns expected", $realtime - previous_rise));
        end
        previous_rise = $realtime;
        rises++;
      end
    end
  join
  shift_end = $realtime;
  $display("FIGURE shift_end_ns %0.1f", shift_end);
  note($sformatf("%0d shift cycles from %0.1f ns to %0.1f ns", rises, shift_start, shift_end));

  // rst_n resets every register, the phase counter as well, so after a
  // reset in mid-shift group 0 takes the first pad edge again. The reset
  // falls two edges after a group 0 edge and lasts three edges.
  note("rst_n in the middle of a shift");
  @(posedge core_clk_pin);
  @(negedge core_clk_pin);
  rst_n_pin = 1'b0;
  repeat (3) begin
    @(negedge core_clk_pin);
  end
  #(2.0);
  rst_n_pin = 1'b1;
  @(posedge core_clk_pin);
  previous_rise = $realtime;
  #(0.5);
  if (host_sof !== 1'b1) begin
    fail("host_sof does not rise with the first core_clk edge after rst_n in shift");
  end
  for (int cycle = 0; cycle < 4; cycle++) begin
    @(posedge host_sof);
    if ($realtime - previous_rise < 39.9 || $realtime - previous_rise > 40.1) begin
      fail($sformatf("host_sof rose %0.2f ns after the one before, after rst_n in shift", $realtime - previous_rise));
    end
    previous_rise = $realtime;
  end

  // Leave test mode under rst_n and check that traffic works
  @(negedge core_clk_pin);
  scan_enable_pin   = 1'b0;
  u_lane0.fill_mode = 0;
  u_lane1.fill_mode = 0;
  u_lane2.fill_mode = 0;
  u_lane3.fill_mode = 0;
  #(50.0);
  rst_n_pin = 1'b0;
  u_model.chip_reset($realtime);
  #(50.0);
  test_mode_pin = 1'b0;
  core_period   = func_core_period;
  board_clk_on  = 1'b1;
  u_spi.hold_select(0);
  #(200.0);
  u_host.checking      = 1;
  u_host.idle_required = 1;
  #(100.0);
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;
  u_host.max_words     = 4 * max_length + 4;
  reg_write(ADDR_TIMEOUT, 16'h0100);
  check_reg(ADDR_ID, CHIP_ID, "ID after shift");
  chirp(16'h6000, 10, board_edge + 10, 4'hF, 2);
  chirp(16'h6001, 10, board_edge + 200, 4'b1011, 2);
  wait_quiet(2000);
  check_counters();
endtask

// ============================================================================
// Capture: test mode with scan_enable low, every flip-flop on core_clk
// ============================================================================
// With scan_enable held low the chip runs as one synchronous design on the
// group clocks at the 50 ns capture period, and the lane and host models
// are paced at that period. The memories are stopped in test mode, so a
// frame is checked by its handshake and its length, not by its words.
task automatic test_capture();
  longint  base;
  int      halves[$];
  int      expected[$];
  int      lengths [4];
  int      longest;
  bit      watching;
  realtime last_transfer;

  model_on          = 0;
  last_transfer     = 0.0;
  core_period       = 50.0;
  board_period      = 50.0;
  u_host.checking   = 0;
  u_host.ready_mode = u_host.READY_HIGH;

  // Test mode is set while rst_n is low, with board_clk, spi_sck and
  // spi_cs_n held low
  #(2.0);
  test_mode_pin = 1'b1;
  board_clk_on  = 1'b0;
  u_spi.hold_select(1);
  #(400.0);
  if (host_valid !== 1'b0) begin
    fail("host_valid is not low while rst_n is low in capture");
  end

  // rst_n rises 10 ns after a core_clk edge, inside the input window
  @(posedge core_clk_pin);
  #(10.0);
  rst_n_pin = 1'b1;
  wait_edges(4);

  // Transfers seen at the host pins, counted per host_sof
  watching = 1;
  fork
    begin
      while (watching) begin
        @(posedge board_clk_pin);
        #(38.0);
        if (host_valid === 1'b1 && host_ready === 1'b1) begin
          // The half moves at the next edge
          last_transfer = $realtime - 38.0 + board_period;
          if (host_sof === 1'b1) begin
            halves.push_back(1);
          end else if (halves.size() == 0) begin
            fail("a half is transferred before the first host_sof in capture");
          end else begin
            halves[$]++;
          end
        end else if (halves.size() > 0 && halves.size() <= expected.size() &&
                     halves[$] < expected[halves.size() - 1]) begin
          fail($sformatf("host_valid low after %0d halves of a %0d-half frame in capture",
                         halves[$], expected[halves.size() - 1]));
        end
      end
    end
  join_none

  // Two chirps on all lanes, the second with a length per lane. The power
  // window runs from the first packet to the last half transferred.
  note("two chirps at the capture period");
  base = board_edge + 10;
  chirp(16'h6100, 3, base, 4'hF, 1);
  expected.push_back(2 * (4 * 3 + 4));
  lengths = '{2, 5, 1, 4};
  longest = 0;
  for (int lane = 0; lane < 4; lane++) begin
    send(good_packet(lane, 16'h6101, lengths[lane]), base + 100 + 2 * lane);
    if (lengths[lane] > longest) begin
      longest = lengths[lane];
    end
  end
  expected.push_back(2 * (4 * longest + 4));
  wait_edge(base);
  $display("FIGURE capture_start_ns %0.1f", $realtime);
  wait_edge(base + 400);
  watching = 0;
  wait_edges(2);
  $display("FIGURE capture_end_ns %0.1f", last_transfer);

  if (halves.size() != expected.size()) begin
    fail($sformatf("%0d frames seen in capture, %0d expected", halves.size(), expected.size()));
  end
  for (int frame = 0; frame < halves.size() && frame < expected.size(); frame++) begin
    if (halves[frame] != expected[frame]) begin
      fail($sformatf("frame %0d in capture has %0d halves, %0d expected", frame, halves[frame], expected[frame]));
    end
  end
  note($sformatf("%0d frames in capture", halves.size()));
endtask

// ============================================================================
// Random episodes: one chirp at a time with random lengths, skews, lane
// faults and host stalls
// ============================================================================
// Every lane's last packet ends well before the timeout, so no outcome
// depends on an order that the specification leaves open, whatever the seed.
task automatic random_lane(int lane, logic [15:0] sequence_value, int length, longint start_edge, bit faults);
  lane_packet packet;
  int         action;
  action = $urandom_range(99);
  if (action < 10) begin
    return;
  end
  if (action >= 60 && faults) begin
    packet = good_packet(lane, sequence_value, length);
    if (action < 70) begin
      packet.words[1 + $urandom_range(length)] ^= 32'h1 << $urandom_range(31);
    end else if (action < 78) begin
      packet.words[0][8 + $urandom_range(7)] ^= 1'b1;
      packet.words[length + 1] = crc_of_words(packet.words, length + 1);
    end else if (action < 86) begin
      packet.tail_nibbles = 1 + $urandom_range(6);
      packet.tail_word    = packet.words[1 + $urandom_range(length)];
      packet.words        = packet.words[0:$urandom_range(length)];
    end else if (action < 93) begin
      packet.words.push_back($urandom());
    end
    send(packet, start_edge);
    start_edge = lane_free(lane) + $urandom_range(3);
  end
  send(good_packet(lane, sequence_value, length), start_edge);
endtask

task automatic test_random();
  longint      base;
  int          episodes;
  int          longest;
  int          lengths [4];
  logic [15:0] sequence_value;

  episodes = 24;
  void'($value$plusargs("episodes=%d", episodes));
  start_chip(16'h01C0);
  sequence_value = 16'($urandom());
  for (int episode = 0; episode < episodes; episode++) begin
    case ($urandom_range(2))
      0: begin
        u_host.ready_mode = u_host.READY_HIGH;
      end
      default: begin
        u_host.ready_mode    = u_host.READY_RANDOM;
        u_host.ready_percent = 30 + $urandom_range(60);
      end
    endcase
    longest = ($urandom_range(7) == 0) ? max_length : 40;
    base    = board_edge + 10;
    for (int lane = 0; lane < 4; lane++) begin
      lengths[lane] = 1 + $urandom_range(longest - 1);
      random_lane(lane, sequence_value, lengths[lane], base + $urandom_range(40), longest < max_length);
    end
    sequence_value++;
    wait_quiet(12000);
  end
  u_host.ready_mode = u_host.READY_HIGH;
  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Bench cases of the slot protocol, as far as the pins can place them
// ============================================================================
task automatic test_protocol();
  longint     base;
  lane_packet packet;
  longint     lane0_end;

  start_chip(16'h0280);

  // Case 15 and 16: headers of lanes 0 and 1 for a new chirp in one cycle
  // after reset; four verdicts together, one failing, then its resend
  note("headers and verdicts of several lanes together");
  base = board_edge + 10;
  chirp(16'h7000, 3, base, 4'b0111, 0);
  packet = good_packet(3, 16'h7000, 3);
  packet.words[2] ^= 32'h0000_0040;
  send(packet, base);
  send(good_packet(3, 16'h7000, 3), base + 8 * 5 + 1);
  wait_quiet(1000);

  // Case 5 and 18: a second good packet of a passed lane is dropped and the
  // frame keeps the first; a grant meets another lane's verdict
  note("repeated header of a passed lane, grant beside a verdict");
  base = board_edge + 10;
  send(good_packet(0, 16'h7001, 4), base);
  send(good_packet(0, 16'h7001, 4), base + 50);
  lane0_end = base + 8 * 6;
  send(good_packet(1, 16'h7001, 4), lane0_end - 7);
  chirp(16'h7001, 4, base + 100, 4'b1100, 1);
  wait_quiet(1000);

  // Case 20: slot 1 closes before slot 0 and its frame leaves first
  note("slot 1 closes before slot 0");
  base = board_edge + 10;
  chirp(16'h7010, 2, base, 4'b0111, 1);
  chirp(16'h7011, 2, base + 60, 4'hF, 1);
  send(good_packet(3, 16'h7010, 2), base + 200);
  wait_quiet(1000);

  // Case 19: every slot open and a header of a new chirp
  note("every slot open, header of a new chirp");
  base = board_edge + 10;
  for (int number = 0; number < slots; number++) begin
    chirp(16'h7020 + 16'(number), 2, base + 40 * number, 4'b0111, 1);
  end
  chirp(16'h7020 + 16'(slots), 2, base + 40 * slots + 200, 4'hF, 1);
  wait_edge(base + 40 * slots + 20);
  check_slot_status();
  base = base + 40 * slots + 300;
  for (int number = 0; number < slots; number++) begin
    send(good_packet(3, 16'h7020 + 16'(number), 2), base + 40 * number);
  end
  wait_quiet(2000);

  // Case 21 and 24: one enable change completes two slots, which close in
  // slot order although slot 1 opened first
  note("two slots closed by one enable change");
  base = board_edge + 10;
  chirp(16'h7030, 2, base, 4'b0111, 1);
  chirp(16'h7031, 2, base + 40, 4'b0111, 1);
  send(good_packet(3, 16'h7030, 2), base + 80);
  chirp(16'h7032, 2, base + 160, 4'b0111, 1);
  wait_edge(base + 240);
  reg_write(ADDR_CTRL, 16'h0007);
  reg_write(ADDR_CTRL, 16'h000F);
  wait_quiet(1000);
  note("every lane disabled closes every open slot");
  base = board_edge + 10;
  chirp(16'h7033, 2, base, 4'b0011, 1);
  chirp(16'h7034, 2, base + 40, 4'b0001, 1);
  chirp(16'h7033, 2, base + 80, 4'b1100, 1);
  chirp(16'h7035, 2, base + 160, 4'b0110, 1);
  wait_edge(base + 240);
  reg_write(ADDR_CTRL, 16'h0000);
  reg_write(ADDR_CTRL, 16'h000F);
  wait_quiet(1000);

  // Case 1 and 4: a slot times out empty under a long packet, is reused
  // for the next chirp, and the late pass is ignored
  note("late verdict after an empty close and reuse");
  reg_write(ADDR_TIMEOUT, 16'h0010);
  base = board_edge + 10;
  send(good_packet(1, 16'h7040, max_length), base);
  wait_edge(base + 90);
  reg_write(ADDR_TIMEOUT, 16'h0280);
  chirp(16'h7041, 2, base + 200, 4'b1101, 2);
  send(good_packet(1, 16'h7041, 2), base + 8 * (max_length + 2) + 2);
  wait_quiet(2000);

  // Case 2: the slot reopens for the same chirp by another lane, and the
  // late pass of the first lane, which holds no claim there, is ignored
  note("late verdict at a slot reopened for its own chirp");
  reg_write(ADDR_CTRL, 16'h0003);
  reg_write(ADDR_TIMEOUT, 16'h0010);
  base = board_edge + 10;
  send(good_packet(0, 16'h7050, max_length), base);
  wait_edge(base + 90);
  reg_write(ADDR_TIMEOUT, 16'h0280);
  send(good_packet(1, 16'h7050, 2), base + 200);
  send(good_packet(0, 16'h7050, 3), base + 8 * (max_length + 2) + 2);
  wait_quiet(2000);
  reg_write(ADDR_CTRL, 16'h000F);

  // Case 10: a late header is dropped while its chirp is among the last
  // four frames, and opens a slot of its own after the fourth
  note("release history of four frames");
  reg_write(ADDR_TIMEOUT, 16'h0040);
  base = board_edge + 10;
  chirp(16'h7060, 2, base, 4'b0111, 1);
  for (int number = 1; number <= 3; number++) begin
    chirp(16'h7060 + 16'(number), 2, base + 300 + 60 * number, 4'hF, 1);
  end
  send(good_packet(3, 16'h7060, 2), base + 600);
  chirp(16'h7064, 2, base + 700, 4'hF, 1);
  send(good_packet(3, 16'h7060, 2), base + 800);
  wait_quiet(2000);

  // Case 13 and 3: a late header near the release of its chirp's frame is
  // dropped either way, and again through the history; no slot opens
  note("late header as its frame is released");
  base = board_edge + 10;
  chirp(16'h7070, 30, base, 4'b0111, 1);
  send(good_packet(3, 16'h7070, 2), base + 8 + 217 + 26);
  send(good_packet(3, 16'h7070, 2), base + 8 + 217 + 100);
  wait_quiet(2000);
  check_slot_status();

  // Case 23: a short timeout closes within its bounds, seen through the
  // time at which the frame leaves
  note("short timeout");
  reg_write(ADDR_TIMEOUT, 16'h0008);
  base = board_edge + 10;
  chirp(16'h7080, 1, base, 4'b0111, 0);
  wait_quiet(1000);
  reg_write(ADDR_TIMEOUT, 16'h0280);

  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Lane status: flags, clears, resets and bist mode
// ============================================================================
function automatic string flag_name(int flag);
  case (flag / 4)
    0: return $sformatf("error flag of lane %0d", flag % 4);
    1: return $sformatf("erasure flag of lane %0d", flag % 4);
    default: return $sformatf("drop flag of lane %0d", flag % 4);
  endcase
endfunction

// Two reads in a row, so a read that changed the flags shows
task automatic expect_lane_status(logic [15:0] expected, string what);
  logic [15:0] first;
  logic [15:0] second;
  read_lane_status(first);
  read_lane_status(second);
  if (first !== expected || second !== expected) begin
    fail($sformatf("LANE_STATUS read %04h then %04h, expected %04h: %s", first, second, expected, what));
  end
endtask

// The event of one flag alone: a bad header on its lane, a chirp without
// its lane, or a late repeat of a chirp that its lane has passed
task automatic flag_event(int flag, logic [15:0] sequence_value);
  int     lane;
  longint base;
  lane = flag % 4;
  base = board_edge + 10;
  case (flag / 4)
    0: begin
      send(raw_packet(lane, {sequence_value, 6'b000001, 2'(lane), 8'd2}, 2), base);
    end
    1: begin
      chirp(sequence_value, 2, base, 4'hF & ~(4'b0001 << lane), 1);
    end
    default: begin
      chirp(sequence_value, 2, base, 4'hF, 1);
      send(good_packet(lane, sequence_value, 2), base + 200);
    end
  endcase
  wait_quiet(2000);
endtask

// ----------------------------------------------------------------------------
// Clearing writes against the event of every flag
// ----------------------------------------------------------------------------
// A round lasts 4,237 board cycles (169.48 us, exactly 20,000 core cycles
// and so a whole number of timeout ticks), after which both clocks are back
// in the same phase. Each round holds one case per flag at its own board
// edge, so the event of a case falls in the same core cycle relative to the
// case start in every round. Each case makes one write, whose 24th edge
// sits in the middle of a core cycle, one core cycle later per step. While
// the core cycle of the event is searched the write loads the flag's
// counter, and then it clears the flag in that cycle and in the next one.
//
// Twelve cases of 340 board cycles fit in a round. The longest, an erasure
// case, ends its read about 190 cycles after its start, and the next case
// is set up 120 cycles before its own start.
localparam longint ROUND_EDGES  = 4237;
localparam longint CASE_FIRST   = 130;
localparam longint CASE_EDGES   = 340;
localparam longint CASE_SETUP   = 120;
localparam int     SWEEP_STEPS  = 128;
localparam int     SWEEP_ROUNDS = 14;
localparam int     STATUS_FLAGS = 12;
localparam int     SWEEP_TICKS  = 16;

typedef enum {SEARCHING, CLEAR_SAME, CLEAR_NEXT} sweep_phase;

sweep_phase flag_phase     [STATUS_FLAGS];
int         flag_low       [STATUS_FLAGS];
int         flag_high      [STATUS_FLAGS];
int         clears_same    [STATUS_FLAGS];
int         clears_next    [STATUS_FLAGS];
bit         flag_failed    [STATUS_FLAGS];
realtime    write_offset   [STATUS_FLAGS];
bit         step_measured  [STATUS_FLAGS][SWEEP_STEPS];
bit         step_in_time   [STATUS_FLAGS][SWEEP_STEPS];

// Start of the search window after the case start. A header word is
// complete after eight board cycles, and an erasure comes at least
// (TIMEOUT - 1) x 16 core cycles after the slot opens.
function automatic realtime window_start(int flag);
  realtime start;
  start = 8 * board_period - 6 * core_period;
  if (flag / 4 == 1) begin
    start += (SWEEP_TICKS - 1) * 16 * core_period;
  end
  return start;
endfunction

// Event of one flag at the case start: a bad header on its lane, a chirp
// without its lane closed by timeout, or a late repeat of a chirp framed
// just before
task automatic sweep_event(int flag, logic [15:0] sequence_value, longint case_start);
  int lane;
  lane = flag % 4;
  case (flag / 4)
    0: begin
      send(raw_packet(lane, {sequence_value, 6'b100000, 2'(lane), 8'd2}, 2), case_start);
    end
    1: begin
      chirp(sequence_value, 2, case_start, 4'hF & ~(4'b0001 << lane), 1);
    end
    default: begin
      chirp(sequence_value, 2, case_start - 110, 4'hF, 1);
      send(good_packet(lane, sequence_value, 2), case_start);
    end
  endcase
endtask

// Step of the next case of a flag. The search halves the window until two
// neighbouring steps are both measured, the lower one acting in or before
// the event's cycle and the upper one after it.
function automatic int next_step(int flag);
  int low;
  int high;
  low  = flag_low[flag];
  high = flag_high[flag];
  if (flag_phase[flag] == SEARCHING) begin
    if (high - low > 1) begin
      return (low + high) / 2;
    end
    if (!step_measured[flag][low]) begin
      return low;
    end
    if (!step_measured[flag][high]) begin
      return high;
    end
    if (!step_in_time[flag][low] || step_in_time[flag][high]) begin
      fail($sformatf("%s: steps %0d and %0d do not hold the core cycle of its event", flag_name(flag), low, high));
      flag_failed[flag] = 1;
    end else begin
      note($sformatf("%s: a write at step %0d acts in the core cycle of its event, at step %0d one cycle after it",
                     flag_name(flag), low, high));
    end
    flag_phase[flag] = CLEAR_SAME;
  end
  if (flag_phase[flag] == CLEAR_SAME) begin
    return low;
  end
  return high;
endfunction

task automatic sweep_case(int flag, int round, longint case_start);
  int          step;
  logic [6:0]  address;
  logic [15:0] value;
  logic [15:0] result;
  realtime     target;
  realtime     edge24;
  realtime     edge8;
  bit          in_time;

  step = next_step(flag);
  if (board_edge > case_start - CASE_SETUP) begin
    fail($sformatf("%s: round %0d reached its case at edge %0d, late for edge %0d",
                   flag_name(flag), round, board_edge, case_start - CASE_SETUP));
  end
  wait_edge(case_start - CASE_SETUP);
  sweep_event(flag, 16'h9000 + 16'(16 * round + flag), case_start);
  if (flag_failed[flag]) begin
    return;
  end

  // Load of the counter while searching, else a clear of the flag alone
  if (flag_phase[flag] == SEARCHING) begin
    address = ADDR_ERRORS + 7'(flag);
    value   = 16'h1000 + 16'(256 * round + 16 * flag);
  end else begin
    address = ADDR_LANE_STATUS;
    value   = 16'h0001 << flag;
  end
  target = time_of_edge(case_start) + write_offset[flag] + step * core_period;
  wait_time(target - write_lead_ns());
  spi_write(address, value, 0, edge24);
  u_model.register_write(address, value, edge24);
  if (edge24 < target - 0.001 || edge24 > target + 0.001) begin
    fail($sformatf("%s: write at %0.3f ns, planned at %0.3f ns", flag_name(flag), edge24, target));
  end
  wait_edges(20);

  // A counter reads the loaded value plus one when the load acted in or
  // before the core cycle of the event, and the loaded value after it
  if (flag_phase[flag] == SEARCHING) begin
    reg_read(address, result, edge8);
    u_model.check_counter(flag, result, edge8, edge8 + 10 * core_period, counter_name(flag));
    in_time = (result == value + 16'd1);
    if (result != value && !in_time) begin
      fail($sformatf("%s: loaded with %04h at step %0d, reads %04h", counter_name(flag), value, step, result));
    end
    step_measured[flag][step] = 1;
    step_in_time[flag][step]  = in_time;
    if (in_time) begin
      flag_low[flag] = step;
    end else begin
      flag_high[flag] = step;
    end
    return;
  end

  // The flag stays set when the clear acts in the cycle of its event, and
  // is cleared when the clear acts one cycle later
  read_lane_status(result);
  if (flag_phase[flag] == CLEAR_SAME) begin
    clears_same[flag]++;
    flag_phase[flag] = CLEAR_NEXT;
    if (result[flag] !== 1'b1) begin
      fail($sformatf("%s: a clear in the core cycle of its event (step %0d) leaves LANE_STATUS %04h, bit %0d must stay set",
                     flag_name(flag), step, result, flag));
    end else begin
      note($sformatf("%s: a clear in the core cycle of its event leaves the flag set, LANE_STATUS %04h",
                     flag_name(flag), result));
    end
  end else begin
    clears_next[flag]++;
    flag_phase[flag] = CLEAR_SAME;
    if (result[flag] !== 1'b0) begin
      fail($sformatf("%s: a clear one core cycle after its event (step %0d) leaves LANE_STATUS %04h, bit %0d must be clear",
                     flag_name(flag), step, result, flag));
    end else begin
      note($sformatf("%s: a clear one core cycle after its event clears the flag, LANE_STATUS %04h",
                     flag_name(flag), result));
    end
  end
endtask

task automatic collision_sweep();
  longint  first_edge;
  longint  case_start;
  realtime nominal;
  int      round;
  bit      swept;

  note("clearing writes against the event of every flag, swept in core cycles");
  reg_write(ADDR_TIMEOUT, 16'(SWEEP_TICKS));
  first_edge = board_edge + 200;
  for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
    flag_phase[flag]  = SEARCHING;
    flag_low[flag]    = 0;
    flag_high[flag]   = SWEEP_STEPS - 1;
    clears_same[flag] = 0;
    clears_next[flag] = 0;
    flag_failed[flag] = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      step_measured[flag][step] = 0;
      step_in_time[flag][step]  = 0;
    end
    case_start         = first_edge + CASE_FIRST + flag * CASE_EDGES;
    nominal            = time_of_edge(case_start) + window_start(flag);
    write_offset[flag] = core_phase + ($floor((nominal - core_phase) / core_period) + 0.5) * core_period
                       - time_of_edge(case_start);
  end

  // Every round runs the case of every flag, so that the chip sees the
  // same traffic in each round
  round = 0;
  swept = 0;
  while (!swept && round < SWEEP_ROUNDS) begin
    for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
      sweep_case(flag, round, first_edge + round * ROUND_EDGES + CASE_FIRST + flag * CASE_EDGES);
    end
    round++;
    swept = 1;
    for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
      if (!flag_failed[flag] && (clears_same[flag] == 0 || clears_next[flag] == 0)) begin
        swept = 0;
      end
    end
  end
  if (!swept) begin
    fail($sformatf("clear sweep not finished in %0d rounds", SWEEP_ROUNDS));
  end
  note($sformatf("clear sweep: %0d flags in %0d rounds", STATUS_FLAGS, round));
  wait_quiet(2000);
  check_counters();
endtask

task automatic test_lane_status();
  logic [15:0] expected;
  logic [15:0] value;
  logic [15:0] control;
  longint      base;
  realtime     low_time;
  realtime     seen;

  start_chip(16'h0020);
  expect_lane_status(16'h0000, "after reset");

  // --------------------------------------------------------------------------
  // Each flag from its own event
  // --------------------------------------------------------------------------
  note("each flag set by its own event");
  expected = 16'h0000;
  for (int flag = 0; flag < 12; flag++) begin
    flag_event(flag, 16'h8000 + 16'(flag));
    expected[flag] = 1'b1;
    expect_lane_status(expected, flag_name(flag));
    check_counter(flag);
  end

  // Writes that clear nothing
  note("writes that clear no flag");
  reg_write(ADDR_LANE_STATUS, 16'h0000);
  expect_lane_status(16'h0FFF, "after a write of 0000");
  reg_write(ADDR_LANE_STATUS, 16'hF000);
  expect_lane_status(16'h0FFF, "after a write of F000");
  for (int counter = 0; counter < 12; counter++) begin
    reg_write(ADDR_ERRORS + 7'(counter), 16'hFFFF);
  end
  reg_write(ADDR_BIST_STATUS, 16'hFFFF);
  reg_write(ADDR_SLOT_STATUS, 16'hFFFF);
  reg_write(7'h07, 16'hFFFF);
  reg_write(7'h16, 16'hFFFF);
  reg_write(7'h26, 16'hFFFF);
  reg_write(7'h46, 16'hFFFF);
  expect_lane_status(16'h0FFF, "after writes of FFFF to other addresses");

  note("clear of some flags");
  reg_write(ADDR_LANE_STATUS, 16'h05A5);
  expect_lane_status(16'h0A5A, "after a write of 05A5");

  // Flags cannot be set in bist mode, which only rst_n enters, so a BIST
  // start refused in func mode is the one BIST action that meets them
  reg_write(ADDR_BIST_CTRL, 16'h0001);
  check_reg(ADDR_BIST_STATUS, 16'h0008, "BIST_STATUS after a refused start");
  expect_lane_status(16'h0A5A, "after a refused BIST start");

  // --------------------------------------------------------------------------
  // Soft resets keep the flags
  // --------------------------------------------------------------------------
  // The reset is set while a second chirp is in progress and the frame of
  // the first is being sent. Neither reset counts an event here.
  reg_write(ADDR_TIMEOUT, 16'h0060);
  for (int kind = 0; kind < 2; kind++) begin
    control = (kind == 0) ? 16'h001F : 16'h002F;
    note((kind == 0) ? "core soft reset in mid-traffic with flags set" : "board soft reset in mid-traffic with flags set");
    base = board_edge + 10;
    chirp(16'h8100 + 16'(2 * kind), 30, base, 4'hF, 2);
    chirp(16'h8101 + 16'(2 * kind), 30, base + 300, 4'hF, 2);
    wait_time(time_of_edge(base + 400) - write_lead_ns());
    soft_reset_set(control);
    expect_lane_status(16'h0A5A, "while the soft reset is held");
    soft_reset_clear(16'h000F);
    expect_lane_status(16'h0A5A, "in the first transfer after the soft reset");
    wait_quiet(4000);
    expect_lane_status(16'h0A5A, "after the soft reset");
  end
  check_counters();

  // --------------------------------------------------------------------------
  // rst_n clears the flags
  // --------------------------------------------------------------------------
  // A bad header adds the lane 0 error flag, then rst_n falls while the
  // packets of a chirp are in progress and the frame of another is sent
  note("rst_n in mid-traffic with flags set");
  base = board_edge + 10;
  send(raw_packet(0, {16'h8200, 6'b000010, 2'd0, 8'd4}, 4), base);
  chirp(16'h8201, 30, base + 60, 4'hF, 2);
  chirp(16'h8202, 30, base + 360, 4'hF, 2);
  wait_edge(base + 100);
  expect_lane_status(16'h0A5B, "with traffic before rst_n");
  wait_edge(base + 450);
  #(17.0);
  if (u_host.current == null) begin
    fail("no frame in progress when rst_n falls, the test lost its point");
  end
  low_time = $realtime;
  rst_n_pin = 1'b0;
  u_model.chip_reset(low_time);
  u_host.reset_cut();
  u_host.idle_required = 1;
  wait_time(low_time + 1000.0);
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;
  expect_lane_status(16'h0000, "in the first transfer after rst_n");
  wait_quiet(3000);
  expect_lane_status(16'h0000, "after rst_n");
  check_counters();

  // --------------------------------------------------------------------------
  // Each flag alone, with its counter at FFFF
  // --------------------------------------------------------------------------
  note("each flag alone, set with its counter at FFFF and cleared alone");
  reg_write(ADDR_TIMEOUT, 16'h0020);
  for (int flag = 0; flag < 12; flag++) begin
    reg_write(ADDR_ERRORS + 7'(flag), 16'hFFFF);
    flag_event(flag, 16'h8300 + 16'(flag));
    check_reg(ADDR_ERRORS + 7'(flag), 16'hFFFF, counter_name(flag));
    expect_lane_status(16'h0001 << flag, flag_name(flag));
    reg_write(ADDR_LANE_STATUS, 16'h0001 << flag);
    read_lane_status(value);
    if (value !== 16'h0000) begin
      fail($sformatf("LANE_STATUS %04h after the clear of the %s", value, flag_name(flag)));
    end
  end

  note("clear of every flag at once");
  flag_event(5, 16'h8310);
  flag_event(0, 16'h8311);
  flag_event(11, 16'h8312);
  expect_lane_status(16'h0821, "before a write of FFFF");
  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
  expect_lane_status(16'h0000, "after a write of FFFF");

  collision_sweep();

  // --------------------------------------------------------------------------
  // Bist mode
  // --------------------------------------------------------------------------
  // Entering bist mode takes rst_n, which clears the flags. Bad packets on
  // every lane and two marches must leave them clear.
  note("bist mode: flags stay clear through two marches");
  wait_quiet(1000);
  rst_n_pin = 1'b0;
  u_model.chip_reset($realtime);
  u_host.reset_cut();
  u_host.idle_required = 1;
  #(100.0);
  bist_mode_pin    = 1'b1;
  u_host.frames_on = 0;
  #(200.0);
  rst_n_pin = 1'b1;
  #(10.0);
  u_host.idle_required = 0;
  expect_lane_status(16'h0000, "in the first transfer after rst_n in bist mode");
  base = board_edge + 10;
  for (int lane = 0; lane < 4; lane++) begin
    send(raw_packet(lane, {16'h8500, 6'b000001, 2'(lane), 8'd2}, 2), base + 2 * lane);
  end
  chirp(16'h8501, 2, base + 60, 4'b0111, 1);
  wait_host_valid(1'b1, march_ns() * 1.5 + 3000.0, "BIST done after reset", seen);
  expect_lane_status(16'h0000, "after the march that follows rst_n");
  bist_march(16'h0000, 0, "march over SPI in the lane status run");
  expect_lane_status(16'h0000, "after a march started over SPI");

  // Back to func mode, where events set flags again
  note("func mode after bist mode");
  rst_n_pin = 1'b0;
  u_model.chip_reset($realtime);
  #(100.0);
  bist_mode_pin    = 1'b0;
  u_host.frames_on = 1;
  #(100.0);
  u_host.idle_required = 1;
  #(100.0);
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;
  expect_lane_status(16'h0000, "in the first transfer after rst_n leaving bist mode");
  reg_write(ADDR_TIMEOUT, 16'h0020);
  flag_event(1, 16'h8600);
  flag_event(6, 16'h8601);
  expect_lane_status(16'h0042, "after events in func mode");
  check_counters();
  check_slot_status();
endtask

// ============================================================================
// Func mode with scan_enable high or floating
// ============================================================================
// The scan_enable pad has no pull, so a board may tie it high or leave it
// floating. With test_mode at 0 the chip must behave exactly as with the
// pin low.
bit scan_enable_floating;
int scan_enable_toggles;

task automatic check_frames_since(int first, int expected, string what);
  if (frames_seen - first != expected) begin
    fail($sformatf("%0d frames left the chip %s, %0d expected", frames_seen - first, what, expected));
  end
endtask

task automatic test_scan_enable_func();
  longint      base;
  longint      spacing;
  lane_packet  packet;
  realtime     rise_time;
  realtime     low_time;
  int          skew [4];
  int          length;
  int          first_frame;

  skew[0]              = 0;
  skew[1]              = 3;
  skew[2]              = 1;
  skew[3]              = 6;
  scan_enable_floating = 0;
  scan_enable_toggles  = 0;

  // --------------------------------------------------------------------------
  // Power-on with scan_enable tied high
  // --------------------------------------------------------------------------
  u_model.configure(func_core_period, board_period, board_phase, slots);
  u_model.power_on();
  u_model.chip_reset(0.0);
  u_host.ready_mode = u_host.READY_HIGH;
  u_host.max_words  = 4 * max_length + 4;
  #(2.0);
  scan_enable_pin = 1'b1;
  #(58.0);
  u_host.checking      = 1;
  u_host.idle_required = 1;
  #(240.0);
  rst_n_pin = 1'b1;
  rise_time = $realtime;
  u_model.chip_release(rise_time);
  #(7.0);
  u_host.idle_required = 0;

  // The core domain leaves reset two core cycles after rst_n rises, the
  // lane captures and the host port up to three board cycles after that
  wait_time(rise_time + 2.0 * core_period + 3.0 * board_period);
  check_reg(ADDR_ID, CHIP_ID, "ID with scan_enable high");
  check_reg(ADDR_CTRL, 16'h000F, "CTRL with scan_enable high");
  reg_write(ADDR_TIMEOUT, 16'h0100);
  check_reg(ADDR_TIMEOUT, 16'h0100, "TIMEOUT with scan_enable high");

  // --------------------------------------------------------------------------
  // Chirp 5, then full chirps with scan_enable high
  // --------------------------------------------------------------------------
  // Lanes 0 and 1 send the example packets of the interface specification,
  // section 2.1, with their CRC words as printed there
  note("chirp 5 with scan_enable high");
  first_frame = frames_seen;
  base = board_edge + 10;
  packet = new(0);
  packet.words = '{32'h0005_0001, 32'hA0A0_A0A0, 32'h9E8E_190A};
  send(packet, base);
  packet = new(1);
  packet.words = '{32'h0005_0102, 32'h1234_5678, 32'h9ABC_DEF0, 32'h6FB1_1BF0};
  send(packet, base + 1);
  send(good_packet(2, 16'h0005, 2), base + 2);
  send(good_packet(3, 16'h0005, 1), base + 3);
  wait_quiet(1000);
  check_frames_since(first_frame, 1, "for chirp 5");

  // Each chirp starts after the frame of the one before is written, so no
  // header meets the release of a slot
  note("chirps 6 to 9 with scan_enable high, the last at the longest payload");
  first_frame = frames_seen;
  base    = board_edge + 10;
  spacing = 8 * (24 + 2) + 60;
  for (int number = 0; number < 4; number++) begin
    for (int lane = 0; lane < 4; lane++) begin
      length = (number == 3) ? max_length : 1 + (11 * number + 7 * lane) % 24;
      send(good_packet(lane, 16'h0006 + 16'(number), length), base + number * spacing + skew[lane]);
    end
  end
  wait_quiet(3000);
  check_frames_since(first_frame, 4, "for chirps 6 to 9");

  // Lane 2 fails its CRC and is erased at the timeout, and a second packet
  // of lane 0 is dropped while the slot waits for lane 2
  note("chirp 10 with a CRC error and a dropped repeat");
  reg_write(ADDR_TIMEOUT, 16'h0020);
  first_frame = frames_seen;
  base = board_edge + 10;
  chirp(16'h000A, 4, base, 4'b1011, 2);
  packet = good_packet(2, 16'h000A, 4);
  packet.words[2] ^= 32'h0040_0000;
  send(packet, base + 4);
  send(good_packet(0, 16'h000A, 4), base + 60);
  wait_quiet(2000);
  check_frames_since(first_frame, 1, "for chirp 10");
  check_reg(ADDR_FRAMES, 16'd6, "FRAMES after chirps 5 to 10");
  expect_lane_status(16'h0144, "after chirp 10");
  reg_write(ADDR_TIMEOUT, 16'h0100);

  // --------------------------------------------------------------------------
  // scan_enable floating during traffic
  // --------------------------------------------------------------------------
  // The pin toggles at intervals that follow neither clock, while frames
  // leave with random back pressure and registers are written and read.
  // Lane 1 sends a header with the wrong lane ID before its packet of
  // chirp 13. The chirps are spaced so that each frame has drained before
  // the next but one is written, so no slot release waits on the host and
  // meets a header.
  note("chirps 11 to 14 with scan_enable toggling");
  scan_enable_floating = 1;
  fork
    begin
      while (scan_enable_floating) begin
        #(3.0 + 0.1 * $urandom_range(470));
        scan_enable_pin = !scan_enable_pin;
        scan_enable_toggles++;
      end
    end
  join_none
  u_host.ready_mode    = u_host.READY_RANDOM;
  u_host.ready_percent = 60;
  first_frame = frames_seen;
  base    = board_edge + 10;
  spacing = 8 * (12 + 2) + 90;
  for (int number = 0; number < 4; number++) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (number == 2 && lane == 1) begin
        send(raw_packet(1, {16'h000D, 6'b000000, 2'd3, 8'd2}, 2), base + number * spacing + skew[lane]);
        send(good_packet(1, 16'h000D, 1 + (5 * number + 3 * lane) % 12), lane_free(1) + 2);
      end else begin
        send(good_packet(lane, 16'h000B + 16'(number), 1 + (5 * number + 3 * lane) % 12),
             base + number * spacing + skew[lane]);
      end
    end
  end
  reg_write(ADDR_TIMEOUT, 16'h00C0);
  check_reg(ADDR_TIMEOUT, 16'h00C0, "TIMEOUT with scan_enable toggling");
  check_reg(ADDR_ID, CHIP_ID, "ID with scan_enable toggling");
  check_counter(COUNTER_FRAMES);
  check_counter(COUNTER_ERRORS + 1);
  wait_quiet(4000);
  scan_enable_floating = 0;
  #(60.0);
  scan_enable_pin   = 1'b1;
  u_host.ready_mode = u_host.READY_HIGH;
  note($sformatf("scan_enable toggled %0d times", scan_enable_toggles));
  if (scan_enable_toggles < 100) begin
    fail($sformatf("scan_enable toggled only %0d times during traffic, the test lost its point", scan_enable_toggles));
  end
  check_frames_since(first_frame, 4, "for chirps 11 to 14");

  // --------------------------------------------------------------------------
  // Registers after the traffic
  // --------------------------------------------------------------------------
  // Flags: errors of lanes 1 and 2, erasure of lane 2, drop of lane 0
  note("registers after the traffic");
  check_counters();
  check_slot_status();
  check_reg(ADDR_FRAMES, 16'd10, "FRAMES after chirps 5 to 14");
  expect_lane_status(16'h0146, "after chirps 5 to 14");
  reg_write(ADDR_LANE_STATUS, 16'h0FFF);
  expect_lane_status(16'h0000, "after a write of 0FFF");
  check_reg(ADDR_ID, CHIP_ID, "ID after the traffic");

  // --------------------------------------------------------------------------
  // rst_n with scan_enable high
  // --------------------------------------------------------------------------
  note("rst_n with scan_enable high, ID in the first transfer");
  low_time = $realtime;
  rst_n_pin = 1'b0;
  u_model.chip_reset(low_time);
  u_host.reset_cut();
  u_host.idle_required = 1;
  wait_time(low_time + 500.0);
  rst_n_pin = 1'b1;
  u_model.chip_release($realtime);
  #(10.0);
  u_host.idle_required = 0;
  check_reg(ADDR_ID, CHIP_ID, "ID in the first transfer after rst_n");
  first_frame = frames_seen;
  chirp(16'h0010, 6, board_edge + 10, 4'hF, 2);
  wait_quiet(1500);
  check_frames_since(first_frame, 1, "for chirp 16 after rst_n");
  check_reg(ADDR_FRAMES, 16'd1, "FRAMES after rst_n and one chirp");
  check_counter(COUNTER_ERRORS + 2);
  check_counter(COUNTER_DROPS);
  expect_lane_status(16'h0000, "after rst_n");
endtask

// ============================================================================
// Run selection
// ============================================================================
task automatic run_test(string name);
  case (name)
    "workload": begin
      test_workload();
    end
    "resets": begin
      test_resets();
    end
    "errors": begin
      test_errors();
    end
    "slots": begin
      test_slots();
    end
    "registers": begin
      test_registers();
    end
    "bist": begin
      test_bist();
    end
    "shift": begin
      test_shift();
    end
    "random": begin
      test_random();
    end
    "capture": begin
      test_capture();
    end
    "protocol": begin
      test_protocol();
    end
    "lane_status": begin
      test_lane_status();
    end
    "scan_enable_func": begin
      test_scan_enable_func();
    end
    default: begin
      fail($sformatf("unknown test %s", name));
    end
  endcase
endtask
