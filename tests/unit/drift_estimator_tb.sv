// Unit testbench of drift_estimator against the model's vectors.
module drift_estimator_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int RECORD = 18;
  localparam int RESULT = 68;
  localparam int MAX_HOPS = 512;
  localparam int MAX_PRELOADS = 32;

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;   // low from time zero, with no edge, as in the chip
  logic [31:0] hop = '0;
  logic [3:0]  hop_mod9 = '0;
  logic        start = 1'b0;
  logic        done;
  logic        frames_enable;
  logic        frames_write;
  logic [9:0]  frames_address;
  logic [31:0] frames_write_data;
  logic [31:0] frames_bit_mask;
  logic [31:0] frames_read_data = '0;
  logic [31:0] peak_min = '0;
  logic        measurement_valid;
  logic [15:0] measured_delay;
  logic [5:0]  peak_lag;

  logic [31:0] frames [1024];
  logic [31:0] stimulus [1 + RECORD * MAX_HOPS];
  logic [31:0] preloads [64 * MAX_PRELOADS];
  logic [31:0] expected [RESULT * MAX_HOPS];
  string       cases;
  int          mismatches = 0;
  int          seed = 1;
  logic        phase_active = 1'b0;
  int          done_pulses = 0;

  always #(PERIOD / 2) clk = ~clk;

  drift_estimator dut (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (1'b0),
    .hop               (hop),
    .hop_mod9          (hop_mod9),
    .start             (start),
    .done              (done),
    .frames_enable     (frames_enable),
    .frames_write      (frames_write),
    .frames_address    (frames_address),
    .frames_write_data (frames_write_data),
    .frames_bit_mask   (frames_bit_mask),
    .frames_read_data  (frames_read_data),
    .peak_min          (peak_min),
    .measurement_valid (measurement_valid),
    .measured_delay    (measured_delay),
    .peak_lag          (peak_lag)
  );

  function automatic logic write_allowed(input logic [9:0] address);
    return (address >= 10'h390 && address < 10'h3D0) || (address == 10'h3D0 + 10'(hop[5:1]));
  endfunction

  function automatic logic read_allowed(input logic [9:0] address);
    logic [9:0] frame_base;
    logic [9:0] microphone_base;
    frame_base = {4'b0000, hop[2:0], 3'b000};
    microphone_base = 10'h040 + {3'b000, hop_mod9, 3'b000};
    return (address >= 10'h390 && address < 10'h3F0) ||
           (address >= frame_base && address < frame_base + 10'd8) ||
           (address >= microphone_base && address < microphone_base + 10'd8);
  endfunction

  // U_FRAMES PORT A
  always @(posedge clk) begin
    if (!phase_active && (frames_enable || frames_write || frames_address != 0 ||
                          frames_write_data != 0 || frames_bit_mask != 0)) begin
      $display("drift_estimator: port A driven outside the phase at %0t", $time);
      mismatches++;
    end
    if (frames_enable) begin
      if (frames_write) begin
        if (!write_allowed(frames_address)) begin
          $display("drift_estimator: hop %0d writes word %h", hop, frames_address);
          mismatches++;
        end
        frames[frames_address] <= (frames[frames_address] & ~frames_bit_mask) |
                                  (frames_write_data & frames_bit_mask);
      end else begin
        if (!read_allowed(frames_address)) begin
          $display("drift_estimator: hop %0d reads word %h", hop, frames_address);
          mismatches++;
        end
        frames_read_data <= frames[frames_address];
      end
    end
  end

  always @(posedge clk) begin
    if (done) begin
      done_pulses++;
    end
  end

  task automatic check(input int step, input string name, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("drift_estimator: hop %0d %s is %h, expected %h", step, name, seen, want);
      mismatches++;
    end
  endtask

  initial begin
    int hops;
    int run_hop;
    int preload_index;
    int cycles;
    int longest = 0;
    int valid_count = 0;
    int abandoned;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/drift_estimator";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stimulus[0] = '1;
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/preload.hex"}, preloads);
    $readmemh({cases, "/expected.hex"}, expected);
    hops = stimulus[0];
    if (hops <= 0 || hops > MAX_HOPS) begin
      $fatal(1, "drift_estimator: cannot read vectors from %s", cases);
    end
    for (int i = 0; i < 1024; i++) begin
      frames[i] = '0;
    end

    repeat (3) @(negedge clk);
    engine_reset_n = 1'b1;
    run_hop = 0;
    preload_index = 0;
    for (int k = 0; k < hops; k++) begin
      logic [31:0] control;
      control = stimulus[1 + RECORD * k];
      if (control[0]) begin
        // engine reset in the middle of a phase, which it abandons, then the sweep's zeros
        abandoned = $urandom_range(1, 1500);
        @(negedge clk);
        phase_active = 1'b1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (abandoned) @(negedge clk);
        engine_reset_n = 1'b0;
        phase_active = 1'b0;
        @(posedge clk);
        #1;
        check(k, "done in the reset", 32'(done), 0);
        check(k, "port A enable in the reset", 32'(frames_enable), 0);
        check(k, "measurement_valid in the reset", 32'(measurement_valid), 0);
        @(negedge clk);
        repeat (2) @(negedge clk);
        engine_reset_n = 1'b1;
        for (int i = 0; i < 1024; i++) begin
          frames[i] = '0;
        end
        run_hop = 0;
      end
      if (control[1]) begin
        for (int i = 0; i < 64; i++) begin
          frames[10'h390 + i] = preloads[64 * preload_index + i];
        end
        preload_index++;
      end
      for (int i = 0; i < 8; i++) begin
        frames[8 * (run_hop % 8) + i] = stimulus[1 + RECORD * k + 2 + i];
        frames[10'h040 + 8 * (run_hop % 9) + i] = stimulus[1 + RECORD * k + 10 + i];
      end
      repeat ($urandom_range(1, 6)) @(negedge clk);
      hop = run_hop;
      hop_mod9 = 4'(run_hop % 9);
      peak_min = stimulus[1 + RECORD * k + 1];
      done_pulses = 0;
      phase_active = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 2000) begin
        @(negedge clk);
        cycles++;
      end
      phase_active = 1'b0;
      if (!done) begin
        $fatal(1, "drift_estimator: hop %0d never finished", k);
      end
      longest = (cycles > longest) ? cycles : longest;
      if ($test$plusargs("verbose")) begin
        $display("drift_estimator: hop %0d took %0d cycles", k, cycles);
      end
      check(k, "measurement_valid", 32'(measurement_valid), expected[RESULT * k]);
      check(k, "measured_delay", 32'(measured_delay), expected[RESULT * k + 1]);
      check(k, "peak_lag", 32'(peak_lag), expected[RESULT * k + 2]);
      valid_count += measurement_valid;
      @(negedge clk);
      check(k, "done pulses", done_pulses, 1);
      check(k, "envelope word", frames[10'h3D0 + (run_hop % 64) / 2], expected[RESULT * k + 3]);
      for (int i = 0; i < 64; i++) begin
        check(k, $sformatf("lag sum %0d", i), frames[10'h390 + i], expected[RESULT * k + 4 + i]);
      end
      run_hop++;
    end

    $display("drift_estimator: %0d hops checked (%0d valid), longest phase %0d cycles, %0d mismatches", hops,
             valid_count, longest, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "drift_estimator: FAIL");
    end
    $display("drift_estimator: PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "drift_estimator: watchdog expired");
  end

endmodule
