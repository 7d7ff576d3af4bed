// Unit testbench of step_control against the model's u_frames images.
module step_control_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int WORDS = 1024;
  localparam int MAX_HOPS = 32;
  localparam int STEP_LIMIT = 3000;

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic [15:0] mu = '0;
  logic [31:0] delta = '0;
  logic        frames_enable;
  logic        frames_write;
  logic [9:0]  frames_address;
  logic [31:0] frames_write_data;
  logic [31:0] frames_bit_mask;
  logic [31:0] frames_read_data;

  logic [31:0] memory [WORDS];
  logic [31:0] hops [1 + 3 * MAX_HOPS];
  logic [31:0] pre_step [MAX_HOPS * WORDS];
  logic [31:0] post_step [MAX_HOPS * WORDS];

  string       cases;
  int          seed = 1;
  int          errors = 0;
  bit          phase_active = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  step_control dut (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (1'b0),
    .hop               (32'h0),
    .hop_mod9          (4'h0),
    .start             (start),
    .done              (done),
    .mu                (mu),
    .delta             (delta),
    .frames_enable     (frames_enable),
    .frames_write      (frames_write),
    .frames_address    (frames_address),
    .frames_write_data (frames_write_data),
    .frames_bit_mask   (frames_bit_mask),
    .frames_read_data  (frames_read_data)
  );

  // U_FRAMES PORT A
  always @(posedge clk) begin
    if (frames_enable && frames_write) begin
      memory[frames_address] <= (memory[frames_address] & ~frames_bit_mask) |
                                (frames_write_data & frames_bit_mask);
      frames_read_data <= $urandom;
    end else if (frames_enable) begin
      frames_read_data <= memory[frames_address];
    end else begin
      frames_read_data <= $urandom;
    end
  end

  // PORT AND HANDSHAKE CHECKS
  always @(posedge clk) begin
    if (!phase_active && engine_reset_n) begin
      if (frames_enable || frames_write || frames_address != 0 || frames_write_data != 0 ||
          frames_bit_mask != 0 || done) begin
        $display("step_control_tb: port A or done active outside the phase at %0t", $time);
        errors++;
      end
    end
    if (!engine_reset_n && (frames_enable || done)) begin
      $display("step_control_tb: outputs active in reset at %0t", $time);
      errors++;
    end
  end

  task automatic run_phase(output int cycles);
    @(negedge clk);
    phase_active = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < STEP_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= STEP_LIMIT) begin
      $display("step_control_tb: no done after %0d cycles", cycles);
      errors++;
    end
    @(negedge clk);
    phase_active = 1'b0;
  endtask

  initial begin
    int hop_count;
    int cycles;
    int shown;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/step_control";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hops[0] = 'x;
    $readmemh({cases, "/hops.hex"}, hops);
    $readmemh({cases, "/pre_step.hex"}, pre_step);
    $readmemh({cases, "/post_step.hex"}, post_step);
    if ($isunknown(hops[0]) || hops[0] == 0 || hops[0] > MAX_HOPS) begin
      $fatal(1, "step_control_tb: cannot read vectors from %s", cases);
    end
    hop_count = hops[0];

    repeat (4) @(negedge clk);
    engine_reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int h = 0; h < hop_count; h++) begin
      mu = hops[2 + 3 * h][15:0];
      delta = hops[3 + 3 * h];
      if (hops[1 + 3 * h][0]) begin
        for (int a = 0; a < WORDS; a++) begin
          memory[a] = pre_step[h * WORDS + a];
        end
      end else begin
        for (int a = 'h2D0; a < 'h2F0; a++) begin
          memory[a] = pre_step[h * WORDS + a];
        end
      end

      // an engine reset in the middle of the third hop's step, then the step again from its inputs
      if (h == 2) begin
        @(negedge clk);
        phase_active = 1'b1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (500 + $urandom_range(0, 100)) @(negedge clk);
        engine_reset_n = 1'b0;
        phase_active = 1'b0;
        repeat (3) @(negedge clk);
        engine_reset_n = 1'b1;
        for (int a = 'h370; a < 'h390; a++) begin
          memory[a] = pre_step[h * WORDS + a];
        end
      end

      run_phase(cycles);
      shown = 0;
      for (int a = 0; a < WORDS; a++) begin
        if (memory[a] !== post_step[h * WORDS + a]) begin
          if (shown < 8) begin
            $display("step_control_tb: hop %0d word %h is %h, expected %h", h, a, memory[a],
                     post_step[h * WORDS + a]);
          end
          shown++;
          errors++;
        end
      end
      $display("step_control_tb: hop %0d MU %h DELTA %h, %0d cycles", h, mu, delta, cycles);
      repeat ($urandom_range(1, 10)) @(negedge clk);
    end

    $display("step_control_tb: %0d hops, %0d errors", hop_count, errors);
    if (errors != 0) begin
      $fatal(1, "step_control_tb: FAIL");
    end
    $display("step_control_tb: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5ms);
    $fatal(1, "step_control_tb: watchdog expired");
  end

endmodule
