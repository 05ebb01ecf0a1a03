diff -ru a/tb/bologna_tests.svh b/tb/bologna_tests.svh
--- a/tb/bologna_tests.svh	2026-12-21 20:32:39.629033025 +0000
+++ b/tb/bologna_tests.svh	2026-12-21 21:00:13.147601603 +0000
@@ -496,7 +496,7 @@
   check_reg(ADDR_BIST_CTRL, 16'h0000, "BIST_CTRL");
   check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS");
   check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS");
-  check_reg(7'h06, 16'h0000, "address 0x06");
+  expect_lane_status(16'h0000, "after reset");
   check_reg(7'h07, 16'h0000, "address 0x07");
   check_reg(7'h16, 16'h0000, "address 0x16");
   check_reg(7'h7F, 16'h0000, "address 0x7F");
@@ -507,13 +507,16 @@
   reg_write(ADDR_ID, 16'h1234);
   reg_write(ADDR_SLOT_STATUS, 16'h000F);
   reg_write(ADDR_BIST_STATUS, 16'h03FF);
-  reg_write(7'h06, 16'hFFFF);
   reg_write(7'h7F, 16'hFFFF);
   check_reg(ADDR_ID, CHIP_ID, "ID after a write");
   check_reg(ADDR_SLOT_STATUS, 16'h0000, "SLOT_STATUS after a write");
   check_reg(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after a write");
-  check_reg(7'h06, 16'h0000, "address 0x06 after a write");
   check_reg(7'h7F, 16'h0000, "address 0x7F after a write");
+
+  // A write to LANE_STATUS only clears flags, so ones written with no flag
+  // set read back as 0000, bits 15:12 included
+  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
+  expect_lane_status(16'h0000, "after a write of FFFF with no flag set");
   reg_write(ADDR_CTRL, 16'hFFC5);
   check_reg(ADDR_CTRL, 16'h0005, "CTRL after a write of FFC5");
   reg_write(ADDR_CTRL, 16'h000F);
@@ -615,6 +618,16 @@
 
   check_counters();
   check_slot_status();
+
+  // Flags of the events above: errors of lanes 0 and 1, erasures of every
+  // lane, and no drop. The bad packet sent on lane 2 while it was disabled
+  // was ignored, so its error flag stays clear.
+  note("LANE_STATUS after the register test's traffic");
+  expect_lane_status(16'h00F3, "after the register test's traffic");
+  reg_write(ADDR_LANE_STATUS, 16'h0030);
+  expect_lane_status(16'h00C3, "after a write of 0030");
+  reg_write(ADDR_LANE_STATUS, 16'hFFFF);
+  expect_lane_status(16'h0000, "after a write of FFFF");
 endtask
 
 // ============================================================================
@@ -1276,132 +1289,238 @@
 endtask
 
 // ----------------------------------------------------------------------------
-// Clearing write against an error event
+// Clearing writes against the event of every flag
 // ----------------------------------------------------------------------------
-// Trials start 4,237 board cycles apart (169.48 us, exactly 20,000 core
-// cycles), where both clocks are back in the same phase, so the error of a
-// trial's bad header falls in the same core cycle relative to its start.
-// The 24th edge of the trial's write sits in the middle of a core cycle,
-// one core cycle later per step.
-localparam longint TRIAL_EDGES = 4237;
-localparam int     SWEEP_STEPS = 64;
-
-longint  trial_first_edge;
-int      trial_count;
-realtime trial_write_offset;
-bit      step_measured [SWEEP_STEPS];
-bit      step_in_time  [SWEEP_STEPS];
-
-task automatic collision_trial(int step, logic [6:0] address, logic [15:0] value, output logic [15:0] result);
-  longint  start_edge;
-  realtime target;
-  realtime edge24;
-  realtime edge8;
-  int      counter;
-  start_edge = trial_first_edge + trial_count * TRIAL_EDGES;
-  trial_count++;
-  wait_edge(start_edge - 100);
-  send(raw_packet(2, {16'h8400 + 16'(trial_count), 6'b100000, 2'd2, 8'd2}, 2), start_edge);
+// A round lasts 4,237 board cycles (169.48 us, exactly 20,000 core cycles
+// and so a whole number of timeout ticks), after which both clocks are back
+// in the same phase. Each round holds one case per flag at its own board
+// edge, so the event of a case falls in the same core cycle relative to the
+// case start in every round. Each case makes one write, whose 24th edge
+// sits in the middle of a core cycle, one core cycle later per step. While
+// the core cycle of the event is searched the write loads the flag's
+// counter, and then it clears the flag in that cycle and in the next one.
+//
+// Twelve cases of 340 board cycles fit in a round. The longest, an erasure
+// case, ends its read about 190 cycles after its start, and the next case
+// is set up 120 cycles before its own start.
+localparam longint ROUND_EDGES  = 4237;
+localparam longint CASE_FIRST   = 130;
+localparam longint CASE_EDGES   = 340;
+localparam longint CASE_SETUP   = 120;
+localparam int     SWEEP_STEPS  = 128;
+localparam int     SWEEP_ROUNDS = 14;
+localparam int     STATUS_FLAGS = 12;
+localparam int     SWEEP_TICKS  = 16;
+
+typedef enum {SEARCHING, CLEAR_SAME, CLEAR_NEXT} sweep_phase;
+
+sweep_phase flag_phase     [STATUS_FLAGS];
+int         flag_low       [STATUS_FLAGS];
+int         flag_high      [STATUS_FLAGS];
+int         clears_same    [STATUS_FLAGS];
+int         clears_next    [STATUS_FLAGS];
+bit         flag_failed    [STATUS_FLAGS];
+realtime    write_offset   [STATUS_FLAGS];
+bit         step_measured  [STATUS_FLAGS][SWEEP_STEPS];
+bit         step_in_time   [STATUS_FLAGS][SWEEP_STEPS];
+
+// Start of the search window after the case start. A header word is
+// complete after eight board cycles, and an erasure comes at least
+// (TIMEOUT - 1) x 16 core cycles after the slot opens.
+function automatic realtime window_start(int flag);
+  realtime start;
+  start = 8 * board_period - 6 * core_period;
+  if (flag / 4 == 1) begin
+    start += (SWEEP_TICKS - 1) * 16 * core_period;
+  end
+  return start;
+endfunction
+
+// Event of one flag at the case start: a bad header on its lane, a chirp
+// without its lane closed by timeout, or a late repeat of a chirp framed
+// just before
+task automatic sweep_event(int flag, logic [15:0] sequence_value, longint case_start);
+  int lane;
+  lane = flag % 4;
+  case (flag / 4)
+    0: begin
+      send(raw_packet(lane, {sequence_value, 6'b100000, 2'(lane), 8'd2}, 2), case_start);
+    end
+    1: begin
+      chirp(sequence_value, 2, case_start, 4'hF & ~(4'b0001 << lane), 1);
+    end
+    default: begin
+      chirp(sequence_value, 2, case_start - 110, 4'hF, 1);
+      send(good_packet(lane, sequence_value, 2), case_start);
+    end
+  endcase
+endtask
+
+// Step of the next case of a flag. The search halves the window until two
+// neighbouring steps are both measured, the lower one acting in or before
+// the event's cycle and the upper one after it.
+function automatic int next_step(int flag);
+  int low;
+  int high;
+  low  = flag_low[flag];
+  high = flag_high[flag];
+  if (flag_phase[flag] == SEARCHING) begin
+    if (high - low > 1) begin
+      return (low + high) / 2;
+    end
+    if (!step_measured[flag][low]) begin
+      return low;
+    end
+    if (!step_measured[flag][high]) begin
+      return high;
+    end
+    if (!step_in_time[flag][low] || step_in_time[flag][high]) begin
+      fail($sformatf("%s: steps %0d and %0d do not hold the core cycle of its event", flag_name(flag), low, high));
+      flag_failed[flag] = 1;
+    end else begin
+      note($sformatf("%s: a write at step %0d acts in the core cycle of its event, at step %0d one cycle after it",
+                     flag_name(flag), low, high));
+    end
+    flag_phase[flag] = CLEAR_SAME;
+  end
+  if (flag_phase[flag] == CLEAR_SAME) begin
+    return low;
+  end
+  return high;
+endfunction
 
-  target = time_of_edge(start_edge) + trial_write_offset + step * core_period;
+task automatic sweep_case(int flag, int round, longint case_start);
+  int          step;
+  logic [6:0]  address;
+  logic [15:0] value;
+  logic [15:0] result;
+  realtime     target;
+  realtime     edge24;
+  realtime     edge8;
+  bit          in_time;
+
+  step = next_step(flag);
+  if (board_edge > case_start - CASE_SETUP) begin
+    fail($sformatf("%s: round %0d reached its case at edge %0d, late for edge %0d",
+                   flag_name(flag), round, board_edge, case_start - CASE_SETUP));
+  end
+  wait_edge(case_start - CASE_SETUP);
+  sweep_event(flag, 16'h9000 + 16'(16 * round + flag), case_start);
+  if (flag_failed[flag]) begin
+    return;
+  end
+
+  // Load of the counter while searching, else a clear of the flag alone
+  if (flag_phase[flag] == SEARCHING) begin
+    address = ADDR_ERRORS + 7'(flag);
+    value   = 16'h1000 + 16'(256 * round + 16 * flag);
+  end else begin
+    address = ADDR_LANE_STATUS;
+    value   = 16'h0001 << flag;
+  end
+  target = time_of_edge(case_start) + write_offset[flag] + step * core_period;
   wait_time(target - write_lead_ns());
   spi_write(address, value, 0, edge24);
   u_model.register_write(address, value, edge24);
   if (edge24 < target - 0.001 || edge24 > target + 0.001) begin
-    fail($sformatf("trial write at %0.3f ns, planned at %0.3f ns", edge24, target));
+    fail($sformatf("%s: write at %0.3f ns, planned at %0.3f ns", flag_name(flag), edge24, target));
   end
+  wait_edges(20);
 
-  wait_edges(40);
-  if (address == ADDR_LANE_STATUS) begin
-    read_lane_status(result);
-  end else begin
-    counter = int'(address - ADDR_ERRORS);
+  // A counter reads the loaded value plus one when the load acted in or
+  // before the core cycle of the event, and the loaded value after it
+  if (flag_phase[flag] == SEARCHING) begin
     reg_read(address, result, edge8);
-    u_model.check_counter(counter, result, edge8, edge8 + 10 * core_period, counter_name(counter));
-  end
-endtask
-
-// LANE_ERRORS[2] reads its loaded value plus one when the load acted in or
-// before the core cycle of the error, and the loaded value when after it
-task automatic calibration_trial(int step, output bit in_time);
-  logic [15:0] loaded;
-  logic [15:0] result;
-  string       outcome;
-  loaded = 16'h1000 + 16'(16 * trial_count);
-  collision_trial(step, ADDR_ERRORS + 7'd2, loaded, result);
-  in_time = (result == loaded + 16'd1);
-  if (result != loaded && !in_time) begin
-    fail($sformatf("step %0d: LANE_ERRORS[2] loaded with %04h reads %04h", step, loaded, result));
-  end
-  outcome = in_time ? "in or before" : "after";
-  note($sformatf("step %0d: LANE_ERRORS[2] loaded with %04h reads %04h, the load acted %s the core cycle of the error",
-                 step, loaded, result, outcome));
-  step_measured[step] = 1;
-  step_in_time[step]  = in_time;
-endtask
-
-task automatic collision_sweep();
-  realtime     nominal;
-  int          low;
-  int          high;
-  int          middle;
-  bit          in_time;
-  logic [15:0] value;
-
-  note("clearing write against an error event, swept in core cycles");
-  trial_first_edge   = board_edge + 200;
-  trial_count        = 0;
-  nominal            = time_of_edge(trial_first_edge) + 8 * board_period - 6 * core_period;
-  trial_write_offset = core_phase + ($floor((nominal - core_phase) / core_period) + 0.5) * core_period
-                     - time_of_edge(trial_first_edge);
-
-  // Last step whose load acts in or before the error's cycle
-  for (int step = 0; step < SWEEP_STEPS; step++) begin
-    step_measured[step] = 0;
-  end
-  low  = 0;
-  high = SWEEP_STEPS - 1;
-  while (high - low > 1) begin
-    middle = (low + high) / 2;
-    calibration_trial(middle, in_time);
+    u_model.check_counter(flag, result, edge8, edge8 + 10 * core_period, counter_name(flag));
+    in_time = (result == value + 16'd1);
+    if (result != value && !in_time) begin
+      fail($sformatf("%s: loaded with %04h at step %0d, reads %04h", counter_name(flag), value, step, result));
+    end
+    step_measured[flag][step] = 1;
+    step_in_time[flag][step]  = in_time;
     if (in_time) begin
-      low = middle;
+      flag_low[flag] = step;
     end else begin
-      high = middle;
+      flag_high[flag] = step;
     end
+    return;
   end
 
-  // With both ends measured, the load at low acts in or before the error's
-  // cycle and the one a core cycle later after it, so low is that cycle
-  if (!step_measured[low]) begin
-    calibration_trial(low, in_time);
-  end
-  if (!step_measured[high]) begin
-    calibration_trial(high, in_time);
-  end
-  if (!step_in_time[low] || step_in_time[high]) begin
-    fail($sformatf("steps %0d and %0d do not hold the core cycle of the error", low, high));
+  // The flag stays set when the clear acts in the cycle of its event, and
+  // is cleared when the clear acts one cycle later
+  read_lane_status(result);
+  if (flag_phase[flag] == CLEAR_SAME) begin
+    clears_same[flag]++;
+    flag_phase[flag] = CLEAR_NEXT;
+    if (result[flag] !== 1'b1) begin
+      fail($sformatf("%s: a clear in the core cycle of its event (step %0d) leaves LANE_STATUS %04h, bit %0d must stay set",
+                     flag_name(flag), step, result, flag));
+    end else begin
+      note($sformatf("%s: a clear in the core cycle of its event leaves the flag set, LANE_STATUS %04h",
+                     flag_name(flag), result));
+    end
+  end else begin
+    clears_next[flag]++;
+    flag_phase[flag] = CLEAR_SAME;
+    if (result[flag] !== 1'b0) begin
+      fail($sformatf("%s: a clear one core cycle after its event (step %0d) leaves LANE_STATUS %04h, bit %0d must be clear",
+                     flag_name(flag), step, result, flag));
+    end else begin
+      note($sformatf("%s: a clear one core cycle after its event clears the flag, LANE_STATUS %04h",
+                     flag_name(flag), result));
+    end
   end
-  note($sformatf("calibrated: a write at step %0d acts in the core cycle of the error, at step %0d one cycle after it",
-                 low, high));
+endtask
 
-  // Clears of the lane 2 error flag at both steps
-  read_lane_status(value);
-  if (value !== 16'h0004) begin
-    fail($sformatf("LANE_STATUS %04h before the clears, 0004 expected", value));
+task automatic collision_sweep();
+  longint  first_edge;
+  longint  case_start;
+  realtime nominal;
+  int      round;
+  bit      swept;
+
+  note("clearing writes against the event of every flag, swept in core cycles");
+  reg_write(ADDR_TIMEOUT, 16'(SWEEP_TICKS));
+  first_edge = board_edge + 200;
+  for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
+    flag_phase[flag]  = SEARCHING;
+    flag_low[flag]    = 0;
+    flag_high[flag]   = SWEEP_STEPS - 1;
+    clears_same[flag] = 0;
+    clears_next[flag] = 0;
+    flag_failed[flag] = 0;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      step_measured[flag][step] = 0;
+      step_in_time[flag][step]  = 0;
+    end
+    case_start         = first_edge + CASE_FIRST + flag * CASE_EDGES;
+    nominal            = time_of_edge(case_start) + window_start(flag);
+    write_offset[flag] = core_phase + ($floor((nominal - core_phase) / core_period) + 0.5) * core_period
+                       - time_of_edge(case_start);
   end
-  collision_trial(low, ADDR_LANE_STATUS, 16'h0004, value);
-  if (value !== 16'h0004) begin
-    fail($sformatf("step %0d: a clear in the core cycle of the error leaves LANE_STATUS %04h, 0004 expected", low, value));
-  end else begin
-    note($sformatf("step %0d: a clear in the core cycle of the error leaves the flag set, LANE_STATUS %04h", low, value));
+
+  // Every round runs the case of every flag, so that the chip sees the
+  // same traffic in each round
+  round = 0;
+  swept = 0;
+  while (!swept && round < SWEEP_ROUNDS) begin
+    for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
+      sweep_case(flag, round, first_edge + round * ROUND_EDGES + CASE_FIRST + flag * CASE_EDGES);
+    end
+    round++;
+    swept = 1;
+    for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
+      if (!flag_failed[flag] && (clears_same[flag] == 0 || clears_next[flag] == 0)) begin
+        swept = 0;
+      end
+    end
   end
-  collision_trial(high, ADDR_LANE_STATUS, 16'h0004, value);
-  if (value !== 16'h0000) begin
-    fail($sformatf("step %0d: a clear one core cycle after the error leaves LANE_STATUS %04h, 0000 expected", high, value));
-  end else begin
-    note($sformatf("step %0d: a clear one core cycle after the error clears the flag, LANE_STATUS %04h", high, value));
+  if (!swept) begin
+    fail($sformatf("clear sweep not finished in %0d rounds", SWEEP_ROUNDS));
   end
+  note($sformatf("clear sweep: %0d flags in %0d rounds", STATUS_FLAGS, round));
+  wait_quiet(2000);
+  check_counters();
 endtask
 
 task automatic test_lane_status();
