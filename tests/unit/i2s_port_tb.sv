// Unit testbench of i2s_port: word alignment, crossing and port resets.
module i2s_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 11.428;
  localparam realtime BIT_PERIOD = 325.52;
  localparam realtime FOREVER = 1.0e12;
  localparam int MAX_FRAMES = 8000;
  localparam int MAX_RESETS = 1000;
  localparam int RESET_CYCLES = 96;

  logic        clk = 1'b0;
  logic        bit_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        ref_lrclk = 1'b1;
  logic        ref_sdin = 1'b0;
  logic        sample_valid;
  logic [15:0] sample;

  int seed = 1;
  int errors = 0;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(51.7);
    forever #(BIT_PERIOD / 2) bit_clk = ~bit_clk;
  end

  i2s_port dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .bit_clk      (bit_clk),
    .ref_lrclk    (ref_lrclk),
    .ref_sdin     (ref_sdin),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  task automatic fail(input string message);
    $display("i2s_port: ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic logic [15:0] pick_sample();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'hFFFF;
      2: return 16'h7FFF;
      3: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  // RESET LOG AND DRIVER
  realtime reset_assert [MAX_RESETS];
  realtime reset_release [MAX_RESETS];
  int      resets = 0;
  bit      reset_active = 1'b1;
  bit      reset_start = 1'b0;
  int      reset_length = 0;
  int      reset_remaining = RESET_CYCLES;

  function automatic bit reset_between(input realtime from_time, input realtime to_time);
    for (int i = 0; i <= resets; i++) begin
      realtime release_time;
      if (i == resets && !reset_active) begin
        break;
      end
      release_time = (i == resets) ? FOREVER : reset_release[i];
      if (reset_assert[i] <= to_time && release_time >= from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (reset_start) begin
      reset_start = 1'b0;
      reset_n = 1'b0;
      reset_active = 1'b1;
      reset_assert[resets] = $realtime;
      reset_remaining = reset_length;
    end else if (reset_active) begin
      reset_remaining--;
      if (reset_remaining <= 0) begin
        reset_n = 1'b1;
        reset_release[resets] = $realtime;
        resets++;
        reset_active = 1'b0;
      end
    end
  end

  task automatic pulse_reset(input int cycles);
    @(posedge clk);
    reset_length = cycles;
    reset_start = 1'b1;
    @(posedge clk);
    while (reset_start || reset_active) begin
      @(posedge clk);
    end
  endtask

  // AMPLIFIER MODEL
  // master_position is the bit that the next rising edge samples. Position 0
  // is the first edge that sees ref_lrclk low and takes the right channel's
  // last bit; positions 1 to 16 carry the left sample, MSB first.
  logic [63:0] frame_pattern [MAX_FRAMES];
  logic [15:0] frame_sample [MAX_FRAMES];
  realtime     fall_time [MAX_FRAMES];
  realtime     done_time [MAX_FRAMES];
  bit          frame_complete [MAX_FRAMES];
  bit          frame_received [MAX_FRAMES];
  int          master_frame = 0;
  int          master_position = 40;

  initial begin
    bit repeated;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      for (int b = 0; b < 64; b++) begin
        frame_pattern[f][b] = 1'($urandom);
      end
      // no repeat within ten frames, so a lost word cannot be mistaken for a later one
      do begin
        frame_sample[f] = pick_sample();
        repeated = 1'b0;
        for (int g = (f > 10) ? f - 10 : 0; g < f; g++) begin
          repeated |= (frame_sample[g] == frame_sample[f]);
        end
      end while (repeated);
      for (int k = 0; k < 16; k++) begin
        frame_pattern[f][1 + k] = frame_sample[f][15 - k];
      end
    end
  end

  always @(negedge bit_clk) begin
    ref_lrclk = (master_position >= 32);
    ref_sdin = frame_pattern[master_frame][master_position];
  end

  always @(posedge bit_clk) begin
    if (master_position == 0) begin
      fall_time[master_frame] = $realtime;
    end
    if (master_position == 16) begin
      done_time[master_frame] = $realtime;
      frame_complete[master_frame] = 1'b1;
    end
    if (master_position == 63) begin
      master_frame++;
      master_position = 0;
    end else begin
      master_position++;
    end
  end

  // SAMPLE CHECK
  int last_frame = -1;
  int sample_count = 0;
  int due_count = 0;

  function automatic bit sample_must(input int f);
    if (!frame_complete[f]) begin
      return 1'b0;
    end
    return !reset_between(fall_time[f] - 6 * BIT_PERIOD, done_time[f] + 3 * BIT_PERIOD);
  endfunction

  task automatic check_lost(input int end_frame);
    for (int f = last_frame + 1; f < end_frame; f++) begin
      if (sample_must(f) && !frame_received[f]) begin
        fail($sformatf("sample of frame %0d was not received", f));
        frame_received[f] = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (sample_valid) begin
      int found;
      found = -1;
      if (!reset_n) begin
        fail("sample_valid during reset");
      end
      for (int f = last_frame + 1; f <= master_frame; f++) begin
        if (frame_complete[f] && (frame_sample[f] == sample) && !reset_between(fall_time[f] - BIT_PERIOD, done_time[f])) begin
          found = f;
          break;
        end
        if (sample_must(f)) begin
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("sample %h matches no complete word after frame %0d", sample, last_frame));
        if ($test$plusargs("debug")) begin
          for (int f = last_frame + 1; f <= master_frame; f++) begin
            $display("  frame %0d sample %h complete %b must %b fall %0.1f done %0.1f", f, frame_sample[f], frame_complete[f], sample_must(f), fall_time[f], done_time[f]);
          end
          for (int i = resets - 3; i < resets; i++) $display("  reset %0.1f .. %0.1f", reset_assert[i], reset_release[i]);
        end
      end else begin
        check_lost(found);
        if (sample_must(found)) begin
          due_count++;
        end
        frame_received[found] = 1'b1;
        last_frame = found;
        sample_count++;
      end
    end
  end

  task automatic check_settled();
    int limit;
    limit = last_frame + 1;
    for (int f = last_frame + 1; f <= master_frame; f++) begin
      if (frame_complete[f] && ($realtime > done_time[f] + 4 * BIT_PERIOD)) begin
        limit = f + 1;
      end
    end
    check_lost(limit);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = master_frame + count;
    while (master_frame < target) begin
      @(posedge bit_clk);
    end
  endtask

  task automatic wait_position(input int position);
    do begin
      @(negedge bit_clk);
    end while (master_position != position);
  endtask

  // SCENARIOS
  initial begin
    int count_start;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // chip reset, then plain traffic
    reset_assert[0] = 0.0;
    while (reset_active) begin
      @(posedge clk);
    end
    count_start = sample_count;
    wait_frames(40);
    check_settled();
    if (sample_count - count_start < 38) begin
      fail($sformatf("plain traffic: %0d samples", sample_count - count_start));
    end
    $display("i2s_port: plain traffic done, %0d samples", sample_count);

    // reset starting in each bit clock of a word and its hand-over
    for (int p = 60; p < 64 + 24; p++) begin
      wait_position(p % 64);
      #(BIT_PERIOD * 0.1);
      pulse_reset(RESET_CYCLES);
      wait_frames(3);
      check_settled();
    end
    $display("i2s_port: reset in each bit clock done");

    // reset starting in each clk cycle of the crossing
    for (int c = 0; c < 60; c++) begin
      wait_position(17);
      repeat (c) @(negedge clk);
      pulse_reset(RESET_CYCLES);
      wait_frames(3);
      check_settled();
    end
    $display("i2s_port: reset in each clk cycle done");

    // word start in the first bit clock that can see it, and one bit clock earlier
    for (int early = 0; early < 2; early++) begin
      int first;
      wait_position(10);
      @(posedge clk);
      reset_length = 1000000;
      reset_start = 1'b1;
      wait_position(61 + early);
      reset_remaining = 1;
      @(posedge clk);
      while (reset_active) begin
        @(posedge clk);
      end
      first = master_frame + 1;
      wait_frames(3);
      if (early == 0 && !frame_received[first]) begin
        fail("word whose fall comes at the second edge out of reset was not received");
      end
      if (early == 1 && frame_received[first]) begin
        fail("word whose fall comes at the first edge out of reset was received");
      end
    end
    $display("i2s_port: first word after the release done");

    // random resets
    for (int i = 0; i < 30; i++) begin
      #(1.0 + $urandom_range(0, 60000));
      pulse_reset(RESET_CYCLES + (((i % 3) == 0) ? $urandom_range(0, 400) : 0));
    end
    wait_frames(3);
    check_settled();

    count_start = sample_count;
    wait_frames(20);
    check_settled();
    if (sample_count - count_start < 18) begin
      fail($sformatf("final traffic: %0d samples", sample_count - count_start));
    end

    $display("i2s_port: %0d samples received (%0d required), %0d resets, %0d errors",
             sample_count, due_count, resets, errors);
    if (errors != 0) begin
      $fatal(1, "i2s_port: FAIL");
    end
    $display("i2s_port: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200ms);
    $fatal(1, "i2s_port: watchdog expired");
  end

endmodule
