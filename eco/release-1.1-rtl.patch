--- a/rtl/bologna_pkg.sv
+++ b/rtl/bologna_pkg.sv
@@ -28,13 +28,14 @@
   localparam logic [6:0] REG_BIST_CTRL    = 7'h03;
   localparam logic [6:0] REG_BIST_STATUS  = 7'h04;
   localparam logic [6:0] REG_SLOT_STATUS  = 7'h05;
+  localparam logic [6:0] REG_LANE_STATUS  = 7'h06;
   localparam logic [6:0] REG_LANE_ERRORS  = 7'h08;
   localparam logic [6:0] REG_LANE_ERASURES = 7'h0C;
   localparam logic [6:0] REG_LANE_DROPS   = 7'h10;
   localparam logic [6:0] REG_EMPTY_SLOTS  = 7'h14;
   localparam logic [6:0] REG_FRAMES       = 7'h15;
 
-  localparam logic [15:0] CHIP_ID         = 16'hB010;
+  localparam logic [15:0] CHIP_ID         = 16'hB011;
   localparam logic [15:0] TIMEOUT_RESET   = 16'h0280;
 
   // Next CRC state after one 32-bit word
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -204,6 +204,28 @@
   end
 
   // --------------------------------------------------------------------------
+  // Lane status
+  // --------------------------------------------------------------------------
+
+  // Bits follow the first 12 counters: errors, erasures and drops of each
+  // lane. An event in the cycle of a clearing write keeps its bit set.
+  localparam int STATUS_BITS = 3 * LANES;
+
+  logic [STATUS_BITS-1:0] lane_status;
+  logic [STATUS_BITS-1:0] status_clear;
+
+  assign status_clear = (write_valid && write_address == REG_LANE_STATUS)
+                      ? write_value[STATUS_BITS-1:0] : '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_status <= '0;
+    end else begin
+      lane_status <= (lane_status & ~status_clear) | counter_event[STATUS_BITS-1:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read answer
   // --------------------------------------------------------------------------
 
@@ -231,6 +253,9 @@
       REG_SLOT_STATUS: begin
         read_value[SLOTS-1:0] = slot_busy;
       end
+      REG_LANE_STATUS: begin
+        read_value[STATUS_BITS-1:0] = lane_status;
+      end
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (read_address == REG_LANE_ERRORS + 7'(index)) begin
