// Unit testbench of ref_resampler against the model's vectors.
module ref_resampler_tb;

  localparam realtime PERIOD = 11.428ns;
  localparam int RECORD = 66;
  localparam int RESULT = 18;
  localparam int MAX_HOPS = 128;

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
  logic [15:0] write_count = '0;
  logic [31:0] rate = '0;
  logic        host_coef_enable = 1'b0;
  logic        host_coef_write = 1'b0;
  logic [9:0]  host_coef_address = '0;
  logic [31:0] host_coef_write_data = '0;
  logic [31:0] host_coef_read_data;
  logic [15:0] fifo_fill;
  logic        fifo_recentre;
  logic        ref_missing;

  logic [31:0] frames [1024];
  logic [31:0] coefficients [1024];
  logic [31:0] stimulus [1 + RECORD * MAX_HOPS];
  logic [31:0] expected [RESULT * MAX_HOPS];
  string       cases;
  int          mismatches = 0;
  int          seed = 1;
  logic        phase_active = 1'b0;
  int          recentre_pulses = 0;
  int          missing_pulses = 0;
  int          done_pulses = 0;

  always #(PERIOD / 2) clk = ~clk;

  ref_resampler dut (
    .clk                  (clk),
    .engine_reset_n       (engine_reset_n),
    .test_enable          (1'b0),
    .hop                  (hop),
    .hop_mod9             (hop_mod9),
    .start                (start),
    .done                 (done),
    .frames_enable        (frames_enable),
    .frames_write         (frames_write),
    .frames_address       (frames_address),
    .frames_write_data    (frames_write_data),
    .frames_bit_mask      (frames_bit_mask),
    .frames_read_data     (frames_read_data),
    .write_count          (write_count),
    .rate                 (rate),
    .host_coef_enable     (host_coef_enable),
    .host_coef_write      (host_coef_write),
    .host_coef_address    (host_coef_address),
    .host_coef_write_data (host_coef_write_data),
    .host_coef_read_data  (host_coef_read_data),
    .fifo_fill            (fifo_fill),
    .fifo_recentre        (fifo_recentre),
    .ref_missing          (ref_missing)
  );

  function automatic logic write_allowed(input logic [9:0] address);
    logic [9:0] frame_base;
    logic [9:0] slot4_base;
    frame_base = {4'b0000, hop[2:0], 3'b000};
    slot4_base = 10'h2A0 + (hop[0] ? 10'd40 : 10'd0);
    return (address >= frame_base && address < frame_base + 10'd8) ||
           (address >= slot4_base && address < slot4_base + 10'd8);
  endfunction

  function automatic logic read_allowed(input logic [9:0] address);
    logic [9:0] copy_base;
    copy_base = {4'b0000, 3'(hop[2:0] + 3'd1), 3'b000};
    return (address >= 10'h160 && address < 10'h1A0) ||
           (address >= copy_base && address < copy_base + 10'd8);
  endfunction

  // U_FRAMES PORT A
  always @(posedge clk) begin
    if (!phase_active && (frames_enable || frames_write || frames_address != 0 ||
                          frames_write_data != 0 || frames_bit_mask != 0)) begin
      $display("ref_resampler: port A driven outside the phase at %0t", $time);
      mismatches++;
    end
    if (frames_enable) begin
      if (frames_write) begin
        if (!write_allowed(frames_address)) begin
          $display("ref_resampler: hop %0d writes word %h", hop, frames_address);
          mismatches++;
        end
        frames[frames_address] <= (frames[frames_address] & ~frames_bit_mask) |
                                  (frames_write_data & frames_bit_mask);
      end else begin
        if (!read_allowed(frames_address)) begin
          $display("ref_resampler: hop %0d reads word %h", hop, frames_address);
          mismatches++;
        end
        frames_read_data <= frames[frames_address];
      end
    end
  end

  always @(posedge clk) begin
    if (fifo_recentre) begin
      recentre_pulses++;
    end
    if (ref_missing) begin
      missing_pulses++;
    end
    if (done) begin
      done_pulses++;
    end
  end

  task automatic check(input int step, input string name, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("ref_resampler: hop %0d %s is %h, expected %h", step, name, seen, want);
      mismatches++;
    end
  endtask

  task automatic host_access(input logic write, input int address, input logic [31:0] data);
    @(negedge clk);
    host_coef_enable = 1'b1;
    host_coef_write = write;
    host_coef_address = 10'(address);
    host_coef_write_data = data;
    @(negedge clk);
    host_coef_enable = 1'b0;
    host_coef_write = 1'b0;
    host_coef_address = $urandom;
    host_coef_write_data = $urandom;
    if (!write) begin
      check(-1, $sformatf("host read of word %0d", address), host_coef_read_data, coefficients[address]);
    end
  endtask

  initial begin
    int hops;
    int run_hop;
    int cycles;
    int longest = 0;
    int abandoned;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ref_resampler/standard";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stimulus[0] = '1;
    $readmemh({cases, "/coefficients.hex"}, coefficients);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    hops = stimulus[0];
    if (hops <= 0 || hops > MAX_HOPS) begin
      $fatal(1, "ref_resampler: cannot read vectors from %s", cases);
    end
    for (int i = 0; i < 1024; i++) begin
      frames[i] = '0;
    end

    // coefficients through the host port, then a few read back
    repeat (3) @(negedge clk);
    engine_reset_n = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      host_access(1'b1, i, coefficients[i]);
    end
    for (int i = 0; i < 16; i++) begin
      host_access(1'b0, $urandom_range(0, 1023), '0);
    end

    run_hop = 0;
    for (int k = 0; k < hops; k++) begin
      logic [31:0] control;
      control = stimulus[1 + RECORD * k];
      if (control[0] && k != 0) begin
        // engine reset in the middle of a phase, which it abandons, then the sweep's zeros
        abandoned = $urandom_range(1, 9000);
        write_count = stimulus[1 + RECORD * k][31:16];
        rate = stimulus[1 + RECORD * k + 1];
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
        @(negedge clk);
        repeat (2) @(negedge clk);
        engine_reset_n = 1'b1;
        for (int i = 0; i < 1024; i++) begin
          frames[i] = '0;
        end
        run_hop = 0;
        check(k, "fill after reset", 32'(fifo_fill), 0);
      end
      for (int i = 0; i < 64; i++) begin
        frames[10'h160 + i] = stimulus[1 + RECORD * k + 2 + i];
      end
      repeat ($urandom_range(1, 6)) @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        host_access(1'b0, $urandom_range(0, 1023), '0);
      end
      hop = run_hop;
      hop_mod9 = 4'(run_hop % 9);
      write_count = control[31:16];
      rate = stimulus[1 + RECORD * k + 1];
      recentre_pulses = 0;
      missing_pulses = 0;
      done_pulses = 0;
      phase_active = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      // rate and write count are taken at the start
      rate = ~rate;
      write_count = ~write_count;
      cycles = 1;
      while (!done && cycles < 20000) begin
        @(negedge clk);
        cycles++;
      end
      phase_active = 1'b0;
      if (!done) begin
        $fatal(1, "ref_resampler: hop %0d never finished", k);
      end
      longest = (cycles > longest) ? cycles : longest;
      if ($test$plusargs("verbose")) begin
        $display("ref_resampler: hop %0d took %0d cycles", k, cycles);
      end
      @(negedge clk);

      check(k, "done pulses", done_pulses, 1);
      check(k, "recentre pulses", recentre_pulses, 32'(expected[RESULT * k][0]));
      check(k, "missing pulses", missing_pulses, 32'(expected[RESULT * k][1]));
      check(k, "fifo_fill", 32'(fifo_fill), expected[RESULT * k + 1]);
      for (int i = 0; i < 8; i++) begin
        check(k, $sformatf("frame word %0d", i), frames[8 * (run_hop % 8) + i], expected[RESULT * k + 2 + i]);
        check(k, $sformatf("slot-4 word %0d", i), frames[10'h2A0 + 40 * (run_hop % 2) + i],
              expected[RESULT * k + 10 + i]);
      end
      run_hop++;
    end

    // the engine never writes the coefficients
    for (int i = 0; i < 1024; i += 37) begin
      host_access(1'b0, i, '0);
    end

    $display("ref_resampler: %0d hops checked, longest phase %0d cycles, %0d mismatches", hops, longest,
             mismatches);
    if (mismatches != 0) begin
      $fatal(1, "ref_resampler: FAIL");
    end
    $display("ref_resampler: PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "ref_resampler: watchdog expired");
  end

endmodule
