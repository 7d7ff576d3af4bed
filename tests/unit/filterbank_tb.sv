// Unit testbench of filterbank against the model's u_frames images.
module filterbank_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int WORDS = 1024;
  localparam int MAX_HOPS = 16;
  localparam int ANALYSIS_LIMIT = 12000;
  localparam int SYNTHESIS_LIMIT = 10000;

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;
  logic        test_enable = 1'b0;
  logic [31:0] hop = '0;
  logic [3:0]  hop_mod9 = '0;
  logic        start_analysis = 1'b0;
  logic        start_synthesis = 1'b0;
  logic        done_analysis;
  logic        done_synthesis;
  logic        frames_enable;
  logic        frames_write;
  logic [9:0]  frames_address;
  logic [31:0] frames_write_data;
  logic [31:0] frames_bit_mask;
  logic [31:0] frames_read_data;
  logic        host_window_enable = 1'b0;
  logic        host_window_write = 1'b0;
  logic [7:0]  host_window_address = '0;
  logic [15:0] host_window_write_data = '0;
  logic [15:0] host_window_read_data;

  logic [31:0] memory [WORDS];
  logic [15:0] window [256];
  logic [31:0] hops [MAX_HOPS + 1];
  logic [31:0] pre_analysis [MAX_HOPS * WORDS];
  logic [31:0] post_analysis [MAX_HOPS * WORDS];
  logic [31:0] pre_synthesis [MAX_HOPS * WORDS];
  logic [31:0] post_synthesis [MAX_HOPS * WORDS];

  string       cases;
  int          seed = 1;
  int          errors = 0;
  int          phase_active = 0;
  int          analysis_cycles = 0;
  int          synthesis_cycles = 0;

  always #(PERIOD / 2) clk = ~clk;

  filterbank dut (
    .clk                    (clk),
    .engine_reset_n         (engine_reset_n),
    .test_enable            (test_enable),
    .hop                    (hop),
    .hop_mod9               (hop_mod9),
    .start_analysis         (start_analysis),
    .done_analysis          (done_analysis),
    .start_synthesis        (start_synthesis),
    .done_synthesis         (done_synthesis),
    .frames_enable          (frames_enable),
    .frames_write           (frames_write),
    .frames_address         (frames_address),
    .frames_write_data      (frames_write_data),
    .frames_bit_mask        (frames_bit_mask),
    .frames_read_data       (frames_read_data),
    .host_window_enable     (host_window_enable),
    .host_window_write      (host_window_write),
    .host_window_address    (host_window_address),
    .host_window_write_data (host_window_write_data),
    .host_window_read_data  (host_window_read_data)
  );

  // U_FRAMES PORT A
  // Read data changes to a random word after any cycle without a read, so the unit cannot rely on the
  // macro holding its output.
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
    if (phase_active == 0 && engine_reset_n) begin
      if (frames_enable || frames_write || frames_address != 0 || frames_write_data != 0 ||
          frames_bit_mask != 0) begin
        $display("filterbank_tb: port A driven outside a phase at %0t", $time);
        errors++;
      end
    end
    if (!engine_reset_n && (frames_enable || done_analysis || done_synthesis)) begin
      $display("filterbank_tb: outputs active in reset at %0t", $time);
      errors++;
    end
    if (phase_active != 1 && done_analysis) begin
      $display("filterbank_tb: unexpected done_analysis at %0t", $time);
      errors++;
    end
    if (phase_active != 2 && done_synthesis) begin
      $display("filterbank_tb: unexpected done_synthesis at %0t", $time);
      errors++;
    end
  end

  task automatic host_write(input int address, input logic [15:0] data);
    @(negedge clk);
    host_window_enable = 1'b1;
    host_window_write = 1'b1;
    host_window_address = 8'(address);
    host_window_write_data = data;
    @(negedge clk);
    host_window_enable = 1'b0;
    host_window_write = 1'b0;
    host_window_write_data = $urandom;
  endtask

  task automatic host_check(input int address);
    @(negedge clk);
    host_window_enable = 1'b1;
    host_window_address = 8'(address);
    @(negedge clk);
    host_window_enable = 1'b0;
    host_window_address = $urandom;
    if (host_window_read_data !== window[address]) begin
      $display("filterbank_tb: window word %0d reads %h, expected %h", address, host_window_read_data,
               window[address]);
      errors++;
    end
  endtask

  task automatic compare(input string label, input int hop_index,
                         ref logic [31:0] expected [MAX_HOPS * WORDS]);
    int shown = 0;
    for (int a = 0; a < WORDS; a++) begin
      if (memory[a] !== expected[hop_index * WORDS + a]) begin
        if (shown < 8) begin
          $display("filterbank_tb: %s hop %0d word %h is %h, expected %h", label, hop_index, a, memory[a],
                   expected[hop_index * WORDS + a]);
        end
        shown++;
        errors++;
      end
    end
  endtask

  task automatic run_phase(input bit synthesis, output int cycles);
    int limit;
    limit = synthesis ? SYNTHESIS_LIMIT : ANALYSIS_LIMIT;
    @(negedge clk);
    phase_active = synthesis ? 2 : 1;
    if (synthesis) begin
      start_synthesis = 1'b1;
    end else begin
      start_analysis = 1'b1;
    end
    @(negedge clk);
    start_synthesis = 1'b0;
    start_analysis = 1'b0;
    cycles = 1;
    while (!(synthesis ? done_synthesis : done_analysis) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("filterbank_tb: no done after %0d cycles", cycles);
      errors++;
    end
    @(negedge clk);
    phase_active = 0;
    if (done_analysis || done_synthesis) begin
      $display("filterbank_tb: done longer than one cycle");
      errors++;
    end
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    engine_reset_n = 1'b0;
    phase_active = 0;
    repeat (length) @(negedge clk);
    engine_reset_n = 1'b1;
  endtask

  initial begin
    int hop_count;
    int cycles;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/filterbank/standard";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hops[0] = 'x;
    window[0] = 'x;
    $readmemh({cases, "/hops.hex"}, hops);
    $readmemh({cases, "/window.hex"}, window);
    $readmemh({cases, "/pre_analysis.hex"}, pre_analysis);
    $readmemh({cases, "/post_analysis.hex"}, post_analysis);
    $readmemh({cases, "/pre_synthesis.hex"}, pre_synthesis);
    $readmemh({cases, "/post_synthesis.hex"}, post_synthesis);
    if ($isunknown(hops[0]) || $isunknown(window[0]) || hops[0] == 0 || hops[0] > MAX_HOPS) begin
      $fatal(1, "filterbank_tb: cannot read vectors from %s", cases);
    end
    hop_count = hops[0];
    for (int a = 0; a < WORDS; a++) begin
      memory[a] = pre_analysis[a];
    end

    repeat (4) @(negedge clk);
    engine_reset_n = 1'b1;
    repeat (2) @(negedge clk);

    // WINDOW LOAD
    for (int a = 0; a < 256; a++) begin
      host_write(a, window[a]);
    end
    for (int a = 0; a < 256; a += 37) begin
      host_check(a);
    end

    for (int h = 0; h < hop_count; h++) begin
      hop = hops[h + 1];
      hop_mod9 = 4'(hops[h + 1] % 9);

      // inputs of this hop; the overlap-add buffers and transmit buffer carry over
      for (int a = 0; a < 'h160; a++) begin
        memory[a] = pre_analysis[h * WORDS + a];
      end
      for (int a = 'h2D0; a < 'h370; a++) begin
        memory[a] = pre_analysis[h * WORDS + a];
      end

      // an engine reset in the middle of the second hop's analysis, then the analysis again
      if (h == 1) begin
        @(negedge clk);
        phase_active = 1;
        start_analysis = 1'b1;
        @(negedge clk);
        start_analysis = 1'b0;
        repeat (3000 + $urandom_range(0, 200)) @(negedge clk);
        reset_pulse(3);
        for (int a = 'h2D0; a < 'h370; a++) begin
          memory[a] = pre_analysis[h * WORDS + a];
        end
      end

      run_phase(1'b0, cycles);
      analysis_cycles = cycles;
      compare("analysis", h, post_analysis);

      repeat ($urandom_range(1, 20)) @(negedge clk);
      for (int a = 'h2F0; a < 'h370; a++) begin
        memory[a] = pre_synthesis[h * WORDS + a];
      end
      run_phase(1'b1, cycles);
      synthesis_cycles = cycles;
      compare("synthesis", h, post_synthesis);

      host_check((h * 53) % 256);
      $display("filterbank_tb: hop %h analysis %0d cycles, synthesis %0d cycles", hop, analysis_cycles,
               synthesis_cycles);
    end

    $display("filterbank_tb: %0d hops, %0d errors", hop_count, errors);
    if (errors != 0) begin
      $fatal(1, "filterbank_tb: FAIL");
    end
    $display("filterbank_tb: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20ms);
    $fatal(1, "filterbank_tb: watchdog expired");
  end

endmodule
