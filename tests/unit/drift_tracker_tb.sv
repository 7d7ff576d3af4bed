// Unit testbench of drift_tracker against the model's vectors.
module drift_tracker_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int MAX_STEPS = 4096;
  localparam int WARM_UP_HOPS = 64;
  localparam int UPDATE_CYCLES = 7;      // start to done of an update, one more than release 1.1's six

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;   // low from time zero, with no edge, as in the chip
  logic        start = 1'b0;
  logic        done;
  logic        measurement_valid = 1'b0;
  logic [15:0] measured_delay = '0;
  logic        track = 1'b0;
  logic [4:0]  alpha = '0;
  logic [4:0]  beta = '0;
  logic [3:0]  gate = '0;
  logic [3:0]  reacquire = '0;
  logic        fifo_recentre = 1'b0;
  logic        ref_missing = 1'b0;
  logic [31:0] rate;
  logic [31:0] delay;
  logic        tracking;
  logic        rejected;
  logic        seeded;

  logic [39:0] stimulus [MAX_STEPS + 1];
  logic [31:0] expected [3 * MAX_STEPS];
  string       cases;
  int          mismatches = 0;
  int          done_count = 0;
  int          hop = 0;                  // hops since the last engine reset
  int          longest_update = 0;
  int          gated_edges = 0;          // rising edges of the tracker's gated clock
  int          edges_checked = 0;
  localparam int IDLE_CYCLES = 8;        // after each hop, in which a clock held open would still run

  always #(PERIOD / 2) clk = ~clk;

  drift_tracker dut (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (1'b0),
    .start             (start),
    .done              (done),
    .measurement_valid (measurement_valid),
    .measured_delay    (measured_delay),
    .track             (track),
    .alpha             (alpha),
    .beta              (beta),
    .gate              (gate),
    .reacquire         (reacquire),
    .fifo_recentre     (fifo_recentre),
    .ref_missing       (ref_missing),
    .rate              (rate),
    .delay             (delay),
    .tracking          (tracking),
    .rejected          (rejected),
    .seeded            (seeded)
  );

  always @(posedge clk) begin
    if (done) begin
      done_count++;
    end
  end

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  task automatic check(input int step, input string name, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("drift_tracker: step %0d %s is %h, expected %h", step, name, seen, want);
      mismatches++;
    end
  endtask

  initial begin
    int steps;
    int cycles;
    int edges_at_copy;
    logic [31:0] flags;
    logic [31:0] rate_before;
    logic [31:0] delay_before;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/drift_tracker";
    end
    for (int i = 0; i <= MAX_STEPS; i++) begin
      stimulus[i] = '1;
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    steps = int'(stimulus[0]);
    if (steps <= 0 || steps > MAX_STEPS) begin
      $fatal(1, "drift_tracker: cannot read vectors from %s", cases);
    end

    repeat (4) @(negedge clk);
    engine_reset_n = 1'b1;
    for (int k = 0; k < steps; k++) begin
      logic [39:0] word;
      word = stimulus[k + 1];
      if (word[28]) begin
        engine_reset_n = 1'b0;
        repeat (2) @(negedge clk);
        engine_reset_n = 1'b1;
        check(k, "rate after reset", rate, 0);
        check(k, "delay after reset", delay, 0);
        check(k, "tracking after reset", 32'(tracking), 0);
        check(k, "rejected after reset", 32'(rejected), 0);
        check(k, "seeded after reset", 32'(seeded), 0);
        hop = 0;
      end
      rate_before = rate;
      delay_before = delay;

      // the hop copies hold from the hop start, before the resampler's events, to the next hop
      flags = expected[3 * k + 2];
      edges_at_copy = gated_edges;
      gate = word[35:32];
      reacquire = word[39:36];
      repeat ($urandom_range(1, 4)) @(negedge clk);
      if (word[29] || word[30]) begin
        fifo_recentre = word[29];
        ref_missing = word[30];
        @(negedge clk);
        fifo_recentre = 1'b0;
        ref_missing = 1'b0;
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
      measured_delay = word[15:0];
      beta = word[20:16];
      alpha = word[25:21];
      measurement_valid = word[26];
      track = word[27];
      // TRACKING (STATUS bit 3) just before the start and from its edge on
      check(k, "tracking before the start", 32'(tracking), 32'(flags[3]));
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      check(k, "tracking from the start", 32'(tracking), 32'(flags[4]));
      // inputs are only guaranteed with start
      measured_delay = ~measured_delay;
      measurement_valid = ~measurement_valid;
      track = ~track;
      alpha = ~alpha;
      beta = ~beta;
      cycles = 1;
      while (!done && cycles < 20) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("drift_tracker: step %0d no done", k);
        mismatches++;
      end
      if (cycles > longest_update) begin
        longest_update = cycles;
      end
      @(negedge clk);
      if (done) begin
        $display("drift_tracker: step %0d done longer than one cycle", k);
        mismatches++;
      end
      check(k, "rate", rate, expected[3 * k]);
      check(k, "delay", delay, expected[3 * k + 1]);
      check(k, "tracking", 32'(tracking), 32'(expected[3 * k + 2][0]));
      check(k, "rejected", 32'(rejected), 32'(expected[3 * k + 2][1]));
      check(k, "seeded", 32'(seeded), 32'(expected[3 * k + 2][2]));

      // GATED CLOCK
      // Edges from the hop copy to the end of the idle cycles after done. A count held at or above H must
      // not keep the clock open while GATE is 0.
      repeat (IDLE_CYCLES) @(negedge clk);
      if (flags[15:8] != 8'd0) begin
        check(k, "gated clock edges", 32'(gated_edges - edges_at_copy), 32'(flags[15:8]));
        edges_checked++;
      end

      // RULES
      // Checked against the rules as well as the vectors.
      if (hop < WARM_UP_HOPS && (tracking || rate != 0 || delay != 0)) begin
        $display("drift_tracker: step %0d takes a measurement in warm-up hop %0d", k, hop);
        mismatches++;
      end
      if (rejected && seeded) begin
        $display("drift_tracker: step %0d both rejected and seeded", k);
        mismatches++;
      end
      if (!(word[26] && word[27]) && (rejected || seeded || rate !== rate_before || delay !== delay_before)) begin
        $display("drift_tracker: step %0d takes a measurement that is not valid or with TRACK 0", k);
        mismatches++;
      end
      if (rejected && (rate !== rate_before || delay !== delay_before)) begin
        $display("drift_tracker: step %0d rejected, but rate or delay changed", k);
        mismatches++;
      end
      if (seeded && (rate !== rate_before || delay !== {{8{word[15]}}, word[15:0], 8'd0})) begin
        $display("drift_tracker: step %0d seeded, but rate changed or delay is not D << 8", k);
        mismatches++;
      end
      hop++;
    end

    if (done_count != steps) begin
      $display("drift_tracker: %0d done pulses for %0d starts", done_count, steps);
      mismatches++;
    end
    if (longest_update > UPDATE_CYCLES) begin
      $display("drift_tracker: an update took %0d cycles, more than %0d", longest_update, UPDATE_CYCLES);
      mismatches++;
    end
    if (edges_checked == 0) begin
      $display("drift_tracker: the vectors give no count of gated clock edges");
      mismatches++;
    end
    $display("drift_tracker: %0d updates checked, gated clock edges counted in %0d, longest %0d cycles, %0d mismatches",
             steps, edges_checked, longest_update, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "drift_tracker: FAIL");
    end
    $display("drift_tracker: PASS");
    $finish;
  end

  initial begin
    #(10ms);
    $fatal(1, "drift_tracker: watchdog expired");
  end

endmodule
