// Unit testbench of ref_decimator against the model's vectors.
module ref_decimator_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int MAX_WORDS = 4096;
  localparam int MIN_SPACING = 400;   // cycles between inputs, the I2S frame is about 1,800

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;   // low from time zero, with no edge, as in the chip
  logic        sample_valid = 1'b0;
  logic [15:0] sample = '0;
  logic        decimated_valid;
  logic [15:0] decimated_sample;

  logic [31:0] stimulus [MAX_WORDS];
  logic [31:0] expected [MAX_WORDS];
  string       cases;
  int          received = 0;
  int          mismatches = 0;
  int          seed = 1;

  always #(PERIOD / 2) clk = ~clk;

  ref_decimator dut (
    .clk              (clk),
    .engine_reset_n   (engine_reset_n),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .decimated_valid  (decimated_valid),
    .decimated_sample (decimated_sample)
  );

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (engine_reset_n && decimated_valid) begin
      if (received >= expected[0]) begin
        $display("ref_decimator: unexpected output %h", decimated_sample);
        mismatches++;
      end else if (decimated_sample !== expected[received + 1][15:0]) begin
        $display("ref_decimator: output %0d is %h, expected %h", received, decimated_sample,
                 expected[received + 1][15:0]);
        mismatches++;
      end
      received++;
    end
  end

  task automatic feed(input int first, input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample = stimulus[first + k][15:0];
      @(negedge clk);
      sample_valid = 1'b0;
      sample = 16'hDEAD;
      repeat ($urandom_range(MIN_SPACING, 2000)) @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ref_decimator";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < MAX_WORDS; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    if (stimulus[0] >= MAX_WORDS || stimulus[1] >= MAX_WORDS || expected[0] >= MAX_WORDS) begin
      $fatal(1, "ref_decimator: cannot read vectors from %s", cases);
    end

    // run A, engine reset in mid-stream, run B
    repeat (5) @(negedge clk);
    engine_reset_n = 1'b1;
    feed(2, stimulus[0]);
    repeat (40) @(negedge clk);
    engine_reset_n = 1'b0;
    repeat (3) @(negedge clk);
    engine_reset_n = 1'b1;
    feed(2 + stimulus[0], stimulus[1]);
    repeat (60) @(negedge clk);

    if (received != expected[0]) begin
      $display("ref_decimator: %0d outputs, expected %0d", received, expected[0]);
      mismatches++;
    end
    $display("ref_decimator: %0d outputs checked, %0d mismatches", received, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "ref_decimator: FAIL");
    end
    $display("ref_decimator: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50ms);
    $fatal(1, "ref_decimator: watchdog expired");
  end

endmodule
