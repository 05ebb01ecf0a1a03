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
  check_reg(7'h06, 16'h0000, "address 0x06");
  check_reg(7'h07, 16'h0000, "address 0x07");
  check_reg(7'h16, 16'h0000, "address 0x16");
  check_reg(7'h7F, 16'h0000, "address 0x7F");
  check_counters();

  // Writes to read-only and unlisted addresses are ignored; CTRL keeps its
  // six bits only
  reg_write(ADDR_ID, 16'h1234);
  reg_write(ADDR_SLOT_STATUS, 16'h000F);
  reg_write(ADDR_BIST_STATUS, 16'h03FF);
  reg_write(7'h06, 16'hFFFF);
  reg_write(7'h7F, 16'hFFFF);
  check_reg(ADDR_ID, 16'hB010, "ID after a write");
  check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS after a write");
  check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after a write");
  check_reg(7'h06, 16'h0000, "address 0x06 after a write");
  check_reg(7'h7F, 16'h0000, "address 0x7F after a write");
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
  check_reg(ADDR_ID, 16'hB010, "ID after shift");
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
    default: begin
      fail($sformatf("unknown test %s", name));
    end
  endcase
endtask
