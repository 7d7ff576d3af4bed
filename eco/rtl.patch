diff --git a/rtl/ballarat_core.sv b/rtl/ballarat_core.sv
index 3c76b68..554aad9 100644
--- a/rtl/ballarat_core.sv
+++ b/rtl/ballarat_core.sv
@@ -50,6 +50,8 @@ module ballarat_core #(
   logic [31:0] delta;
   logic [4:0]  alpha;
   logic [4:0]  beta;
+  logic [3:0]  gate;
+  logic [3:0]  reacquire;
   logic [31:0] peak_min;
   logic        host_coef_enable;
   logic        host_coef_write;
@@ -130,6 +132,8 @@ module ballarat_core #(
   logic [31:0] rate;
   logic [31:0] delay;
   logic        tracking;
+  logic        measurement_rejected;
+  logic        measurement_seeded;
 
   // ERROR LOOP STATUS
   logic [3:0]  lane0_longest_loop;
@@ -275,6 +279,8 @@ module ballarat_core #(
     .delta                  (delta),
     .alpha                  (alpha),
     .beta                   (beta),
+    .gate                   (gate),
+    .reacquire              (reacquire),
     .peak_min               (peak_min),
     .engine_soft_reset      (engine_soft_reset),
     .tdm_soft_reset         (tdm_soft_reset),
@@ -304,6 +310,8 @@ module ballarat_core #(
     .fifo_fill              (fifo_fill),
     .peak_lag               (peak_lag),
     .lag_valid              (measurement_valid),
+    .measurement_rejected   (measurement_rejected),
+    .measurement_seeded     (measurement_seeded),
     .longest_loop           (longest_loop),
     .fifo_recentre          (fifo_recentre),
     .ref_missing            (ref_missing),
@@ -498,9 +506,15 @@ module ballarat_core #(
     .track             (track),
     .alpha             (alpha),
     .beta              (beta),
+    .gate              (gate),
+    .reacquire         (reacquire),
+    .fifo_recentre     (fifo_recentre),
+    .ref_missing       (ref_missing),
     .rate              (rate),
     .delay             (delay),
-    .tracking          (tracking)
+    .tracking          (tracking),
+    .rejected          (measurement_rejected),
+    .seeded            (measurement_seeded)
   );
 
   // HISTORY BROADCAST STATIONS
diff --git a/rtl/drift_tracker.sv b/rtl/drift_tracker.sv
index 9610050..d9f8a59 100644
--- a/rtl/drift_tracker.sv
+++ b/rtl/drift_tracker.sv
@@ -10,9 +10,15 @@ module drift_tracker (
   input  logic        track,
   input  logic [4:0]  alpha,
   input  logic [4:0]  beta,
+  input  logic [3:0]  gate,
+  input  logic [3:0]  reacquire,
+  input  logic        fifo_recentre,
+  input  logic        ref_missing,
   output logic [31:0] rate,
   output logic [31:0] delay,
-  output logic        tracking
+  output logic        tracking,
+  output logic        rejected,
+  output logic        seeded
 );
 
   localparam logic signed [34:0] RATE_HIGH = 35'sd1073741824;
@@ -29,7 +35,7 @@ module drift_tracker (
 
   state_t             state;
   logic               gated_clk;
-  logic [6:0]         warm_up_count;     // hops since the engine reset, held at 64
+  logic [6:0]         warm_up_count;     // hops since the engine reset or a reference gap, held at 64
   logic               warm;
   logic signed [23:0] measured_q16;      // D << 8
   logic [3:0]         alpha_held;
@@ -37,13 +43,25 @@ module drift_tracker (
   logic signed [34:0] delay_work;        // difference, innovation, then the delay increment
   logic signed [34:0] rate_work;         // rate decrement, then the new rate before its limit
   logic [4:0]         beta_limited;
+  logic [7:0]         rejected_count;    // consecutive rejected hops
+  logic [7:0]         reacquire_hops;    // H
+  logic               reacquire_due;
+  logic [22:0]        innovation_sixteenths; // e >>> 12, in 1/16 hop
+  logic               gate_on;
+  logic               above_gate;
+  logic               below_gate;
+  logic               reject;
+  logic               gap;
+  logic               hop_begin;
+  logic               taken;
+  logic               seed;
 
   // CLOCK GATE
   // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
   // edge, so a reset that is low from time zero reaches these flops through the clock instead.
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (start | done | (state != IDLE) | !engine_reset_n),
+    .enable      (start | done | (state != IDLE) | gap | (tracking & reacquire_due) | !engine_reset_n),
     .test_enable (test_enable),
     .gated_clk   (gated_clk)
   );
@@ -51,6 +69,23 @@ module drift_tracker (
   assign beta_limited = (beta < 5'd8) ? 5'd8 : ((beta > 5'd24) ? 5'd24 : beta);
   assign warm = warm_up_count[6];
 
+  // GATE AND REACQUIRE
+  // G is GATE x 4096, so |e| > G is decided on e's bits above bit 11. A negative e is compared as ~e = -e - 1,
+  // which avoids a negation. The count stays at or below H, at most 128, so it never wraps.
+  assign gate_on = (gate != 4'd0);
+  assign innovation_sixteenths = delay_work[34:12];
+  assign above_gate = !delay_work[34]
+                      && ((innovation_sixteenths > 23'(gate))
+                          || ((innovation_sixteenths == 23'(gate)) && (delay_work[11:0] != 12'd0)));
+  assign below_gate = delay_work[34] && (~innovation_sixteenths >= 23'(gate));
+  assign reject = gate_on && (above_gate || below_gate);
+  assign reacquire_hops = (reacquire == 4'd0) ? 8'd128 : {1'b0, reacquire, 3'd0};
+  assign reacquire_due = (rejected_count >= reacquire_hops);
+  assign gap = gate_on && (fifo_recentre || ref_missing);
+  assign hop_begin = (state == IDLE) && start;
+  assign taken = measurement_valid && track && warm;
+  assign seed = hop_begin && taken && !tracking;
+
   // UPDATE SEQUENCE
   always_ff @(posedge gated_clk or negedge engine_reset_n) begin
     if (!engine_reset_n) begin
@@ -101,7 +136,12 @@ module drift_tracker (
           end else if (delay_work < -35'sd131072) begin
             delay_work <= -35'sd131072;
           end
-          state <= SHIFT;
+          if (reject) begin
+            done <= 1'b1;
+            state <= IDLE;
+          end else begin
+            state <= SHIFT;
+          end
         end
 
         SHIFT: begin
@@ -133,6 +173,40 @@ module drift_tracker (
           state <= IDLE;
         end
       endcase
+
+      // A reference gap restarts the warm-up. A gap, or a count of at least H, clears tracking while the
+      // tracker is idle, so that the next measurement seeds the delay through the first-measurement path and
+      // the delay register keeps release 1.1's logic.
+      if (gap) begin
+        warm_up_count <= '0;
+        tracking <= 1'b0;
+      end else if (reacquire_due && (state == IDLE) && !start) begin
+        tracking <= 1'b0;
+      end
+    end
+  end
+
+  // REJECTED COUNT
+  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
+    if (!engine_reset_n) begin
+      rejected_count <= '0;
+    end else if (gap || seed) begin
+      rejected_count <= '0;
+    end else if (state == LIMIT) begin
+      rejected_count <= reject ? rejected_count + 8'd1 : 8'd0;
+    end
+  end
+
+  // MEASUREMENT FLAGS
+  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
+    if (!engine_reset_n) begin
+      rejected <= 1'b0;
+      seeded <= 1'b0;
+    end else if (hop_begin) begin
+      rejected <= 1'b0;
+      seeded <= seed;
+    end else if (state == LIMIT) begin
+      rejected <= reject;
     end
   end
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 097a216..fe8115c 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,6 +19,8 @@ module register_file (
   output logic [31:0] delta,
   output logic [4:0]  alpha,
   output logic [4:0]  beta,
+  output logic [3:0]  gate,
+  output logic [3:0]  reacquire,
   output logic [31:0] peak_min,
 
   output logic        engine_soft_reset,
@@ -56,6 +58,8 @@ module register_file (
   input  logic [15:0] fifo_fill,
   input  logic [5:0]  peak_lag,
   input  logic        lag_valid,
+  input  logic        measurement_rejected,
+  input  logic        measurement_seeded,
   input  logic [3:0]  longest_loop,          // error loop at the tap macro pins
 
   // flag events, one cycle each
@@ -67,6 +71,8 @@ module register_file (
 
   localparam logic [31:0] DESIGN_ID = 32'h42410001;
   localparam logic [6:0] SOFT_RESET_LAST = 7'd95;
+  localparam logic [3:0] GATE_RESET = 4'd4;
+  localparam logic [3:0] REACQUIRE_RESET = 4'd13;
 
   localparam logic [4:0] ADDRESS_ID = 5'h00;
   localparam logic [4:0] ADDRESS_CTRL = 5'h01;
@@ -109,6 +115,8 @@ module register_file (
   logic [31:0] delta_register;
   logic [3:0]  alpha_register;
   logic [4:0]  beta_register;
+  logic [3:0]  gate_register;
+  logic [3:0]  reacquire_register;
   logic [31:0] peak_min_register;
   logic        adapt_register;
   logic        track_register;
@@ -172,6 +180,16 @@ module register_file (
     end
   end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      gate_register <= GATE_RESET;
+      reacquire_register <= REACQUIRE_RESET;
+    end else if (register_write && (host_address[4:0] == ADDRESS_TRACK_GAINS)) begin
+      gate_register <= host_write_data[19:16];
+      reacquire_register <= host_write_data[23:20];
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       peak_min_register <= 32'h00001000;
@@ -202,6 +220,16 @@ module register_file (
     end
   end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      gate <= GATE_RESET;
+      reacquire <= REACQUIRE_RESET;
+    end else if (hop_start) begin
+      gate <= gate_register;
+      reacquire <= reacquire_register;
+    end
+  end
+
   // SOFT RESETS
   // Each runs for 96 cycles from the write. A write of 1 while one is in
   // progress starts its 96 cycles again.
@@ -366,14 +394,15 @@ module register_file (
       ADDRESS_IRQ_MASK: register_value = {27'd0, irq_mask};
       ADDRESS_MU: register_value = {16'd0, mu_register};
       ADDRESS_DELTA: register_value = delta_register;
-      ADDRESS_TRACK_GAINS: register_value = {19'd0, beta_register, 4'd0, alpha_register};
+      ADDRESS_TRACK_GAINS: register_value = {8'd0, reacquire_register, gate_register, 3'd0, beta_register, 4'd0,
+                                             alpha_register};
       ADDRESS_PEAK_MIN: register_value = peak_min_register;
       ADDRESS_HOP_COUNT: register_value = hop_count;
       ADDRESS_HOP_CYCLES: register_value = hop_cycles;
       ADDRESS_RATE: register_value = rate;
       ADDRESS_DELAY: register_value = delay;
       ADDRESS_FIFO: register_value = {recentre_count, fifo_fill};
-      ADDRESS_LAG: register_value = {23'd0, lag_valid, 2'd0, peak_lag};
+      ADDRESS_LAG: register_value = {21'd0, measurement_seeded, measurement_rejected, lag_valid, 2'd0, peak_lag};
       ADDRESS_LOOP: register_value = {28'd0, longest_loop};
     endcase
   end
