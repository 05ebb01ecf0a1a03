--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=shift +slots=8",
       "+test=random +slots=8",
       "+test=protocol +slots=8",
-      "+test=capture +slots=8"
+      "+test=capture +slots=8",
+      "+test=lane_status +slots=8 +watchdog_ns=4000000"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -17,12 +17,15 @@
   localparam logic [6:0] ADDR_BIST_CTRL   = 7'h03;
   localparam logic [6:0] ADDR_BIST_STATUS = 7'h04;
   localparam logic [6:0] ADDR_SLOT_STATUS = 7'h05;
+  localparam logic [6:0] ADDR_LANE_STATUS = 7'h06;
   localparam logic [6:0] ADDR_ERRORS      = 7'h08;
   localparam logic [6:0] ADDR_ERASURES    = 7'h0C;
   localparam logic [6:0] ADDR_DROPS       = 7'h10;
   localparam logic [6:0] ADDR_EMPTY       = 7'h14;
   localparam logic [6:0] ADDR_FRAMES      = 7'h15;
 
+  localparam logic [15:0] CHIP_ID = 16'hB011;
+
   // Counter numbering in the model, same order as the addresses
   localparam int COUNTER_ERRORS   = 0;
   localparam int COUNTER_ERASURES = 4;
--- a/tb/bologna_tb.sv
+++ b/tb/bologna_tb.sv
@@ -492,6 +492,17 @@
     end
   endtask
 
+  task automatic read_lane_status(output logic [15:0] value);
+    logic [15:0] want;
+    logic [15:0] known;
+    realtime edge8;
+    reg_read(ADDR_LANE_STATUS, value, edge8);
+    u_model.lane_status(edge8, edge8 + 10 * core_period, want, known);
+    if (((value ^ want) & known) != 0) begin
+      fail($sformatf("LANE_STATUS read %04h, expected %04h (known bits %04h)", value, want, known));
+    end
+  endtask
+
   // ==========================================================================
   // Helpers: resets
   // ==========================================================================
@@ -525,7 +536,7 @@
     u_host.idle_required = 0;
     reg_write(ADDR_TIMEOUT, timeout_value);
     check_reg(ADDR_TIMEOUT, timeout_value, "TIMEOUT");
-    check_reg(ADDR_ID, 16'hB010, "ID");
+    check_reg(ADDR_ID, CHIP_ID, "ID");
     check_reg(ADDR_CTRL, 16'h000F, "CTRL");
     wait_edges(4);
   endtask
--- a/tb/bologna_tests.svh
+++ b/tb/bologna_tests.svh
@@ -509,7 +509,7 @@
   reg_write(ADDR_BIST_STATUS, 16'h03FF);
   reg_write(7'h06, 16'hFFFF);
   reg_write(7'h7F, 16'hFFFF);
-  check_reg(ADDR_ID, 16'hB010, "ID after a write");
+  check_reg(ADDR_ID, CHIP_ID, "ID after a write");
   check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS after a write");
   check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after a write");
   check_reg(7'h06, 16'h0000, "address 0x06 after a write");
@@ -916,7 +916,7 @@
   u_host.idle_required = 0;
   u_host.max_words     = 4 * max_length + 4;
   reg_write(ADDR_TIMEOUT, 16'h0100);
-  check_reg(ADDR_ID, 16'hB010, "ID after shift");
+  check_reg(ADDR_ID, CHIP_ID, "ID after shift");
   chirp(16'h6000, 10, board_edge + 10, 4'hF, 2);
   chirp(16'h6001, 10, board_edge + 200, 4'b1011, 2);
   wait_quiet(2000);
@@ -1232,6 +1232,362 @@
 endtask
 
 // ============================================================================
+// Lane status: flags, clears, resets and bist mode
+// ============================================================================
+function automatic string flag_name(int flag);
+  case (flag / 4)
+    0: return $sformatf("error flag of lane %0d", flag % 4);
+    1: return $sformatf("erasure flag of lane %0d", flag % 4);
+    default: return $sformatf("drop flag of lane %0d", flag % 4);
+  endcase
+endfunction
+
+// Two reads in a row, so a read that changed the flags shows
+task automatic expect_lane_status(logic [15:0] expected, string what);
+  logic [15:0] first;
+  logic [15:0] second;
+  read_lane_status(first);
+  read_lane_status(second);
+  if (first !== expected || second !== expected) begin
+    fail($sformatf("LANE_STATUS read %04h then %04h, expected %04h: %s", first, second, expected, what));
+  end
+endtask
+
+// The event of one flag alone: a bad header on its lane, a chirp without
+// its lane, or a late repeat of a chirp that its lane has passed
+task automatic flag_event(int flag, logic [15:0] sequence_value);
+  int     lane;
+  longint base;
+  lane = flag % 4;
+  base = board_edge + 10;
+  case (flag / 4)
+    0: begin
+      send(raw_packet(lane, {sequence_value, 6'b000001, 2'(lane), 8'd2}, 2), base);
+    end
+    1: begin
+      chirp(sequence_value, 2, base, 4'hF & ~(4'b0001 << lane), 1);
+    end
+    default: begin
+      chirp(sequence_value, 2, base, 4'hF, 1);
+      send(good_packet(lane, sequence_value, 2), base + 200);
+    end
+  endcase
+  wait_quiet(2000);
+endtask
+
+// ----------------------------------------------------------------------------
+// Clearing write against an error event
+// ----------------------------------------------------------------------------
+// Trials start 4,237 board cycles apart (169.48 us, exactly 20,000 core
+// cycles), where both clocks are back in the same phase, so the error of a
+// trial's bad header falls in the same core cycle relative to its start.
+// The 24th edge of the trial's write sits in the middle of a core cycle,
+// one core cycle later per step.
+localparam longint TRIAL_EDGES = 4237;
+localparam int     SWEEP_STEPS = 64;
+
+longint  trial_first_edge;
+int      trial_count;
+realtime trial_write_offset;
+bit      step_measured [SWEEP_STEPS];
+bit      step_in_time  [SWEEP_STEPS];
+
+task automatic collision_trial(int step, logic [6:0] address, logic [15:0] value, output logic [15:0] result);
+  longint  start_edge;
+  realtime target;
+  realtime edge24;
+  realtime edge8;
+  int      counter;
+  start_edge = trial_first_edge + trial_count * TRIAL_EDGES;
+  trial_count++;
+  wait_edge(start_edge - 100);
+  send(raw_packet(2, {16'h8400 + 16'(trial_count), 6'b100000, 2'd2, 8'd2}, 2), start_edge);
+
+  target = time_of_edge(start_edge) + trial_write_offset + step * core_period;
+  wait_time(target - write_lead_ns());
+  spi_write(address, value, 0, edge24);
+  u_model.register_write(address, value, edge24);
+  if (edge24 < target - 0.001 || edge24 > target + 0.001) begin
+    fail($sformatf("trial write at %0.3f ns, planned at %0.3f ns", edge24, target));
+  end
+
+  wait_edges(40);
+  if (address == ADDR_LANE_STATUS) begin
+    read_lane_status(result);
+  end else begin
+    counter = int'(address - ADDR_ERRORS);
+    reg_read(address, result, edge8);
+    u_model.check_counter(counter, result, edge8, edge8 + 10 * core_period, counter_name(counter));
+  end
+endtask
+
+// LANE_ERRORS[2] reads its loaded value plus one when the load acted in or
+// before the core cycle of the error, and the loaded value when after it
+task automatic calibration_trial(int step, output bit in_time);
+  logic [15:0] loaded;
+  logic [15:0] result;
+  string       outcome;
+  loaded = 16'h1000 + 16'(16 * trial_count);
+  collision_trial(step, ADDR_ERRORS + 7'd2, loaded, result);
+  in_time = (result == loaded + 16'd1);
+  if (result != loaded && !in_time) begin
+    fail($sformatf("step %0d: LANE_ERRORS[2] loaded with %04h reads %04h", step, loaded, result));
+  end
+  outcome = in_time ? "in or before" : "after";
+  note($sformatf("step %0d: LANE_ERRORS[2] loaded with %04h reads %04h, the load acted %s the core cycle of the error",
+                 step, loaded, result, outcome));
+  step_measured[step] = 1;
+  step_in_time[step]  = in_time;
+endtask
+
+task automatic collision_sweep();
+  realtime     nominal;
+  int          low;
+  int          high;
+  int          middle;
+  bit          in_time;
+  logic [15:0] value;
+
+  note("clearing write against an error event, swept in core cycles");
+  trial_first_edge   = board_edge + 200;
+  trial_count        = 0;
+  nominal            = time_of_edge(trial_first_edge) + 8 * board_period - 6 * core_period;
+  trial_write_offset = core_phase + ($floor((nominal - core_phase) / core_period) + 0.5) * core_period
+                     - time_of_edge(trial_first_edge);
+
+  // Last step whose load acts in or before the error's cycle
+  for (int step = 0; step < SWEEP_STEPS; step++) begin
+    step_measured[step] = 0;
+  end
+  low  = 0;
+  high = SWEEP_STEPS - 1;
+  while (high - low > 1) begin
+    middle = (low + high) / 2;
+    calibration_trial(middle, in_time);
+    if (in_time) begin
+      low = middle;
+    end else begin
+      high = middle;
+    end
+  end
+
+  // With both ends measured, the load at low acts in or before the error's
+  // cycle and the one a core cycle later after it, so low is that cycle
+  if (!step_measured[low]) begin
+    calibration_trial(low, in_time);
+  end
+  if (!step_measured[high]) begin
+    calibration_trial(high, in_time);
+  end
+  if (!step_in_time[low] || step_in_time[high]) begin
+    fail($sformatf("steps %0d and %0d do not hold the core cycle of the error", low, high));
+  end
+  note($sformatf("calibrated: a write at step %0d acts in the core cycle of the error, at step %0d one cycle after it",
+                 low, high));
+
+  // Clears of the lane 2 error flag at both steps
+  read_lane_status(value);
+  if (value !== 16'h0004) begin
+    fail($sformatf("LANE_STATUS %04h before the clears, 0004 expected", value));
+  end
+  collision_trial(low, ADDR_LANE_STATUS, 16'h0004, value);
+  if (value !== 16'h0004) begin
+    fail($sformatf("step %0d: a clear in the core cycle of the error leaves LANE_STATUS %04h, 0004 expected", low, value));
+  end else begin
+    note($sformatf("step %0d: a clear in the core cycle of the error leaves the flag set, LANE_STATUS %04h", low, value));
+  end
+  collision_trial(high, ADDR_LANE_STATUS, 16'h0004, value);
+  if (value !== 16'h0000) begin
+    fail($sformatf("step %0d: a clear one core cycle after the error leaves LANE_STATUS %04h, 0000 expected", high, value));
+  end else begin
+    note($sformatf("step %0d: a clear one core cycle after the error clears the flag, LANE_STATUS %04h", high, value));
+  end
+endtask
+
+task automatic test_lane_status();
+  logic [15:0] expected;
+  logic [15:0] value;
+  logic [15:0] control;
+  longint      base;
+  realtime     low_time;
+  realtime     seen;
+
+  start_chip(16'h0020);
+  expect_lane_status(16'h0000, "after reset");
+
+  // --------------------------------------------------------------------------
+  // Each flag from its own event
+  // --------------------------------------------------------------------------
+  note("each flag set by its own event");
+  expected = 16'h0000;
+  for (int flag = 0; flag < 12; flag++) begin
+    flag_event(flag, 16'h8000 + 16'(flag));
+    expected[flag] = 1'b1;
+    expect_lane_status(expected, flag_name(flag));
+    check_counter(flag);
+  end
+
+  // Writes that clear nothing
+  note("writes that clear no flag");
+  reg_write(ADDR_LANE_STATUS, 16'h0000);
+  expect_lane_status(16'h0FFF, "after a write of 0000");
+  reg_write(ADDR_LANE_STATUS, 16'hF000);
+  expect_lane_status(16'h0FFF, "after a write of F000");
+  for (int counter = 0; counter < 12; counter++) begin
+    reg_write(ADDR_ERRORS + 7'(counter), 16'hFFFF);
+  end
+  reg_write(ADDR_BIST_STATUS, 16'hFFFF);
+  reg_write(ADDR_SLOT_STATUS, 16'hFFFF);
+  reg_write(7'h07, 16'hFFFF);
+  reg_write(7'h16, 16'hFFFF);
+  reg_write(7'h26, 16'hFFFF);
+  reg_write(7'h46, 16'hFFFF);
+  expect_lane_status(16'h0FFF, "after writes of FFFF to other addresses");
+
+  note("clear of some flags");
+  reg_write(ADDR_LANE_STATUS, 16'h05A5);
+  expect_lane_status(16'h0A5A, "after a write of 05A5");
+
+  // Flags cannot be set in bist mode, which only rst_n enters, so a BIST
+  // start refused in func mode is the one BIST action that meets them
+  reg_write(ADDR_BIST_CTRL, 16'h0001);
+  check_reg(ADDR_BIST_STATUS, 16'h0008, "BIST_STATUS after a refused start");
+  expect_lane_status(16'h0A5A, "after a refused BIST start");
+
+  // --------------------------------------------------------------------------
+  // Soft resets keep the flags
+  // --------------------------------------------------------------------------
+  // The reset is set while a second chirp is in progress and the frame of
+  // the first is being sent. Neither reset counts an event here.
+  reg_write(ADDR_TIMEOUT, 16'h0060);
+  for (int kind = 0; kind < 2; kind++) begin
+    control = (kind == 0) ? 16'h001F : 16'h002F;
+    note((kind == 0) ? "core soft reset in mid-traffic with flags set" : "board soft reset in mid-traffic with flags set");
+    base = board_edge + 10;
+    chirp(16'h8100 + 16'(2 * kind), 30, base, 4'hF, 2);
+    chirp(16'h8101 + 16'(2 * kind), 30, base + 300, 4'hF, 2);
+    wait_time(time_of_edge(base + 400) - write_lead_ns());
+    soft_reset_set(control);
+    expect_lane_status(16'h0A5A, "while the soft reset is held");
+    soft_reset_clear(16'h000F);
+    expect_lane_status(16'h0A5A, "in the first transfer after the soft reset");
+    wait_quiet(4000);
+    expect_lane_status(16'h0A5A, "after the soft reset");
+  end
+  check_counters();
+
+  // --------------------------------------------------------------------------
+  // rst_n clears the flags
+  // --------------------------------------------------------------------------
+  // A bad header adds the lane 0 error flag, then rst_n falls while the
+  // packets of a chirp are in progress and the frame of another is sent
+  note("rst_n in mid-traffic with flags set");
+  base = board_edge + 10;
+  send(raw_packet(0, {16'h8200, 6'b000010, 2'd0, 8'd4}, 4), base);
+  chirp(16'h8201, 30, base + 60, 4'hF, 2);
+  chirp(16'h8202, 30, base + 360, 4'hF, 2);
+  wait_edge(base + 100);
+  expect_lane_status(16'h0A5B, "with traffic before rst_n");
+  wait_edge(base + 450);
+  #(17.0);
+  if (u_host.current == null) begin
+    fail("no frame in progress when rst_n falls, the test lost its point");
+  end
+  low_time = $realtime;
+  rst_n_pin = 1'b0;
+  u_model.chip_reset(low_time);
+  u_host.reset_cut();
+  u_host.idle_required = 1;
+  wait_time(low_time + 1000.0);
+  rst_n_pin = 1'b1;
+  u_model.chip_release($realtime);
+  #(10.0);
+  u_host.idle_required = 0;
+  expect_lane_status(16'h0000, "in the first transfer after rst_n");
+  wait_quiet(3000);
+  expect_lane_status(16'h0000, "after rst_n");
+  check_counters();
+
+  // --------------------------------------------------------------------------
+  // Each flag alone, with its counter at FFFF
+  // --------------------------------------------------------------------------
+  note("each flag alone, set with its counter at FFFF and cleared alone");
+  reg_write(ADDR_TIMEOUT, 16'h0020);
+  for (int flag = 0; flag < 12; flag++) begin
+    reg_write(ADDR_ERRORS + 7'(flag), 16'hFFFF);
+    flag_event(flag, 16'h8300 + 16'(flag));
+    check_reg(ADDR_ERRORS + 7'(flag), 16'hFFFF, counter_name(flag));
+    expect_lane_status(16'h0001 << flag, flag_name(flag));
+    reg_write(ADDR_LANE_STATUS, 16'h0001 << flag);
+    read_lane_status(value);
+    if (value !== 16'h0000) begin
+      fail($sformatf("LANE_STATUS %04h after the clear of the %s", value, flag_name(flag)));
+    end
+  end
+
+  note("clear of every flag at once");
+  flag_event(5, 16'h8310);
+  flag_event(0, 16'h8311);
+  flag_event(11, 16'h8312);
+  expect_lane_status(16'h0821, "before a write of FFFF");
+  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
+  expect_lane_status(16'h0000, "after a write of FFFF");
+
+  collision_sweep();
+
+  // --------------------------------------------------------------------------
+  // Bist mode
+  // --------------------------------------------------------------------------
+  // Entering bist mode takes rst_n, which clears the flags. Bad packets on
+  // every lane and two marches must leave them clear.
+  note("bist mode: flags stay clear through two marches");
+  wait_quiet(1000);
+  rst_n_pin = 1'b0;
+  u_model.chip_reset($realtime);
+  u_host.reset_cut();
+  u_host.idle_required = 1;
+  #(100.0);
+  bist_mode_pin    = 1'b1;
+  u_host.frames_on = 0;
+  #(200.0);
+  rst_n_pin = 1'b1;
+  #(10.0);
+  u_host.idle_required = 0;
+  expect_lane_status(16'h0000, "in the first transfer after rst_n in bist mode");
+  base = board_edge + 10;
+  for (int lane = 0; lane < 4; lane++) begin
+    send(raw_packet(lane, {16'h8500, 6'b000001, 2'(lane), 8'd2}, 2), base + 2 * lane);
+  end
+  chirp(16'h8501, 2, base + 60, 4'b0111, 1);
+  wait_host_valid(1'b1, march_ns() * 1.5 + 3000.0, "BIST done after reset", seen);
+  expect_lane_status(16'h0000, "after the march that follows rst_n");
+  bist_march(16'h0000, 0, "march over SPI in the lane status run");
+  expect_lane_status(16'h0000, "after a march started over SPI");
+
+  // Back to func mode, where events set flags again
+  note("func mode after bist mode");
+  rst_n_pin = 1'b0;
+  u_model.chip_reset($realtime);
+  #(100.0);
+  bist_mode_pin    = 1'b0;
+  u_host.frames_on = 1;
+  #(100.0);
+  u_host.idle_required = 1;
+  #(100.0);
+  rst_n_pin = 1'b1;
+  u_model.chip_release($realtime);
+  #(10.0);
+  u_host.idle_required = 0;
+  expect_lane_status(16'h0000, "in the first transfer after rst_n leaving bist mode");
+  reg_write(ADDR_TIMEOUT, 16'h0020);
+  flag_event(1, 16'h8600);
+  flag_event(6, 16'h8601);
+  expect_lane_status(16'h0042, "after events in func mode");
+  check_counters();
+  check_slot_status();
+endtask
+
+// ============================================================================
 // Run selection
 // ============================================================================
 task automatic run_test(string name);
@@ -1266,6 +1622,9 @@
     "protocol": begin
       test_protocol();
     end
+    "lane_status": begin
+      test_lane_status();
+    end
     default: begin
       fail($sformatf("unknown test %s", name));
     end
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -346,6 +346,72 @@
     endfunction
 
     // ========================================================================
+    // Lane status flags
+    // ========================================================================
+    // Flag f follows the events of counter f. A clear is a write to
+    // LANE_STATUS or rst_n, and an event in its window may land on either
+    // side of it.
+    localparam int STATUS_FLAGS = 12;
+
+    typedef struct {
+      realtime     lo;
+      realtime     hi;
+      logic [11:0] mask;
+    } status_clear_entry;
+
+    status_clear_entry status_clears[$];
+
+    function void status_clear(logic [11:0] mask, realtime lo, realtime hi);
+      status_clear_entry item;
+      item.lo   = lo;
+      item.hi   = hi;
+      item.mask = mask;
+      status_clears.push_back(item);
+    endfunction
+
+    // Flags a read taken in [read_lo, read_hi] may return, with a mask of
+    // the bits that are certain
+    function void lane_status(realtime read_lo, realtime read_hi, output logic [15:0] value, output logic [15:0] known);
+      realtime clear_lo;
+      realtime clear_hi;
+      bit      surely;
+      bit      maybe;
+      advance($realtime);
+      value = '0;
+      known = '1;
+      for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
+        clear_lo = -1.0;
+        clear_hi = -1.0;
+        foreach (status_clears[index]) begin
+          if (status_clears[index].mask[flag] && status_clears[index].hi < read_lo) begin
+            clear_lo = status_clears[index].lo;
+            clear_hi = status_clears[index].hi;
+          end
+        end
+        surely = 0;
+        maybe  = 0;
+        foreach (counter_log[index]) begin
+          if (counter_log[index].counter != flag || counter_log[index].is_write) begin
+            continue;
+          end
+          if (counter_log[index].certain && counter_log[index].lo > clear_hi && counter_log[index].hi < read_lo) begin
+            surely = 1;
+          end
+          if (counter_log[index].hi >= clear_lo && counter_log[index].lo <= read_hi) begin
+            maybe = 1;
+          end
+        end
+        foreach (status_clears[index]) begin
+          if (status_clears[index].mask[flag] && status_clears[index].hi >= read_lo && status_clears[index].lo <= read_hi) begin
+            surely = 0;
+          end
+        end
+        value[flag] = surely;
+        known[flag] = (surely == maybe);
+      end
+    endfunction
+
+    // ========================================================================
     // Reset of the whole model
     // ========================================================================
     function void clear_datapath(bit clear_tracker);
@@ -388,6 +454,7 @@
       discarded.delete();
       slot_history.delete();
       counter_log.delete();
+      status_clears.delete();
       lane_enable   = 4'hF;
       timeout_value = 16'h0280;
       merge_hold    = 1;
@@ -424,6 +491,9 @@
       if (address >= ADDR_ERRORS && address <= ADDR_FRAMES) begin
         counter_write(int'(address - ADDR_ERRORS), lo, hi, int'(value));
       end
+      if (address == ADDR_LANE_STATUS) begin
+        status_clear(value[11:0], lo, hi);
+      end
       if (address == ADDR_TIMEOUT) begin
         item       = make_event(EV_TIMEOUT_VALUE, lo, hi);
         item.value = int'(value);
@@ -478,6 +548,7 @@
       for (int counter = 0; counter < COUNTERS; counter++) begin
         counter_write(counter, t, t, 0);
       end
+      status_clear('1, t, t);
       if (lane_enable_written != 4'hF) begin
         enable_change_lo.push_back(t);
         enable_change_hi.push_back(t);
