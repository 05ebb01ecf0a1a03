// ============================================================================
// reference_model.sv
// Packet-level model of the chip at its pins
// ============================================================================

`timescale 1ns / 1ps

// The model is driven by what the bench does at the pins: packet starts,
// register writes, resets and the frames it has taken from the host port.
// Every internal event is kept as a time window [lo, hi] that spans the
// latencies the specification allows. Events are applied in the order of
// their latest time, a guard interval behind the simulation. When the order
// of two windows that overlap decides an outcome, the stimulus has provoked
// a race that the specification leaves open, and the bench stops rather
// than guess.

package reference_model_pkg;
  import bench_pkg::*;

  class reference_model;

    // ========================================================================
    // Configuration
    // ========================================================================
    realtime core_ns;
    realtime board_ns;
    realtime board_phase;
    int      slots;
    int      slot_words;
    int      max_length;
    realtime guard_ns;
    int      errors;
    bit      verbose;

    localparam realtime FOREVER = 1.0e15;

    // Latency allowances, in core cycles unless named otherwise
    localparam int HEADER_CYCLES  = 20;
    localparam int VERDICT_CYCLES = 14;
    localparam int COUNTER_CYCLES = 3;
    localparam int TAKE_CYCLES    = 6;
    localparam int MERGE_EXTRA    = 14;

    function void configure(realtime core_period, realtime board_period, realtime board_offset, int slot_count);
      core_ns     = core_period;
      board_ns    = board_period;
      board_phase = board_offset;
      slots       = slot_count;
      slot_words  = BUFFER_WORDS / slots;
      max_length  = slot_words - 4;
      guard_ns    = 300.0;
      verbose     = $test$plusargs("model_verbose");
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0t model: %s", $realtime, message);
    endfunction

    function void race(string message);
      errors++;
      $display("BENCH FAIL %0t race provoked by the stimulus: %s", $realtime, message);
    endfunction

    function realtime max2(realtime a, realtime b);
      return (a > b) ? a : b;
    endfunction

    function bit overlap(realtime a_lo, realtime a_hi, realtime b_lo, realtime b_hi);
      return (a_lo <= b_hi) && (b_lo <= a_hi);
    endfunction

    // Time of board edge number k, and the number of the first edge after t
    function realtime edge_time(longint k);
      return board_phase + k * board_ns;
    endfunction

    function longint edge_after(realtime t);
      longint k;
      k = longint'((t - board_phase) / board_ns);
      while (edge_time(k) <= t) begin
        k++;
      end
      while (k > 0 && edge_time(k - 1) > t) begin
        k--;
      end
      return k;
    endfunction

    // ========================================================================
    // Events
    // ========================================================================
    localparam int EV_START         = 0;
    localparam int EV_HEADER        = 1;
    localparam int EV_VERDICT       = 2;
    localparam int EV_TIMEOUT       = 3;
    localparam int EV_MERGE_DONE    = 4;
    localparam int EV_BUFFER_FREE   = 5;
    localparam int EV_ENABLE        = 6;
    localparam int EV_TIMEOUT_VALUE = 7;
    localparam int EV_RESET         = 8;
    localparam int EV_RELEASE       = 9;

    typedef struct {
      realtime lo;
      realtime hi;
      int      kind;
      int      lane;
      int      slot;
      int      generation;
      int      packet;
      int      value;
      longint  serial;
    } model_event;

    model_event events[$];
    longint     event_serial;

    function void post(model_event item);
      int position;
      item.serial = event_serial;
      event_serial++;
      position = events.size();
      for (int index = 0; index < events.size(); index++) begin
        if (events[index].hi > item.hi) begin
          position = index;
          break;
        end
      end
      events.insert(position, item);
    endfunction

    function model_event make_event(int kind, realtime lo, realtime hi);
      model_event item;
      item.lo         = lo;
      item.hi         = hi;
      item.kind       = kind;
      item.lane       = -1;
      item.slot       = -1;
      item.generation = 0;
      item.packet     = -1;
      item.value      = 0;
      item.serial     = 0;
      return item;
    endfunction

    // Record of applied events, for the race checks
    typedef struct {
      realtime     lo;
      realtime     hi;
      int          kind;
      int          lane;
      int          slot;
      logic [15:0] sequence_value;
      int          outcome;
    } applied_event;

    localparam int OUTCOME_NONE    = 0;
    localparam int OUTCOME_GRANT   = 1;
    localparam int OUTCOME_OPEN    = 2;
    localparam int OUTCOME_DROP    = 3;
    localparam int OUTCOME_NO_SLOT = 4;
    localparam int OUTCOME_FRAMED  = 5;
    localparam int OUTCOME_EMPTY   = 6;
    localparam int OUTCOME_PASSED  = 7;

    applied_event recent[$];

    function void remember(realtime lo, realtime hi, int kind, int lane, int slot, logic [15:0] sequence_value, int outcome);
      applied_event item;
      item.lo             = lo;
      item.hi             = hi;
      item.kind           = kind;
      item.lane           = lane;
      item.slot           = slot;
      item.sequence_value = sequence_value;
      item.outcome        = outcome;
      recent.push_back(item);
      while (recent.size() > 0 && recent[0].hi < hi - 20000.0) begin
        void'(recent.pop_front());
      end
    endfunction

    // Slot use over time, for SLOT_STATUS reads
    typedef struct {
      int      slot;
      realtime lo;
      realtime hi;
      bit      busy;
    } slot_change;

    slot_change slot_history[$];

    function void slot_use(int slot, realtime lo, realtime hi, bit busy);
      slot_change item;
      item.slot = slot;
      item.lo   = lo;
      item.hi   = hi;
      item.busy = busy;
      slot_history.push_back(item);
      slot_change_lo[slot] = lo;
      slot_change_hi[slot] = hi;
    endfunction

    // ========================================================================
    // Packets
    // ========================================================================
    lane_packet packets[$];
    int         packet_slot[$];
    int         packet_epoch[$];
    bit         packet_captured[$];
    bit         packet_pass[$];

    // ========================================================================
    // Chip state
    // ========================================================================
    localparam int SLOT_FREE    = 0;
    localparam int SLOT_OPEN    = 1;
    localparam int SLOT_CLOSED  = 2;
    localparam int SLOT_MERGING = 3;

    int          slot_state      [8];
    logic [15:0] slot_sequence   [8];
    logic [3:0]  slot_passed     [8];
    logic [3:0]  slot_claimed    [8];
    int          slot_packet     [8][4];
    int          slot_generation [8];
    realtime     slot_open_lo    [8];
    realtime     slot_open_hi    [8];
    realtime     slot_close_lo   [8];
    realtime     slot_close_hi   [8];
    realtime     slot_change_lo  [8];
    realtime     slot_change_hi  [8];

    int          replay[$];
    logic [15:0] history[$];

    logic [3:0]  lane_enable;
    logic [15:0] timeout_value;
    bit          merge_busy;
    bit          merge_hold;
    int          merge_slot;
    int          next_buffer;
    int          frame_number;
    bit          buffer_busy    [2];
    realtime     buffer_free_lo [2];
    realtime     buffer_free_hi [2];
    realtime     merge_idle_lo;
    realtime     merge_idle_hi;
    realtime     release_lo;
    realtime     release_hi;
    int          epoch;

    frame_record expected[$];
    frame_record discarded[$];

    // Board-side lane enables, as seen by the captures
    realtime     enable_change_lo[$];
    realtime     enable_change_hi[$];
    logic [3:0]  enable_change_old[$];
    logic [3:0]  enable_change_new[$];

    // Resets of the board datapath, as seen by the captures
    realtime     reset_assert_lo[$];
    realtime     reset_assert_hi[$];
    realtime     reset_end_lo[$];
    realtime     reset_end_hi[$];

    // ========================================================================
    // Counters
    // ========================================================================
    typedef struct {
      int      counter;
      realtime lo;
      realtime hi;
      bit      is_write;
      bit      certain;
      int      value;
    } counter_entry;

    counter_entry counter_log[$];

    function void count(int counter, realtime lo, realtime hi, bit certain);
      counter_entry item;
      item.counter  = counter;
      item.lo       = lo;
      item.hi       = hi + COUNTER_CYCLES * core_ns;
      item.is_write = 0;
      item.certain  = certain;
      item.value    = 0;
      counter_log.push_back(item);
    endfunction

    function void counter_write(int counter, realtime lo, realtime hi, int value);
      counter_entry item;
      item.counter  = counter;
      item.lo       = lo;
      item.hi       = hi;
      item.is_write = 1;
      item.certain  = 1;
      item.value    = value;
      counter_log.push_back(item);
    endfunction

    // Range a read taken in [read_lo, read_hi] may return
    function void counter_range(int counter, realtime read_lo, realtime read_hi, output int low, output int high);
      int base;
      int last_write;
      realtime write_lo;
      realtime write_hi;
      last_write = -1;
      for (int index = 0; index < counter_log.size(); index++) begin
        if (counter_log[index].counter == counter && counter_log[index].is_write && counter_log[index].hi < read_lo) begin
          last_write = index;
        end
      end
      base     = 0;
      write_lo = -1.0;
      write_hi = -1.0;
      if (last_write >= 0) begin
        base     = counter_log[last_write].value;
        write_lo = counter_log[last_write].lo;
        write_hi = counter_log[last_write].hi;
      end
      low  = base;
      high = base;
      for (int index = 0; index < counter_log.size(); index++) begin
        counter_entry item;
        item = counter_log[index];
        if (item.counter != counter || item.is_write) begin
          continue;
        end
        if (item.certain && item.lo > write_hi && item.hi < read_lo) begin
          low++;
        end
        if (item.hi >= write_lo && item.lo <= read_hi) begin
          high++;
        end
      end
      if (low > 16'hFFFF) begin
        low = 16'hFFFF;
      end
      if (high > 16'hFFFF) begin
        high = 16'hFFFF;
      end
    endfunction

    // ========================================================================
    // Lane status flags
    // ========================================================================
    // Flag f follows the events of counter f. A clear is a write to
    // LANE_STATUS or rst_n, and an event in its window may land on either
    // side of it.
    localparam int STATUS_FLAGS = 12;

    typedef struct {
      realtime     lo;
      realtime     hi;
      logic [11:0] mask;
    } status_clear_entry;

    status_clear_entry status_clears[$];

    function void status_clear(logic [11:0] mask, realtime lo, realtime hi);
      status_clear_entry item;
      item.lo   = lo;
      item.hi   = hi;
      item.mask = mask;
      status_clears.push_back(item);
    endfunction

    // Flags a read taken in [read_lo, read_hi] may return, with a mask of
    // the bits that are certain
    function void lane_status(realtime read_lo, realtime read_hi, output logic [15:0] value, output logic [15:0] known);
      realtime clear_lo;
      realtime clear_hi;
      bit      surely;
      bit      maybe;
      advance($realtime);
      value = '0;
      known = '1;
      for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
        clear_lo = -1.0;
        clear_hi = -1.0;
        foreach (status_clears[index]) begin
          if (status_clears[index].mask[flag] && status_clears[index].hi < read_lo) begin
            clear_lo = status_clears[index].lo;
            clear_hi = status_clears[index].hi;
          end
        end
        surely = 0;
        maybe  = 0;
        foreach (counter_log[index]) begin
          if (counter_log[index].counter != flag || counter_log[index].is_write) begin
            continue;
          end
          if (counter_log[index].certain && counter_log[index].lo > clear_hi && counter_log[index].hi < read_lo) begin
            surely = 1;
          end
          if (counter_log[index].hi >= clear_lo && counter_log[index].lo <= read_hi) begin
            maybe = 1;
          end
        end
        foreach (status_clears[index]) begin
          if (status_clears[index].mask[flag] && status_clears[index].hi >= read_lo && status_clears[index].lo <= read_hi) begin
            surely = 0;
          end
        end
        value[flag] = surely;
        known[flag] = (surely == maybe);
      end
    endfunction

    // ========================================================================
    // Reset of the whole model
    // ========================================================================
    function void clear_datapath(bit clear_tracker);
      if (clear_tracker) begin
        for (int slot = 0; slot < 8; slot++) begin
          slot_state[slot]   = SLOT_FREE;
          slot_passed[slot]  = '0;
          slot_claimed[slot] = '0;
          slot_generation[slot]++;
        end
        replay.delete();
        history.delete();
      end
      merge_busy  = 0;
      next_buffer = 0;
      frame_number = 0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_busy[buffer]    = 0;
        buffer_free_lo[buffer] = 0.0;
        buffer_free_hi[buffer] = 0.0;
      end
      merge_idle_lo = 0.0;
      merge_idle_hi = 0.0;
      while (expected.size() > 0) begin
        discarded.push_back(expected.pop_front());
      end
      epoch++;
    endfunction

    function void power_on();
      errors       = 0;
      event_serial = 0;
      epoch        = 0;
      for (int slot = 0; slot < 8; slot++) begin
        slot_generation[slot] = 0;
        slot_change_lo[slot]  = 0.0;
        slot_change_hi[slot]  = 0.0;
      end
      clear_datapath(1);
      discarded.delete();
      slot_history.delete();
      counter_log.delete();
      status_clears.delete();
      lane_enable   = 4'hF;
      timeout_value = 16'h0280;
      merge_hold    = 1;
      release_lo    = 0.0;
      release_hi    = 0.0;
    endfunction

    // ========================================================================
    // Inputs from the bench
    // ========================================================================
    function void add_packet(lane_packet packet);
      model_event item;
      realtime start;
      packet.id = packets.size();
      packets.push_back(packet);
      packet_slot.push_back(-1);
      packet_epoch.push_back(epoch);
      packet_captured.push_back(0);
      packet_pass.push_back(0);
      start       = edge_time(packet.start_edge);
      item        = make_event(EV_START, start, start);
      item.lane   = packet.lane;
      item.packet = packet.id;
      post(item);
    endfunction

    // Register write that took effect within four core cycles of edge 24
    function void register_write(logic [6:0] address, logic [15:0] value, realtime edge24);
      realtime lo;
      realtime hi;
      model_event item;
      lo = edge24;
      hi = edge24 + 5 * core_ns;
      if (address >= ADDR_ERRORS && address <= ADDR_FRAMES) begin
        counter_write(int'(address - ADDR_ERRORS), lo, hi, int'(value));
      end
      if (address == ADDR_LANE_STATUS) begin
        status_clear(value[11:0], lo, hi);
      end
      if (address == ADDR_TIMEOUT) begin
        item       = make_event(EV_TIMEOUT_VALUE, lo, hi);
        item.value = int'(value);
        post(item);
      end
      if (address == ADDR_CTRL) begin
        if (value[3:0] != lane_enable_written) begin
          enable_change_lo.push_back(lo);
          enable_change_hi.push_back(hi + 4 * board_ns);
          enable_change_old.push_back(lane_enable_written);
          enable_change_new.push_back(value[3:0]);
          item       = make_event(EV_ENABLE, lo, hi);
          item.value = int'(value[3:0]);
          post(item);
          lane_enable_written = value[3:0];
        end
        if (value[5:4] != 2'b00 && soft_reset_written == 2'b00) begin
          datapath_reset(value[4] ? 1 : 0, lo, hi);
        end
        if (value[5:4] == 2'b00 && soft_reset_written != 2'b00) begin
          datapath_release(lo, hi);
        end
        soft_reset_written = value[5:4];
      end
    endfunction

    logic [3:0] lane_enable_written;
    logic [1:0] soft_reset_written;

    function void datapath_reset(bit clear_tracker, realtime lo, realtime hi);
      model_event item;
      reset_assert_lo.push_back(lo);
      reset_assert_hi.push_back(hi);
      reset_end_lo.push_back(FOREVER);
      reset_end_hi.push_back(FOREVER);
      item       = make_event(EV_RESET, lo, hi);
      item.value = clear_tracker;
      post(item);
    endfunction

    function void datapath_release(realtime lo, realtime hi);
      model_event item;
      reset_end_lo[reset_end_lo.size() - 1] = lo;
      reset_end_hi[reset_end_hi.size() - 1] = hi;
      item = make_event(EV_RELEASE, lo, hi + 2 * core_ns);
      post(item);
    endfunction

    // rst_n low at time t: everything, registers and counters included
    function void chip_reset(realtime t);
      model_event item;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counter_write(counter, t, t, 0);
      end
      status_clear('1, t, t);
      if (lane_enable_written != 4'hF) begin
        enable_change_lo.push_back(t);
        enable_change_hi.push_back(t);
        enable_change_old.push_back(lane_enable_written);
        enable_change_new.push_back(4'hF);
      end
      lane_enable_written = 4'hF;
      soft_reset_written  = 2'b00;
      reset_assert_lo.push_back(t);
      reset_assert_hi.push_back(t);
      reset_end_lo.push_back(FOREVER);
      reset_end_hi.push_back(FOREVER);
      item       = make_event(EV_RESET, t, t);
      item.value = 2;
      post(item);
    endfunction

    // rst_n high at time t: the core leaves reset on its second edge
    function void chip_release(realtime t);
      model_event item;
      reset_end_lo[reset_end_lo.size() - 1] = t;
      reset_end_hi[reset_end_hi.size() - 1] = t;
      item = make_event(EV_RELEASE, t, t + 3 * core_ns);
      post(item);
    endfunction

    // Drain of a frame seen at the host pins: its buffer is free again
    function void buffer_drained(int buffer, realtime t);
      model_event item;
      item       = make_event(EV_BUFFER_FREE, t, t + board_ns + 5 * core_ns);
      item.slot  = buffer;
      item.value = epoch;
      post(item);
    endfunction

    // ========================================================================
    // Packet analysis at the start of a packet
    // ========================================================================
    function bit lane_enabled_at(int lane, realtime t, output bit unsure);
      bit value;
      value  = lane_enable_board_initial[lane];
      unsure = 0;
      for (int index = 0; index < enable_change_lo.size(); index++) begin
        if (enable_change_hi[index] < t) begin
          value = enable_change_new[index][lane];
        end else if (enable_change_lo[index] <= t && enable_change_old[index][lane] != enable_change_new[index][lane]) begin
          unsure = 1;
        end
      end
      return value;
    endfunction

    logic [3:0] lane_enable_board_initial;

    // Whole-packet capture rule around resets of the board datapath
    function int capture_rule(realtime t, output string reason);
      int last;
      last   = -1;
      reason = "";
      for (int index = 0; index < reset_assert_lo.size(); index++) begin
        if (reset_assert_lo[index] <= t) begin
          last = index;
        end
      end
      if (last < 0) begin
        return 1;
      end
      if (t <= reset_assert_hi[last]) begin
        reason = "strobe rises as a reset is asserted";
        return -1;
      end
      if (t <= reset_end_lo[last]) begin
        return 0;
      end
      if (t >= edge_time(edge_after(reset_end_hi[last]) + 4)) begin
        return 1;
      end
      reason = "strobe rises within four board edges after a reset ends";
      return -1;
    endfunction

    function void start_packet(model_event item);
      lane_packet packet;
      int      rule;
      string   reason;
      bit      unsure;
      bit      enabled;
      int      words;
      int      total;
      int      length;
      realtime start;
      realtime fall;
      realtime header_push;
      realtime decide_lo;
      realtime decide_hi;
      bit      good;
      bit      pass;
      logic [31:0] header;
      model_event next;

      packet = packets[item.packet];
      start  = item.lo;
      rule   = capture_rule(start, reason);
      if (rule < 0) begin
        race($sformatf("lane %0d packet %0d: %s", packet.lane, packet.id, reason));
        return;
      end
      if (rule == 0) begin
        return;
      end
      enabled = lane_enabled_at(packet.lane, start, unsure);
      if (unsure) begin
        race($sformatf("lane %0d packet %0d starts while its enable changes", packet.lane, packet.id));
        return;
      end
      if (!enabled) begin
        return;
      end
      packet_captured[packet.id] = 1;
      packet_epoch[packet.id]    = epoch;

      words = packet.words.size();
      fall  = start + packet.nibbles() * board_ns;

      // Entry push times: a word is pushed one to eight cycles after it
      // completes, and the last one when the strobe falls.
      if (words == 0) begin
        post_verdict(packet, fall, fall);
        return;
      end
      header      = packet.words[0];
      length      = int'(header[7:0]);
      good        = (header[15:10] == 6'b000000) && (int'(header[9:8]) == packet.lane) && (length >= 1) && (length <= max_length);
      header_push = start + 8 * board_ns;
      if (!good) begin
        post_verdict(packet, header_push, (words == 1) ? fall : header_push + 8 * board_ns);
        return;
      end

      total = length + 2;
      pass  = 0;
      if (words < total) begin
        decide_lo = fall;
        decide_hi = fall;
      end else if (words > total) begin
        decide_lo = start + 8 * total * board_ns;
        decide_hi = start + 8 * (total + 1) * board_ns;
      end else begin
        decide_lo = fall;
        decide_hi = fall;
        if (packet.tail_nibbles == 0) begin
          pass = (crc_of_words(packet.words, total - 1) == packet.words[total - 1]);
        end
      end
      packet_pass[packet.id] = pass;

      next        = make_event(EV_HEADER, header_push, ((words == 1) ? fall : header_push + 8 * board_ns) + HEADER_CYCLES * core_ns);
      next.lane   = packet.lane;
      next.packet = packet.id;
      next.value  = epoch;
      post(next);

      // The verdict of a packet always follows its own header
      post_verdict(packet, decide_lo, max2(decide_hi, next.hi - VERDICT_CYCLES * core_ns + 0.001));
    endfunction

    // Verdict, or the failure of a packet that made no request
    function void post_verdict(lane_packet packet, realtime lo, realtime hi);
      model_event next;
      next        = make_event(EV_VERDICT, lo, hi + VERDICT_CYCLES * core_ns);
      next.lane   = packet.lane;
      next.packet = packet.id;
      next.value  = epoch;
      post(next);
    endfunction

    // ========================================================================
    // Slot tracker
    // ========================================================================
    function int timeout_ticks();
      return (timeout_value == 0) ? 1 : int'(timeout_value);
    endfunction

    function void schedule_timeout(int slot, realtime floor_lo, realtime floor_hi);
      model_event item;
      realtime lo;
      realtime hi;
      int ticks;
      ticks = timeout_ticks();
      lo    = max2(floor_lo, slot_open_lo[slot] + ((ticks - 1) * 16 + 1) * core_ns);
      hi    = max2(floor_hi, slot_open_hi[slot] + (ticks * 16 + 3) * core_ns);
      slot_generation[slot]++;
      item            = make_event(EV_TIMEOUT, lo, hi);
      item.slot       = slot;
      item.generation = slot_generation[slot];
      post(item);
    endfunction

    function bit timeout_pending_before(int slot, realtime t);
      foreach (events[index]) begin
        if (events[index].kind == EV_TIMEOUT && events[index].slot == slot &&
            events[index].generation == slot_generation[slot] && events[index].lo <= t) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit free_slot_wanted_near(realtime lo);
      foreach (recent[index]) begin
        if (recent[index].kind == EV_HEADER && recent[index].outcome == OUTCOME_NO_SLOT && recent[index].hi >= lo) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void serve_header(model_event item);
      lane_packet packet;
      logic [15:0] sequence_value;
      int lane;
      int found;
      int free_slot;
      int outcome;

      if (item.value != epoch) begin
        return;
      end
      packet         = packets[item.packet];
      lane           = packet.lane;
      sequence_value = packet.sequence_number();
      found          = -1;
      outcome        = OUTCOME_NONE;

      for (int slot = 0; slot < slots; slot++) begin
        if (slot_state[slot] != SLOT_FREE && slot_sequence[slot] == sequence_value) begin
          found = slot;
        end
      end

      if (found >= 0 && slot_state[found] == SLOT_OPEN) begin
        if (slot_passed[found][lane] || slot_claimed[found][lane]) begin
          outcome = OUTCOME_DROP;
        end else begin
          outcome = OUTCOME_GRANT;
          slot_claimed[found][lane] = 1'b1;
          packet_slot[packet.id]    = found;
        end
        if (outcome == OUTCOME_GRANT && timeout_pending_before(found, item.hi)) begin
          race($sformatf("lane %0d header %04h meets the timeout of slot %0d", lane, sequence_value, found));
        end
      end else if (found >= 0) begin
        // Dropped either way when the lane had already passed
        outcome = OUTCOME_DROP;
        if (slot_close_hi[found] >= item.lo && !slot_passed[found][lane]) begin
          race($sformatf("lane %0d header %04h meets the close of slot %0d", lane, sequence_value, found));
        end
      end else if (in_history(sequence_value)) begin
        outcome = OUTCOME_DROP;
      end else begin
        free_slot = -1;
        for (int slot = slots - 1; slot >= 0; slot--) begin
          if (slot_state[slot] == SLOT_FREE) begin
            free_slot = slot;
          end
        end
        if (free_slot < 0) begin
          outcome = OUTCOME_NO_SLOT;
        end else begin
          outcome = OUTCOME_OPEN;
          if (slot_change_hi[free_slot] >= item.lo) begin
            race($sformatf("lane %0d header %04h takes slot %0d as it is released", lane, sequence_value, free_slot));
          end
          foreach (recent[index]) begin
            if (recent[index].kind == EV_HEADER && recent[index].outcome == OUTCOME_OPEN &&
                recent[index].hi >= item.lo && recent[index].sequence_value != sequence_value) begin
              race($sformatf("lane %0d header %04h and another new chirp compete for a slot", lane, sequence_value));
            end
          end
          slot_state[free_slot]      = SLOT_OPEN;
          slot_sequence[free_slot]   = sequence_value;
          slot_passed[free_slot]     = '0;
          slot_claimed[free_slot]    = '0;
          slot_claimed[free_slot][lane] = 1'b1;
          slot_open_lo[free_slot]    = item.lo;
          slot_open_hi[free_slot]    = item.hi;
          slot_use(free_slot, item.lo, item.hi, 1);
          packet_slot[packet.id]     = free_slot;
          for (int other = 0; other < 4; other++) begin
            slot_packet[free_slot][other] = -1;
          end
          schedule_timeout(free_slot, 0.0, 0.0);
        end
      end

      if (outcome == OUTCOME_DROP || outcome == OUTCOME_NO_SLOT) begin
        count(COUNTER_DROPS + lane, item.lo, item.hi, 1);
      end
      if (verbose) begin
        $display("%0t model: lane %0d header %04h outcome %0d slot %0d", $realtime, lane, sequence_value, outcome, packet_slot[packet.id]);
      end
      remember(item.lo, item.hi, EV_HEADER, lane, packet_slot[packet.id], sequence_value, outcome);
    endfunction

    function bit in_history(logic [15:0] sequence_value);
      foreach (history[index]) begin
        if (history[index] == sequence_value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void apply_verdict(model_event item);
      lane_packet packet;
      int slot;
      int lane;
      bit pass;
      bit accepted;

      if (item.value != epoch) begin
        return;
      end
      packet = packets[item.packet];
      slot   = packet_slot[packet.id];
      lane   = packet.lane;
      pass   = packet_pass[packet.id];
      if (!pass) begin
        count(COUNTER_ERRORS + lane, item.lo, item.hi, 1);
      end
      if (slot < 0) begin
        return;
      end
      accepted = (slot_state[slot] == SLOT_OPEN) && (slot_sequence[slot] == packet.sequence_number()) && slot_claimed[slot][lane];
      if (!accepted && pass && slot_close_hi[slot] >= item.lo) begin
        race($sformatf("lane %0d verdict for %04h meets the close of slot %0d", lane, packet.sequence_number(), slot));
      end
      if (!accepted) begin
        return;
      end
      if (pass && timeout_pending_before(slot, item.hi)) begin
        race($sformatf("lane %0d verdict for %04h meets the timeout of slot %0d", lane, packet.sequence_number(), slot));
      end
      slot_claimed[slot][lane] = 1'b0;
      if (pass) begin
        slot_passed[slot][lane] = 1'b1;
        slot_packet[slot][lane] = packet.id;
        remember(item.lo, item.hi, EV_VERDICT, lane, slot, packet.sequence_number(), OUTCOME_PASSED);
        if ((slot_passed[slot] & lane_enable) == lane_enable) begin
          close_slot(slot, item.lo, item.hi);
        end
      end
    endfunction

    function void close_slot(int slot, realtime lo, realtime hi);
      slot_generation[slot]++;
      slot_claimed[slot]  = '0;
      slot_close_lo[slot] = lo;
      slot_close_hi[slot] = hi;
      if (slot_passed[slot] != '0) begin
        // Slots closed by one event close in slot order, one per cycle
        foreach (recent[index]) begin
          if (recent[index].outcome == OUTCOME_FRAMED && recent[index].hi >= lo && recent[index].slot != slot &&
              !(recent[index].lo == lo && recent[index].hi == hi)) begin
            race($sformatf("slots %0d and %0d close together and their frame order is open", recent[index].slot, slot));
          end
        end
        slot_state[slot] = SLOT_CLOSED;
        replay.push_back(slot);
        for (int lane = 0; lane < 4; lane++) begin
          if (!slot_passed[slot][lane]) begin
            count(COUNTER_ERASURES + lane, lo, hi, 1);
          end
        end
        remember(lo, hi, EV_TIMEOUT, -1, slot, slot_sequence[slot], OUTCOME_FRAMED);
        if (verbose) begin
          $display("%0t model: slot %0d closes with chirp %04h passed %b", $realtime, slot, slot_sequence[slot], slot_passed[slot]);
        end
        try_merge();
      end else begin
        slot_state[slot]     = SLOT_FREE;
        slot_use(slot, lo, hi, 0);
        count(COUNTER_EMPTY, lo, hi, 1);
        if (free_slot_wanted_near(lo)) begin
          race($sformatf("empty slot %0d is released as a header finds no free slot", slot));
        end
        remember(lo, hi, EV_TIMEOUT, -1, slot, slot_sequence[slot], OUTCOME_EMPTY);
        if (verbose) begin
          $display("%0t model: slot %0d released empty, chirp %04h", $realtime, slot, slot_sequence[slot]);
        end
      end
    endfunction

    function void apply_enable(model_event item);
      lane_enable = item.value[3:0];
      foreach (recent[index]) begin
        if (recent[index].kind == EV_VERDICT && recent[index].hi >= item.lo) begin
          race("lane enables change as a lane passes");
        end
      end
      foreach (events[index]) begin
        if (events[index].kind == EV_VERDICT && events[index].lo <= item.hi && packet_slot[events[index].packet] >= 0) begin
          race("lane enables change as a verdict arrives");
        end
      end
      for (int slot = 0; slot < slots; slot++) begin
        if (slot_state[slot] == SLOT_OPEN && (slot_passed[slot] & lane_enable) == lane_enable) begin
          close_slot(slot, item.lo, item.hi);
        end
      end
    endfunction

    function void apply_timeout_value(model_event item);
      timeout_value = item.value[15:0];
      for (int slot = 0; slot < slots; slot++) begin
        if (slot_state[slot] == SLOT_OPEN) begin
          if (timeout_pending_before(slot, item.hi)) begin
            race($sformatf("TIMEOUT is written as slot %0d times out", slot));
          end
          schedule_timeout(slot, item.lo, item.hi);
        end
      end
    endfunction

    // ========================================================================
    // Merge engine
    // ========================================================================
    function frame_record build_frame(int slot);
      frame_record frame;
      int longest;
      int lengths[4];
      logic [31:0] word;
      frame   = new();
      longest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lengths[lane] = 0;
        if (slot_passed[slot][lane]) begin
          lengths[lane] = packets[slot_packet[slot][lane]].header_length();
          if (lengths[lane] > longest) begin
            longest = lengths[lane];
          end
        end
      end
      frame.words.push_back({slot_sequence[slot], 8'(longest), 4'b0000, ~slot_passed[slot]});
      frame.words.push_back({8'(lengths[3]), 8'(lengths[2]), 8'(lengths[1]), 8'(lengths[0])});
      for (int sample = 0; sample < longest; sample++) begin
        for (int lane = 0; lane < 4; lane++) begin
          word = '0;
          if (slot_passed[slot][lane] && sample < lengths[lane]) begin
            word = packets[slot_packet[slot][lane]].words[1 + sample];
          end
          frame.words.push_back(word);
        end
      end
      frame.words.push_back({16'(frame_number), 16'(4 * longest + 4)});
      frame.words.push_back(crc_of_words(frame.words, frame.words.size()));
      frame.sequence_value = slot_sequence[slot];
      frame.passed         = slot_passed[slot];
      frame.number         = frame_number;
      frame.buffer         = next_buffer;
      return frame;
    endfunction

    frame_record merge_frame;

    function void try_merge();
      model_event item;
      realtime lo;
      realtime hi;
      int slot;
      int words;
      if (merge_busy || merge_hold || replay.size() == 0 || buffer_busy[next_buffer]) begin
        return;
      end
      slot             = replay.pop_front();
      slot_state[slot] = SLOT_MERGING;
      merge_slot       = slot;
      merge_busy       = 1;
      merge_frame      = build_frame(slot);
      words            = merge_frame.words.size();
      lo = max2(max2(slot_close_lo[slot], merge_idle_lo), max2(buffer_free_lo[next_buffer], release_lo));
      hi = max2(max2(slot_close_hi[slot], merge_idle_hi), max2(buffer_free_hi[next_buffer], release_hi)) + TAKE_CYCLES * core_ns;
      item            = make_event(EV_MERGE_DONE, lo + words * core_ns, hi + (words + MERGE_EXTRA) * core_ns);
      item.slot       = slot;
      item.value      = epoch;
      item.generation = slot_generation[slot];
      post(item);
    endfunction

    function void merge_done(model_event item);
      int slot;
      if (item.value != epoch || !merge_busy || merge_slot != item.slot) begin
        return;
      end
      slot                 = item.slot;
      slot_state[slot]     = SLOT_FREE;
      slot_use(slot, item.lo, item.hi, 0);
      history.push_back(slot_sequence[slot]);
      if (history.size() > 4) begin
        void'(history.pop_front());
      end
      if (free_slot_wanted_near(item.lo)) begin
        race($sformatf("slot %0d is released as a header finds no free slot", slot));
      end
      count(COUNTER_FRAMES, item.lo, item.hi, 1);
      merge_frame.first_time  = item.lo;
      merge_frame.last_time   = item.hi;
      expected.push_back(merge_frame);
      buffer_busy[next_buffer] = 1;
      next_buffer   = 1 - next_buffer;
      frame_number  = (frame_number + 1) % 65536;
      merge_busy    = 0;
      merge_idle_lo = item.lo;
      merge_idle_hi = item.hi;
      remember(item.lo, item.hi, EV_MERGE_DONE, -1, slot, slot_sequence[slot], OUTCOME_NONE);
      if (verbose) begin
        $display("%0t model: frame %0d of chirp %04h written to buffer %0d", $realtime,
                 merge_frame.number, merge_frame.sequence_value, merge_frame.buffer);
      end
      try_merge();
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    function void apply_reset(model_event item);
      // Packets that straddle the assertion lose their remaining events
      for (int index = 0; index < events.size(); index++) begin
        if ((events[index].kind == EV_HEADER || events[index].kind == EV_VERDICT) && events[index].value == epoch) begin
          if (events[index].lo <= item.hi) begin
            race($sformatf("lane %0d packet %0d has an event as the reset is asserted", events[index].lane, events[index].packet));
          end
        end
      end
      foreach (recent[index]) begin
        if (recent[index].hi >= item.lo && recent[index].kind != EV_RESET) begin
          race("a slot or frame event meets the assertion of a reset");
        end
      end
      if (merge_busy) begin
        foreach (events[index]) begin
          if (events[index].kind == EV_MERGE_DONE && events[index].lo <= item.hi) begin
            race("a frame is finished as the reset is asserted");
          end
        end
      end
      if (item.value == 2) begin
        lane_enable   = 4'hF;
        timeout_value = 16'h0280;
      end
      if (item.value == 0 && merge_busy) begin
        // Abandoned frame: the slot is free and stays out of the history
        slot_state[merge_slot] = SLOT_FREE;
        slot_use(merge_slot, item.lo, item.hi, 0);
      end
      if (item.value == 0) begin
        for (int slot = 0; slot < slots; slot++) begin
          slot_claimed[slot] = '0;
        end
      end else begin
        for (int slot = 0; slot < slots; slot++) begin
          if (slot_state[slot] != SLOT_FREE) begin
            slot_use(slot, item.lo, item.hi, 0);
          end
        end
      end
      clear_datapath(item.value != 0);
      merge_hold = 1;
      remember(item.lo, item.hi, EV_RESET, -1, -1, 16'h0000, OUTCOME_NONE);
    endfunction

    function void apply_release(model_event item);
      merge_hold = 0;
      release_lo = item.lo;
      release_hi = item.hi;
      try_merge();
    endfunction

    // ========================================================================
    // Event loop
    // ========================================================================
    function void apply(model_event item);
      case (item.kind)
        EV_START: begin
          start_packet(item);
        end
        EV_HEADER: begin
          serve_header(item);
        end
        EV_VERDICT: begin
          apply_verdict(item);
        end
        EV_TIMEOUT: begin
          if (item.generation == slot_generation[item.slot] && slot_state[item.slot] == SLOT_OPEN) begin
            close_slot(item.slot, item.lo, item.hi);
          end
        end
        EV_MERGE_DONE: begin
          merge_done(item);
        end
        EV_BUFFER_FREE: begin
          if (item.value == epoch) begin
            buffer_busy[item.slot]    = 0;
            buffer_free_lo[item.slot] = item.lo;
            buffer_free_hi[item.slot] = item.hi;
            try_merge();
          end
        end
        EV_ENABLE: begin
          apply_enable(item);
        end
        EV_TIMEOUT_VALUE: begin
          apply_timeout_value(item);
        end
        EV_RESET: begin
          apply_reset(item);
        end
        EV_RELEASE: begin
          apply_release(item);
        end
        default: begin
          fail($sformatf("unknown event kind %0d", item.kind));
        end
      endcase
    endfunction

    // Apply every event certain to lie at least one guard interval back
    function void advance(realtime now);
      model_event item;
      while (events.size() > 0 && events[0].hi <= now - guard_ns) begin
        item = events.pop_front();
        apply(item);
      end
    endfunction

    function void advance_all();
      model_event item;
      while (events.size() > 0) begin
        item = events.pop_front();
        apply(item);
      end
    endfunction

    // ========================================================================
    // Checks against what the host port delivered
    // ========================================================================
    function bit same_prefix(frame_record seen, frame_record want);
      if (seen.words.size() > want.words.size()) begin
        return 0;
      end
      foreach (seen.words[index]) begin
        if (seen.words[index] !== want.words[index]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void report_difference(frame_record seen, frame_record want);
      int shown;
      shown = 0;
      $display("BENCH FAIL %0t frame mismatch: expected chirp %04h frame %0d (%0d words, passed %b), seen %0d words",
               $realtime, want.sequence_value, want.number, want.words.size(), want.passed, seen.words.size());
      for (int index = 0; index < seen.words.size() && index < want.words.size(); index++) begin
        if (seen.words[index] !== want.words[index] && shown < 8) begin
          $display("  word %0d: expected %08h seen %08h", index, want.words[index], seen.words[index]);
          shown++;
        end
      end
    endfunction

    // Returns the matched prediction, or null
    function frame_record check_frame(frame_record seen);
      frame_record want;
      advance($realtime);
      if (seen.truncated) begin
        if (expected.size() > 0 && same_prefix(seen, expected[0])) begin
          return expected.pop_front();
        end
        if (discarded.size() > 0 && same_prefix(seen, discarded[0])) begin
          return discarded.pop_front();
        end
        if (seen.words.size() == 0) begin
          return null;
        end
        fail($sformatf("frame cut by a reset matches no predicted frame (first word %08h)", seen.words[0]));
        return null;
      end
      if (expected.size() == 0) begin
        if (discarded.size() > 0 && same_prefix(seen, discarded[0]) && seen.words.size() == discarded[0].words.size()) begin
          return discarded.pop_front();
        end
        fail($sformatf("unexpected frame of chirp %04h, %0d words, word 0 %08h, word 1 %08h, trailer %08h",
                       seen.words[0][31:16], seen.words.size(), seen.words[0], seen.words[1], seen.words[seen.words.size() - 2]));
        return null;
      end
      want = expected.pop_front();
      if (seen.words.size() != want.words.size() || !same_prefix(seen, want)) begin
        report_difference(seen, want);
        errors++;
      end
      buffer_drained(want.buffer, seen.last_time);
      return want;
    endfunction

    // A read captured between read_lo and read_hi returned value
    function void check_counter(int counter, logic [15:0] value, realtime read_lo, realtime read_hi, string name);
      int low;
      int high;
      advance($realtime);
      counter_range(counter, read_lo, read_hi, low, high);
      if (verbose) begin
        foreach (counter_log[index]) begin
          if (counter_log[index].counter == counter) begin
            $display("  %s log: write %0d certain %0d value %0d window %0.1f..%0.1f ns", name, counter_log[index].is_write,
                     counter_log[index].certain, counter_log[index].value, counter_log[index].lo, counter_log[index].hi);
          end
        end
      end
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("%s read %0d, expected %0d..%0d", name, value, low, high));
      end else if (verbose) begin
        $display("%0t model: %s read %0d within %0d..%0d", $realtime, name, value, low, high);
      end
    endfunction

    // Expected SLOT_STATUS bits at a read taken in [read_lo, read_hi], with
    // a mask of the bits that are certain
    function void slot_status(realtime read_lo, realtime read_hi, output logic [15:0] value, output logic [15:0] known);
      advance($realtime);
      value = '0;
      known = '0;
      for (int slot = 0; slot < slots; slot++) begin
        known[slot] = 1'b1;
      end
      foreach (slot_history[index]) begin
        if (slot_history[index].hi + 2 * core_ns < read_lo) begin
          value[slot_history[index].slot] = slot_history[index].busy;
        end else if (slot_history[index].lo <= read_hi) begin
          known[slot_history[index].slot] = 1'b0;
        end
      end
      foreach (events[index]) begin
        if (events[index].lo <= read_hi && (events[index].kind == EV_HEADER || events[index].kind == EV_TIMEOUT ||
            events[index].kind == EV_MERGE_DONE || events[index].kind == EV_VERDICT || events[index].kind == EV_RESET ||
            events[index].kind == EV_ENABLE || events[index].kind == EV_TIMEOUT_VALUE)) begin
          known = '0;
        end
      end
    endfunction

    function int pending_frames();
      return expected.size();
    endfunction

    function int busy_slots();
      int busy;
      busy = 0;
      for (int slot = 0; slot < slots; slot++) begin
        if (slot_state[slot] != SLOT_FREE) begin
          busy++;
        end
      end
      return busy;
    endfunction

    function new();
      lane_enable_written       = 4'hF;
      soft_reset_written        = 2'b00;
      lane_enable_board_initial = 4'hF;
      power_on();
    endfunction

  endclass

endpackage
