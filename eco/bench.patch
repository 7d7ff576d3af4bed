--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,14 +89,17 @@
   missing reference with ``GATE`` set, or until the count of rejected hops reaches H = 8 ``REACQUIRE``
   (128 for 0), after the H-th rejected hop or at the hop copy of a lowered ``REACQUIRE``. It is low
   before the first seed.
+- A hop whose copy of ``GATE`` is 0 clears the count (release 1.4). If the count was not 0 and tracking
+  low, a seed after rejected hops was due or pending, and the hop drops it: tracking reads 1 after the
+  hop and a taken measurement must not seed (``LAG`` bit 10 low), whatever H the copy gives.
 - ``DELAY`` is 0 through hop 63 and ``RATE`` through hop 64.
 - From hop 64 on, while the case's own tracker gains stand, ``RATE`` lies within 500 ppm of the true
   offset of the reference clock against the microphone clock, which the bench works out from the two bit
   clock periods of the case (+497.9 ppm in ``drift_fast``). In ``RATE``'s Q40 units 1 ppm is 1,099,511.6,
   so the bound is 549,755,814 and the true offset 547,461,208.
 
-``drift_fast`` must also show at least one rejected hop, one seed after H of them and one warm-up
-restarted while tracking, or it fails.
+``drift_fast`` must also show at least one rejected hop, one seed after H of them, one seed dropped by a
+copy of ``GATE`` 0 and one warm-up restarted while tracking, or it fails.
 
 The bound follows from the specification and the model. ``RATE`` is 0 through hop 64, so at hop 64 it is
 the whole offset, 497.9 ppm, from the true value, and no tighter bound can hold there. The model's
@@ -115,22 +118,37 @@
 ``RATE -600724480 (-546.4 ppm) after hop 64, more than 500 ppm from the true 497.9 ppm``. ``drift_slow`` fails
 at hop 3 (``DELAY after hop 3 is 0x00015c00``, tracking high).
 
-A case whose first ``ref_bclk`` edge lies more than a period after time 0 (``drift_fast``, at 37.6 us)
+A case whose first ``ref_bclk`` edge lies more than a period after time 0 (``drift_fast``, at 42.6 us)
 gets its bit clock from the first edge of the same grid after time 0, with ``ref_lrclk`` high and no
 frame before that edge. The I2S port leaves reset only on bit clock edges, and the contract has it take
 the first frame after the ``rst_n`` release, as a bus whose clock runs from power-up does. With the clock
-started at 37.6 us the port was still in reset at the first ``ref_lrclk`` fall, lost that frame, and
-``FIFO`` after hop 0 read 0x10076 against the model's 0x10077.
+started at its first edge (37.6 us in release 1.3's case) the port was still in reset at the first
+``ref_lrclk`` fall, lost that frame, and ``FIFO`` after hop 0 read 0x10076 against the model's 0x10077.
 
 Where the case gives a register write (``workload``, hop 6), the bench writes ``MU`` and ``DELTA`` as one
 burst 11 us after the hop start seen at the pins, well inside the resample phase, and reads them back
 after the hop. The model applies the write from the next hop, so a register file that takes it in the
 same hop fails the comparison from the outputs of hop 7 on. ``drift_fast`` writes ``TRACK_GAINS``
 (``BETA`` 8, ``GATE`` 4, ``REACQUIRE`` 1) the same way in hop 68 and reads it back. The innovation of hop
-68 (-17,480) lies beyond the new gate, so a register file that gave the tracker the new ``GATE`` in hop
+68 (-17,465) lies beyond the new gate, so a register file that gave the tracker the new ``GATE`` in hop
 68 would reject it, and one that gave it the new ``BETA`` would give another ``RATE``. A copy of the RTL
 with ``GATE`` copied in every cycle instead of at the hop start was seen to fail with ``RATE after hop 68
-is 0x016dc400, expected 0x027ee400``.
+is 0x016dc400, expected 0x027ee400`` on release 1.3's case.
+
+``drift_fast`` writes ``TRACK_GAINS`` four times more in the same way (words 28 to 35 of
+``params.hex``), and ``CTRL`` twice, each after the ``TRACK_GAINS`` write of its hop (words 36 to 39).
+The bench takes ``TRACK`` from the hop copy of ``CTRL`` when it decides whether a hop took its
+measurement. The write of ``GATE`` 0 with ``REACQUIRE`` 0 in hop 83, whose rejection makes a seed due,
+must leave hop 84 without a seed, since hop 84 is the first hop whose copy of ``GATE`` is 0. H is 128 in
+that copy, so a tracker that looked for the due seed through H would also seed. The write of ``GATE`` 4
+with ``REACQUIRE`` 2 (H = 16) in hop 84 turns the gate on again from hop 85, and hops 85 to 92 are
+rejected while tracking stays high. In hop 92 the host writes ``GATE`` 0 with ``REACQUIRE`` 1 (H = 8) and
+``TRACK`` 0, so hop 93 starts while tracking with a count of 8, at least the new H, and takes no
+measurement. Tracking must read 1 after hop 93, since a count of at least H clears tracking only while
+the copy of ``GATE`` is set, and the count must clear although no measurement reaches the limit step.
+``GATE`` 4 and ``TRACK`` 1 are written in hop 93. A count that survived hop 93 would end tracking at the
+copy of hop 94 and seed there; with the count cleared, the seed needs eight new rejections (hops 94 to
+101).
 
 With the gate off, ``drift_fast`` keeps ``RATE`` small and positive, so the resampler's read position
 never takes the carry of its phase fraction. ``BETA`` 8 from hop 69 and the positive innovations of hops
@@ -144,9 +162,10 @@
 last ``ref_bclk`` falling edge before it, so the frames keep their grid.
 
 To fit the time budget of the sign-off runs the case runs stop after the hops in the table, so fewer
-frames are compared than the case files hold. The ten runs simulate 185 ms together, 92 ms of them in
-``drift_fast``. Release 1.1's runs simulated 175 ms (79 ms in ``drift_fast`` and 12 ms in ``fullscale``,
-which now runs 5 hops rather than 8).
+frames are compared than the case files hold. The ten runs simulate 203 ms together, 110 ms of them in
+``drift_fast``, whose cases of ``GATE`` 0 added eighteen hops in release 1.4. Release 1.1's runs
+simulated 175 ms (79 ms in ``drift_fast`` and 12 ms in ``fullscale``, which now runs 5 hops rather than
+8).
 
 Release 1.2's bench ran over the guide of 40 s. Nearly all of the time is the design's evaluation on each
 edge of ``clk``, about four passes of the simulator's active region, and the bench can neither skip hops
@@ -180,6 +199,17 @@
      - 47.6 s
    * - release 1.3
      - 35.3 s
+   * - release 1.4
+     - 37.5 s alone, 41.0 s and 45.3 s with coverage beside
+
+Release 1.4's figures are from ``signoff run signoff/ballarat_eco.toml --only bench -j 6`` and ``--only
+design,bench,coverage -j 6`` on the patched copy (``make eco-source``) with ``drift_fast`` at 106 hops,
+at a load average of 6.5 to 9 from other work. In the same hour release 1.3's bench read 41.8 s and
+36.6 s with ``--only bench -j 6`` and 41.3 s with ``--only design,bench,coverage -j 6``, so the load
+moves the figure by as much as the eighteen hops that release 1.4 adds to ``drift_fast``. That run took
+20.3 s alone and 21.8 s and 23.0 s with coverage beside, against 18.0 s to 19.7 s for release 1.3's 88
+hops. At release 1.3's unloaded 35.3 s and about 0.19 s a hop, the bench would take about 38.7 s alone
+and, as run 030 read 6.8% slower inside a whole sign-off, about 41.4 s there, over the guide of 40 s.
 
 The same command took 46.8 s for release 1.2's bench, with only the ``ID`` value changed, at a load
 average of about 15.
@@ -201,15 +231,20 @@
        earlier (the model gives 10.5 dB at this length). The case notes show that an update with the
        wrong conjugate does not converge on these echo paths
    * - ``+test=drift_fast``
-     - 88
+     - 106
      - reference at +497.9 ppm from the engine reset through the tracker's warm-up (hops 0 to 63, with
        valid measurements from hop 5) and five tracked hops with the gate off: ``DELAY`` set in hop 64,
        ``RATE`` rising from hop 65, each within the bound above. Three I2S port resets after hop 0, each
        between a left sample's hand-over and the next ``ref_lrclk`` fall, must lose no sample, so the
        model still matches. Then ``TRACK_GAINS`` written by the host in hop 68 (``GATE`` 4, ``REACQUIRE``
-       1, ``BETA`` 8): a negative ``RATE`` from hop 73, rejected hops 76 to 83, a seed after them in hop
-       84, and a reference gap (no reference for hop 85, a recentre in hop 86) that restarts the
-       warm-up and clears tracking, so the valid measurement of hop 87 is not taken
+       1, ``BETA`` 8): a negative ``RATE`` from hop 73 and rejected hops 76 to 83, which make a seed due.
+       ``TRACK_GAINS`` written in hop 83 with ``GATE`` 0 and ``REACQUIRE`` 0: hop 84 updates and does not
+       seed (``LAG`` bit 10 low, ``STATUS`` bit 3 high after it). ``GATE`` 4 and ``REACQUIRE`` 2 written
+       in hop 84: rejected hops 85 to 92 while tracking. ``GATE`` 0, ``REACQUIRE`` 1 and ``TRACK`` 0
+       written in hop 92: hop 93 takes no measurement and keeps tracking. ``GATE`` 4 and ``TRACK`` 1
+       written in hop 93: rejected hops 94 to 101, a seed after them in hop 102, and a reference gap (no
+       reference for hop 103, a recentre in hop 104) that restarts the warm-up and clears tracking, so
+       the valid measurement of hop 105 is not taken
    * - ``+test=drift_slow``
      - 4
      - reference at -497.4 ppm, up to the first valid measurement (hop 3), which the warm-up must ignore:
@@ -231,7 +266,7 @@
      - see below
 
 ``spi``: a frame that starts 30 ns after the chip reset is ignored, and one 100 ns after it is answered.
-Reset values of all registers, one by one and as a burst. ``ID`` must read 0x42410003, release 1.3's
+Reset values of all registers, one by one and as a burst. ``ID`` must read 0x42410004, release 1.4's
 value (``ID_VALUE`` in the bench), here and in the first frame after each reset of ``spi``, ``resets``
 and ``drift_fast``, so every pass of the sign-off reads it at the pins. Every read-write register with ones, zeros and
 patterns (unused bits, ``DELTA`` 0 stored as 1, ``BETA`` clamped to 8 and 24). ``TRACK_GAINS`` with
@@ -372,7 +407,9 @@
 The figures below are from ``signoff run signoff/ballarat.toml --only
 lock,design,bench,coverage,mutants -j 6`` on release 1.3's RTL with this bench. The draw and its
 verdicts are release 1.2's, mutant for mutant. Three drawn mutants were proved to change no output (7,
-12, 16) and were replaced.
+12, 16) and were replaced. ``signoff run signoff/ballarat_eco.toml --only mutants -j 6`` on release
+1.4's patched copy, with ``drift_fast`` at 106 hops, gave the same draw and the same verdicts, mutant
+for mutant (survivors 8, 18 and 94), and the same figures.
 
 .. list-table::
    :header-rows: 1
@@ -392,7 +429,63 @@
 
 A release counts the bench alone, so it misses the bar over all modules. Coverage in the same run was
 98.6% of lines and 97.6% of branches by the bench alone. Its bench check reported 44.8 s, since coverage
-ran beside it.
+ran beside it. Release 1.4's coverage (``--only design,bench,coverage``, ``drift_fast`` at 106 hops) is
+98.7% of lines and 97.9% of branches by the bench alone.
+
+Release 1.4's draw holds no mutant of its change to the tracker. We made eleven by hand, each one
+condition or term of the change inverted, stuck or dropped in the patched copy's ``drift_tracker.sv``,
+built each in a scratch folder with the bench's make rules, and ran ``drift_fast`` at 106 hops on it.
+``drift_fast`` fails on all eleven, and the copy without a mutant passes. The unit bench column is from
+an earlier run of the same eleven mutants on the tracker's vectors, which this change leaves alone, and
+was not repeated:
+
+.. list-table::
+   :header-rows: 1
+
+   * - change
+     - ``drift_fast``, first error
+     - unit bench, first failing step
+   * - ``count_nonzero`` stuck at 0
+     - ``RATE after hop 84 is 0xedc46800, expected 0xc0000000``
+     - 873 (``RATE``)
+   * - ``count_nonzero`` stuck at 1
+     - tracking 1 after hop 0, expected 0
+     - 0 (tracking from the start)
+   * - ``tracking_kept`` without the ``GATE`` term
+     - ``DELAY after hop 102 is 0x0004f679, expected 0x0005d600``
+     - 548 (``RATE``)
+   * - ``tracking_kept`` with the ``GATE`` term inverted
+     - ``RATE after hop 84`` as in the first row
+     - 548 (``RATE``)
+   * - ``tracking_kept`` stuck at 1
+     - tracking 1 after hop 0, expected 0
+     - 0 (tracking from the start)
+   * - the default ``tracking <= tracking_kept`` dropped
+     - tracking 0 after hop 84, expected 1
+     - 873 (tracking from the start)
+   * - ``seed`` on ``tracking`` instead of ``tracking_kept``
+     - ``LAG after hop 84 is 0x00000506, expected 0x00000106``
+     - 873 (seeded)
+   * - the first-measurement branch on ``tracking``
+     - ``RATE after hop 84`` as in the first row
+     - 873 (``RATE``)
+   * - the count's clear without the ``GATE`` 0 term
+     - ``DELAY after hop 94 is 0x0005de00, expected 0x0004f679``
+     - 1505 (tracking before the start, then gated clock edges)
+   * - the count's clear on ``GATE`` set instead of 0
+     - tracking 1 after hop 83, expected 0
+     - 547 (tracking)
+   * - the due clause without its ``GATE`` term
+     - tracking 0 after hop 93, expected 1
+     - 1287 (tracking before the start)
+
+The last but two and the last need a hop whose copy of ``GATE`` is 0 and whose count is not 0 at its
+start, and that either takes no measurement (a taken one clears the count through the limit step) or
+starts while tracking with the count at least H. Hop 93 is both. A count that survives it ends tracking
+at the copy of hop 94, which seeds, and a due clause without its ``GATE`` term ends tracking in hop 93
+itself. Neither case can share hop 84, since hop 84 must take its measurement with tracking low for the
+two mutants on ``tracking``, and each hop whose copy of ``GATE`` is 0 clears the count. So
+``drift_fast`` needs three runs of eight rejected hops and two hops with a copy of ``GATE`` 0.
 
 Three of the mutants fall in the logic of release 1.2, and the bench catches each:
 
@@ -493,6 +586,8 @@
 - ``REACQUIRE`` 0 (H = 128), ``REACQUIRE`` lowered below or raised above a running count, and the gate's
   edge (an innovation of exactly G and of G + 1) at the pins. These need long or exactly placed runs of
   measurements, and the unit bench of the tracker covers them.
+- The gated clock's edges while ``GATE`` is 0, which the pins do not show. The unit bench of the
+  tracker counts the gated clock's edges of every hop.
 - The negative drift past the warm-up, because ``drift_slow`` stops in the warm-up and its case holds 32
   hops. A negative ``RATE`` is reached only by the change of ``BETA`` in ``drift_fast``.
 - Scan shift, which the project's scan script covers.
--- a/tb/ballarat_tb.sv
+++ b/tb/ballarat_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] WINDOW_BASE = 16'h2000;
   localparam int WINDOW_WORDS = 256;
 
-  localparam logic [31:0] ID_VALUE = 32'h4241_0003;    // release 1.3, revision 0x03
+  localparam logic [31:0] ID_VALUE = 32'h4241_0004;    // release 1.4, revision 0x04
   localparam logic [3:0] GATE_RESET = 4'd4;
   localparam logic [3:0] REACQUIRE_RESET = 4'd13;
   localparam logic [31:0] TRACK_GAINS_RESET = {8'h0, REACQUIRE_RESET, GATE_RESET, 16'h1108};
@@ -342,9 +342,11 @@
   endtask
 
   // CASE FILES
-  localparam int MAX_FRAMES = 1536;
-  localparam int MAX_HOPS = 96;
-  localparam int PARAM_WORDS = 28;
+  localparam int MAX_FRAMES = 1792;
+  localparam int MAX_HOPS = 112;
+  localparam int PARAM_WORDS = 40;
+  localparam int GAINS_WRITES = 5;
+  localparam int CONTROL_WRITES = 2;
 
   logic [31:0] params [PARAM_WORDS];
   logic [15:0] mic_in [4 * MAX_FRAMES];
@@ -359,7 +361,10 @@
   int compare_first_frame = 0;
   int case_hops = 0;
   int write_hop = -1;          // hop in which MU and DELTA are written, -1 for none
-  int gains_hop = -1;          // hop in which TRACK_GAINS is written, -1 for none
+  int gains_hop [GAINS_WRITES] = '{default: -1};    // hops in which TRACK_GAINS is written, -1 for none
+  logic [31:0] gains_value [GAINS_WRITES];
+  int control_hop [CONTROL_WRITES] = '{default: -1};    // hops in which CTRL is written, -1 for none
+  logic [31:0] control_value [CONTROL_WRITES];
   int gap_first = -1;          // first I2S frame not sent, -1 for no reference gap
   int gap_after = -1;          // first I2S frame sent after the gap
   string case_root = "tests/cases";
@@ -400,7 +405,17 @@
     compare_first_frame = params[3];
     case_hops = params[17];
     write_hop = params[19] == 32'hFFFF_FFFF ? -1 : int'(params[19]);
-    gains_hop = params[24] == 32'hFFFF_FFFF ? -1 : int'(params[24]);
+    for (int i = 0; i < GAINS_WRITES; i++) begin
+      // the first write in words 24 and 25, the later ones in words 28 to 35
+      int word;
+      word = i == 0 ? 24 : 26 + 2 * i;
+      gains_hop[i] = params[word] == 32'hFFFF_FFFF ? -1 : int'(params[word]);
+      gains_value[i] = params[word + 1];
+    end
+    for (int i = 0; i < CONTROL_WRITES; i++) begin
+      control_hop[i] = params[36 + 2 * i] == 32'hFFFF_FFFF ? -1 : int'(params[36 + 2 * i]);
+      control_value[i] = params[37 + 2 * i];
+    end
     gap_first = params[26] == 32'hFFFF_FFFF ? -1 : int'(params[26]);
     gap_after = params[27] == 32'hFFFF_FFFF ? -1 : int'(params[27]);
     if (case_frames > MAX_FRAMES || case_ref_frames > 3 * MAX_FRAMES + 16 || case_hops > MAX_HOPS ||
@@ -499,16 +514,30 @@
   endtask
 
   // TRACK_GAINS written as one word inside the case's window after the hop start
-  task automatic write_gains_in_hop(input realtime hop_start);
+  task automatic write_gains_in_hop(input realtime hop_start, input int index);
     realtime frame_start;
     wait_until(hop_start + params[22] + 1000.0);
     frame_start = $realtime;
-    u_spi.write(TRACK_GAINS, params[25]);
-    $display("bench: TRACK_GAINS 0x%08h written %.1f to %.1f us after the start of hop %0d", params[25],
-             (frame_start - hop_start) / 1000.0, (u_spi.frame_end - hop_start) / 1000.0, gains_hop);
+    u_spi.write(TRACK_GAINS, gains_value[index]);
+    $display("bench: TRACK_GAINS 0x%08h written %.1f to %.1f us after the start of hop %0d", gains_value[index],
+             (frame_start - hop_start) / 1000.0, (u_spi.frame_end - hop_start) / 1000.0, gains_hop[index]);
     if (frame_start < hop_start + params[22] || u_spi.frame_end > hop_start + params[23])
       fail($sformatf("bench timing: the TRACK_GAINS write of hop %0d took %.0f to %.0f ns after the hop start, outside %0d to %0d ns",
-                     gains_hop, frame_start - hop_start, u_spi.frame_end - hop_start, params[22], params[23]));
+                     gains_hop[index], frame_start - hop_start, u_spi.frame_end - hop_start, params[22], params[23]));
+  endtask
+
+  // CTRL written as one word inside the same window, after a TRACK_GAINS write of the hop
+  task automatic write_control_in_hop(input realtime hop_start, input int index);
+    realtime frame_start;
+    if ($realtime < hop_start + params[22] + 1000.0)
+      wait_until(hop_start + params[22] + 1000.0);
+    frame_start = $realtime;
+    u_spi.write(CTRL, control_value[index]);
+    $display("bench: CTRL 0x%08h written %.1f to %.1f us after the start of hop %0d", control_value[index],
+             (frame_start - hop_start) / 1000.0, (u_spi.frame_end - hop_start) / 1000.0, control_hop[index]);
+    if (frame_start < hop_start + params[22] || u_spi.frame_end > hop_start + params[23])
+      fail($sformatf("bench timing: the CTRL write of hop %0d took %.0f to %.0f ns after the hop start, outside %0d to %0d ns",
+                     control_hop[index], frame_start - hop_start, u_spi.frame_end - hop_start, params[22], params[23]));
   endtask
 
   // REFERENCE GAP
@@ -541,6 +570,7 @@
   logic [31:0] delay_before = 32'h0;
   int rejected_hops = 0;
   int reseeds = 0;             // seeds after H rejected hops
+  int dropped_seeds = 0;       // seeds after rejected hops dropped by a copy of GATE 0
   int warm_up_restarts = 0;
 
   // the reference bit clock is 3/4 of the microphone bit clock at nominal rate
@@ -548,9 +578,32 @@
     return ((params[5] / 1.0) / (params[7] / 1.0) / 0.75 - 1.0) * 1.0e6;
   endfunction
 
-  // TRACK_GAINS that the engine copied at the start of a hop
+  // TRACK_GAINS that the engine copied at the start of a hop: the last value written in an earlier hop
   function automatic logic [31:0] gains_of_hop(input int hop);
-    return (gains_hop >= 0 && hop > gains_hop) ? params[25] : params[15];
+    logic [31:0] gains;
+    int written;
+    gains = params[15];
+    written = -1;
+    for (int i = 0; i < GAINS_WRITES; i++)
+      if (gains_hop[i] >= 0 && gains_hop[i] < hop && gains_hop[i] > written) begin
+        gains = gains_value[i];
+        written = gains_hop[i];
+      end
+    return gains;
+  endfunction
+
+  // TRACK that the engine copied at the start of a hop
+  function automatic logic track_of_hop(input int hop);
+    logic track;
+    int written;
+    track = params[12][2];
+    written = -1;
+    for (int i = 0; i < CONTROL_WRITES; i++)
+      if (control_hop[i] >= 0 && control_hop[i] < hop && control_hop[i] > written) begin
+        track = control_value[i][2];
+        written = control_hop[i];
+      end
+    return track;
   endfunction
 
   task automatic check_tracker(input int hop, input logic [31:0] rate, input logic [31:0] delay,
@@ -568,10 +621,17 @@
       tracking_expected = 0;
       rejected_run = 0;
     end
+    // A copy of GATE 0 drops a seed after rejected hops, due or pending, at the tracker's start in this
+    // hop, and clears the count (release 1.4): tracking reads 1 from then on and no seed is taken.
+    if (gains[19:16] == 4'd0 && rejected_run > 0) begin
+      dropped_seeds += !tracking_expected;
+      tracking_expected = 1;
+      rejected_run = 0;
+    end
     // a count of at least H ends tracking, here at the hop copy of a lowered REACQUIRE
     if (rejected_run >= reacquire_hops)
       tracking_expected = 0;
-    taken = params[12][2] && lag[8] && hop - warm_up_start >= WARMUP_HOPS;
+    taken = track_of_hop(hop) && lag[8] && hop - warm_up_start >= WARMUP_HOPS;
 
     if (lag[9] && lag[10])
       fail_shown($sformatf("LAG 0x%03h after hop %0d: rejected and seeded together", lag, hop));
@@ -615,7 +675,7 @@
       fail_shown($sformatf("DELAY 0x%08h after hop %0d, inside the warm-up", delay, hop));
     if (hop <= WARMUP_HOPS && rate !== 32'h0)
       fail_shown($sformatf("RATE %0d after hop %0d, inside the warm-up", $signed(rate), hop));
-    if (hop >= WARMUP_HOPS && (gains_hop < 0 || hop <= gains_hop)) begin
+    if (hop >= WARMUP_HOPS && (gains_hop[0] < 0 || hop <= gains_hop[0])) begin
       rate_ppm = $itor($signed(rate)) / RATE_PER_PPM;
       if (rate_ppm - true_rate_ppm > RATE_BOUND_PPM || true_rate_ppm - rate_ppm > RATE_BOUND_PPM)
         fail_shown($sformatf("RATE %0d (%.1f ppm) after hop %0d, more than %.0f ppm from the true %.1f ppm",
@@ -763,8 +823,12 @@
                        boundary));
       if (hop == write_hop)
         write_step_in_hop(rise);
-      if (hop == gains_hop)
-        write_gains_in_hop(rise);
+      for (int i = 0; i < GAINS_WRITES; i++)
+        if (hop == gains_hop[i])
+          write_gains_in_hop(rise, i);
+      for (int i = 0; i < CONTROL_WRITES; i++)
+        if (hop == control_hop[i])
+          write_control_in_hop(rise, i);
       wait_not_busy();
       wait_clocks(4);
       check_hop(hop);
@@ -772,8 +836,12 @@
         check_register(MU, params[20], $sformatf("MU written in hop %0d", hop));
         check_register(DELTA, params[21], $sformatf("DELTA written in hop %0d", hop));
       end
-      if (hop == gains_hop)
-        check_register(TRACK_GAINS, params[25], $sformatf("TRACK_GAINS written in hop %0d", hop));
+      for (int i = 0; i < GAINS_WRITES; i++)
+        if (hop == gains_hop[i])
+          check_register(TRACK_GAINS, gains_value[i], $sformatf("TRACK_GAINS written in hop %0d", hop));
+      for (int i = 0; i < CONTROL_WRITES; i++)
+        if (hop == control_hop[i])
+          check_register(CTRL, control_value[i], $sformatf("CTRL written in hop %0d", hop));
       compare_outputs();
       if (hop == i2s_reset_hop)
         reset_i2s_in_right_channel();
@@ -1565,19 +1633,22 @@
   endtask
 
   // drift_fast runs from the engine reset through the tracker's warm-up, with three I2S port resets after
-  // hop 0, and on with the gate off, then on: rejected hops, a seed after H of them and a reference gap.
+  // hop 0, and on with the gate off, then on: rejected hops, a due seed dropped by GATE 0, a count cleared
+  // by GATE 0 in a hop without a measurement, a seed after H rejected hops once the gate is on again, and a
+  // reference gap.
   // drift_slow stays in the warm-up at the other end of the range, up to its first valid measurement.
   task automatic test_drift(input bit fast);
-    watchdog_ns = fast ? 100.0e6 : 12.0e6;
-    hop_limit = fast ? 88 : 4;
+    watchdog_ns = fast ? 120.0e6 : 12.0e6;
+    hop_limit = fast ? 106 : 4;
     i2s_reset_hop = fast ? 0 : -1;
     run_case(fast ? "drift_fast" : "drift_slow");
-    $display("bench: RATE %0d (%.1f ppm) after the last hop, %0d rejected hops, %0d seeds after rejected hops, %0d warm-ups restarted",
-             $signed(final_rate), $itor($signed(final_rate)) / RATE_PER_PPM, rejected_hops, reseeds,
+    $display("bench: RATE %0d (%.1f ppm) after the last hop, %0d rejected hops, %0d seeds after rejected hops, %0d dropped, %0d warm-ups restarted",
+             $signed(final_rate), $itor($signed(final_rate)) / RATE_PER_PPM, rejected_hops, reseeds, dropped_seeds,
              warm_up_restarts);
-    if (fast && (run_hops <= WARMUP_HOPS + 1 || rejected_hops == 0 || reseeds == 0 || warm_up_restarts == 0))
-      fail($sformatf("bench: drift_fast ran %0d hops, with %0d rejected hops, %0d seeds after them and %0d warm-ups restarted",
-                     run_hops, rejected_hops, reseeds, warm_up_restarts));
+    if (fast && (run_hops <= WARMUP_HOPS + 1 || rejected_hops == 0 || reseeds == 0 || dropped_seeds == 0 ||
+                 warm_up_restarts == 0))
+      fail($sformatf("bench: drift_fast ran %0d hops, with %0d rejected hops, %0d seeds after them, %0d dropped and %0d warm-ups restarted",
+                     run_hops, rejected_hops, reseeds, dropped_seeds, warm_up_restarts));
   endtask
 
   task automatic test_fullscale();
--- a/tests/unit/ballarat_core_smoke_tb.sv
+++ b/tests/unit/ballarat_core_smoke_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [15:0] ADDRESS_HOP_CYCLES = 16'h000B;
   localparam logic [15:0] ADDRESS_COEFFICIENTS = 16'h1000;
   localparam logic [15:0] ADDRESS_WINDOW = 16'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h4241_0003;    // release 1.3
+  localparam logic [31:0] ID_VALUE = 32'h4241_0004;    // release 1.4
 
   logic       clk = 1'b0;
   logic       rst_n = 1'b0;
--- a/tests/unit/drift_tracker_tb.sv
+++ b/tests/unit/drift_tracker_tb.sv
@@ -32,6 +32,9 @@
   int          done_count = 0;
   int          hop = 0;                  // hops since the last engine reset
   int          longest_update = 0;
+  int          gated_edges = 0;          // rising edges of the tracker's gated clock
+  int          edges_checked = 0;
+  localparam int IDLE_CYCLES = 8;        // after each hop, in which a clock held open would still run
 
   always #(PERIOD / 2) clk = ~clk;
 
@@ -63,6 +66,10 @@
     end
   end
 
+  always @(posedge dut.gated_clk) begin
+    gated_edges++;
+  end
+
   task automatic check(input int step, input string name, input logic [31:0] seen, input logic [31:0] want);
     if (seen !== want) begin
       $display("drift_tracker: step %0d %s is %h, expected %h", step, name, seen, want);
@@ -73,6 +80,8 @@
   initial begin
     int steps;
     int cycles;
+    int edges_at_copy;
+    logic [31:0] flags;
     logic [31:0] rate_before;
     logic [31:0] delay_before;
     if (!$value$plusargs("cases=%s", cases)) begin
@@ -108,6 +117,8 @@
       delay_before = delay;
 
       // the hop copies hold from the hop start, before the resampler's events, to the next hop
+      flags = expected[3 * k + 2];
+      edges_at_copy = gated_edges;
       gate = word[35:32];
       reacquire = word[39:36];
       repeat ($urandom_range(1, 4)) @(negedge clk);
@@ -124,9 +135,12 @@
       alpha = word[25:21];
       measurement_valid = word[26];
       track = word[27];
+      // TRACKING (STATUS bit 3) just before the start and from its edge on
+      check(k, "tracking before the start", 32'(tracking), 32'(flags[3]));
       start = 1'b1;
       @(negedge clk);
       start = 1'b0;
+      check(k, "tracking from the start", 32'(tracking), 32'(flags[4]));
       // inputs are only guaranteed with start
       measured_delay = ~measured_delay;
       measurement_valid = ~measurement_valid;
@@ -156,6 +170,15 @@
       check(k, "rejected", 32'(rejected), 32'(expected[3 * k + 2][1]));
       check(k, "seeded", 32'(seeded), 32'(expected[3 * k + 2][2]));
 
+      // GATED CLOCK
+      // Edges from the hop copy to the end of the idle cycles after done. A count held at or above H must
+      // not keep the clock open while GATE is 0.
+      repeat (IDLE_CYCLES) @(negedge clk);
+      if (flags[15:8] != 8'd0) begin
+        check(k, "gated clock edges", 32'(gated_edges - edges_at_copy), 32'(flags[15:8]));
+        edges_checked++;
+      end
+
       // RULES
       // Checked against the rules as well as the vectors.
       if (hop < WARM_UP_HOPS && (tracking || rate != 0 || delay != 0)) begin
@@ -189,8 +212,12 @@
       $display("drift_tracker: an update took %0d cycles, more than %0d", longest_update, UPDATE_CYCLES);
       mismatches++;
     end
-    $display("drift_tracker: %0d updates checked, longest %0d cycles, %0d mismatches", steps, longest_update,
-             mismatches);
+    if (edges_checked == 0) begin
+      $display("drift_tracker: the vectors give no count of gated clock edges");
+      mismatches++;
+    end
+    $display("drift_tracker: %0d updates checked, gated clock edges counted in %0d, longest %0d cycles, %0d mismatches",
+             steps, edges_checked, longest_update, mismatches);
     if (mismatches != 0) begin
       $fatal(1, "drift_tracker: FAIL");
     end
--- a/tests/unit/spi_register_tb.sv
+++ b/tests/unit/spi_register_tb.sv
@@ -29,8 +29,8 @@
   localparam logic [15:0] COEF_BASE = 16'h1000;
   localparam logic [15:0] WINDOW_BASE = 16'h2000;
 
-  // release 1.3, revision 0x03 from the revision cells
-  localparam logic [31:0] ID_VALUE = 32'h42410003;
+  // release 1.4, revision 0x04 from the revision cells
+  localparam logic [31:0] ID_VALUE = 32'h42410004;
 
   realtime sclk_period = SCLK_PERIOD_DEFAULT;
 
