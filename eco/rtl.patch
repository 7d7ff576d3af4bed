--- a/rtl/drift_tracker.sv
+++ b/rtl/drift_tracker.sv
@@ -55,6 +55,8 @@
   logic               hop_begin;
   logic               taken;
   logic               seed;
+  logic               count_nonzero;
+  logic               tracking_kept;
 
   // CLOCK GATE
   // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
@@ -84,7 +86,17 @@
   assign gap = gate_on && (fifo_recentre || ref_missing);
   assign hop_begin = (state == IDLE) && start;
   assign taken = measurement_valid && track && warm;
-  assign seed = hop_begin && taken && !tracking;
+  assign seed = hop_begin && taken && !tracking_kept;
+
+  // GATE 0 (release 1.4)
+  // Tracking low with a nonzero count is a seed after rejected hops, made due or pending: the engine reset, a
+  // gap and a seed all clear the count. While the hop copy of GATE is 0 such a seed is dropped: the next-state
+  // logic reads tracking as kept high, so tracking is set again at the next clocked edge and a measurement
+  // then updates as in release 1.1. The count clears at every edge while the copy is 0, and a count of at least
+  // H no longer clears tracking. The clock gate and the TRACKING output read the register itself. The change is
+  // built from spare cells on release 1.3's layout.
+  assign count_nonzero = (rejected_count != 8'd0);
+  assign tracking_kept = tracking || (!gate_on && count_nonzero);
 
   // UPDATE SEQUENCE
   always_ff @(posedge gated_clk or negedge engine_reset_n) begin
@@ -102,6 +114,7 @@
       rate_work <= '0;
     end else begin
       done <= 1'b0;
+      tracking <= tracking_kept;
       case (state)
         IDLE: begin
           if (start) begin
@@ -114,7 +127,7 @@
             rate_shift <= 5'd24 - beta_limited;
             if (!(measurement_valid && track && warm)) begin
               done <= 1'b1;
-            end else if (!tracking) begin
+            end else if (!tracking_kept) begin
               // first measurement seeds the delay and leaves the rate
               delay <= {{8{measured_delay[15]}}, measured_delay, 8'd0};
               tracking <= 1'b1;
@@ -180,7 +193,7 @@
       if (gap) begin
         warm_up_count <= '0;
         tracking <= 1'b0;
-      end else if (reacquire_due && (state == IDLE) && !start) begin
+      end else if (reacquire_due && gate_on && (state == IDLE) && !start) begin
         tracking <= 1'b0;
       end
     end
@@ -190,7 +203,7 @@
   always_ff @(posedge gated_clk or negedge engine_reset_n) begin
     if (!engine_reset_n) begin
       rejected_count <= '0;
-    end else if (gap || seed) begin
+    end else if (gap || seed || !gate_on) begin
       rejected_count <= '0;
     end else if (state == LIMIT) begin
       rejected_count <= reject ? rejected_count + 8'd1 : 8'd0;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -69,10 +69,10 @@
   input  logic        tx_underrun
 );
 
-  // ID: bits 31:8 name the design, bits 7:0 are the revision from the revision cells (0x03 in release 1.3;
-  // releases 1.0 to 1.2 read 0x01).
+  // ID: bits 31:8 name the design, bits 7:0 are the revision from the revision cells (0x04 in release 1.4,
+  // 0x03 in release 1.3; releases 1.0 to 1.2 read 0x01).
   localparam logic [23:0] DESIGN_ID = 24'h424100;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   localparam logic [6:0] SOFT_RESET_LAST = 7'd95;
   localparam logic [3:0] GATE_RESET = 4'd4;
   localparam logic [3:0] REACQUIRE_RESET = 4'd13;
