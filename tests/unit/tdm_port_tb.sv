// Unit testbench of tdm_port: framing, crossings, underrun and port resets.
module tdm_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 11.428;
  localparam realtime BIT_PERIOD = 244.14;
  localparam realtime FRAME_PERIOD = 256 * BIT_PERIOD;
  localparam realtime FOREVER = 1.0e12;
  localparam int MAX_FRAMES = 4000;
  localparam int MAX_LOADS = 4000;
  localparam int MAX_RESETS = 1000;
  localparam int RESET_CYCLES = 96;
  localparam int NORMAL_DELAY = 10;

  logic        clk = 1'b0;
  logic        bit_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        mic_fsync = 1'b0;
  logic        mic_sdin = 1'b0;
  logic        mic_sdout;
  logic        rx_valid;
  logic [63:0] rx_samples;
  logic        tx_load = 1'b0;
  logic [79:0] tx_samples = '0;
  logic        tx_underrun;

  int seed = 1;
  int errors = 0;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(37.3);
    forever #(BIT_PERIOD / 2) bit_clk = ~bit_clk;
  end

  tdm_port dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .bit_clk     (bit_clk),
    .mic_fsync   (mic_fsync),
    .mic_sdin    (mic_sdin),
    .mic_sdout   (mic_sdout),
    .rx_valid    (rx_valid),
    .rx_samples  (rx_samples),
    .tx_load     (tx_load),
    .tx_samples  (tx_samples),
    .tx_underrun (tx_underrun)
  );

  task automatic fail(input string message);
    $display("tdm_port: ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // SAMPLE VALUES
  // Full-scale values come often, so a sign or alignment slip shows.
  function automatic logic [15:0] pick_sample();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'hFFFF;
      2: return 16'h7FFF;
      3: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  // RESET LOG
  realtime reset_assert [MAX_RESETS];
  realtime reset_release [MAX_RESETS];
  int      resets = 0;
  bit      reset_active = 1'b1;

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

  function automatic realtime last_release_before(input realtime when);
    realtime result = 0.0;
    for (int i = 0; i < resets; i++) begin
      if (reset_release[i] <= when) begin
        result = reset_release[i];
      end
    end
    return result;
  endfunction

  // The engine model's clock process drives reset_n, so a load can be placed
  // in an exact cycle after the release.
  bit reset_start = 1'b0;
  int reset_length = 0;
  int reset_remaining = 0;
  int release_load_delay = -1;

  task automatic pulse_reset(input int cycles);
    @(posedge clk);
    reset_length = cycles;
    reset_start = 1'b1;
    @(posedge clk);
    while (reset_start || reset_active) begin
      @(posedge clk);
    end
  endtask

  // TDM HUB MODEL
  // Drives on falling edges. master_position is the bit that the next rising
  // edge samples; the edge that samples bit 255 also samples the frame sync.
  logic [255:0] frame_pattern [MAX_FRAMES];
  logic [63:0]  frame_samples [MAX_FRAMES];
  realtime      sync_time [MAX_FRAMES];
  realtime      done_time [MAX_FRAMES];
  bit           frame_synced [MAX_FRAMES];
  bit           frame_complete [MAX_FRAMES];
  bit           frame_cut [MAX_FRAMES];
  int           frame_cut_position [MAX_FRAMES];
  bit           frame_received [MAX_FRAMES];
  int           master_frame = 0;
  int           master_position = 0;
  int           skip_sync_frame = -1;
  int           cut_at [int];            // position of an early frame sync, by frame
  logic [255:0] wire_bits;

  initial begin
    for (int m = 0; m < MAX_FRAMES; m++) begin
      logic [15:0] slot_value [4];
      for (int b = 0; b < 256; b++) begin
        frame_pattern[m][b] = 1'($urandom);
      end
      for (int s = 0; s < 4; s++) begin
        slot_value[s] = pick_sample();
        for (int k = 0; k < 16; k++) begin
          frame_pattern[m][32 * s + k] = slot_value[s][15 - k];
        end
      end
      frame_samples[m] = {slot_value[3], slot_value[2], slot_value[1], slot_value[0]};
      // no repeat within ten frames, so a lost frame cannot be mistaken for a later one
      for (int g = (m > 10) ? m - 10 : 0; g < m; g++) begin
        if (frame_samples[g] == frame_samples[m]) begin
          frame_samples[m][15:0] = frame_samples[m][15:0] ^ 16'h0100;
          frame_pattern[m][7] = ~frame_pattern[m][7];
        end
      end
    end
  end

  always @(negedge bit_clk) begin
    mic_fsync = ((master_position == 255) && (master_frame + 1 != skip_sync_frame))
                || (cut_at.exists(master_frame) && (master_position == cut_at[master_frame]));
    mic_sdin = frame_pattern[master_frame][master_position];
  end

  always @(posedge bit_clk) begin
    wire_bits[master_position] = mic_sdout;
    if ((master_position == 127) && frame_synced[master_frame] && !mic_fsync) begin
      done_time[master_frame] = $realtime;
      frame_complete[master_frame] = 1'b1;
    end
    if (mic_fsync || (master_position == 255)) begin
      if (mic_fsync && (master_position != 255)) begin
        frame_cut[master_frame] = 1'b1;
        frame_cut_position[master_frame] = master_position;
      end
      check_transmit(master_frame, wire_bits);
      wire_bits = '0;
      master_frame++;
      master_position = 0;
      frame_synced[master_frame] = mic_fsync;
      sync_time[master_frame] = $realtime;
    end else begin
      master_position++;
    end
  end

  // output changes only just after a falling edge
  realtime last_fall = 0.0;

  always @(negedge bit_clk) begin
    last_fall = $realtime;
  end

  always @(posedge mic_sdout or negedge mic_sdout) begin
    #0.001;
    if (reset_n && ($realtime > 1000.0) && ($realtime - last_fall > 20.001)) begin
      fail($sformatf("mic_sdout changed %0.1f ns after a falling edge", $realtime - last_fall));
    end
  end

  // RECEIVE CHECK
  // A frame must arrive when no reset touches it from its frame sync (less
  // the bit clock half's release) to its hand-over.
  int last_rx_frame = 0;
  int rx_count = 0;
  int rx_due_count = 0;

  function automatic bit rx_must(input int m);
    if (!frame_complete[m]) begin
      return 1'b0;
    end
    return !reset_between(sync_time[m] - 6 * BIT_PERIOD, done_time[m] + 3 * BIT_PERIOD);
  endfunction

  task automatic check_lost_frames(input int end_frame);
    for (int m = last_rx_frame + 1; m < end_frame; m++) begin
      if (rx_must(m) && !frame_received[m]) begin
        fail($sformatf("frame %0d was not received", m));
        frame_received[m] = 1'b1;
      end
    end
  endtask

  task automatic check_receive();
    int found = -1;
    for (int m = last_rx_frame + 1; m <= master_frame; m++) begin
      if (frame_complete[m] && (frame_samples[m] == rx_samples)) begin
        found = m;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("rx_samples %h match no complete frame after %0d", rx_samples, last_rx_frame));
    end else begin
      check_lost_frames(found);
      if (rx_must(found)) begin
        rx_due_count++;
      end
      frame_received[found] = 1'b1;
      last_rx_frame = found;
      rx_count++;
    end
  endtask

  task automatic check_receive_settled();
    int limit = last_rx_frame + 1;
    for (int m = last_rx_frame + 1; m <= master_frame; m++) begin
      if (frame_complete[m] && ($realtime > done_time[m] + 4 * BIT_PERIOD)) begin
        limit = m + 1;
      end
    end
    check_lost_frames(limit);
  endtask

  // ENGINE MODEL
  // Loads the samples of the next frame a set delay after each rx_valid.
  logic [79:0] load_value [MAX_LOADS];
  realtime     load_time [MAX_LOADS];
  bit          load_never [MAX_LOADS];
  bit          load_may [MAX_LOADS];
  int          load_index [logic [79:0]];
  int          loads = 0;
  int          load_countdown = -1;
  int          load_delay = NORMAL_DELAY;
  bit          skip_load = 1'b0;
  bit          late_load = 1'b0;
  int          underrun_count = 0;

  always @(posedge clk) begin
    if (rx_valid) begin
      if (!reset_n) begin
        fail("rx_valid during reset");
      end
      check_receive();
      if (skip_load) begin
        skip_load = 1'b0;
      end else begin
        load_countdown = load_delay;
      end
    end
    if (tx_underrun) begin
      if ($test$plusargs("debug")) $display("underrun at %0.1f frame %0d pos %0d", $realtime, master_frame, master_position);
      underrun_count++;
    end
  end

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
        if (release_load_delay >= 0) begin
          load_countdown = release_load_delay;
          release_load_delay = -1;
        end
      end
    end

    tx_load = 1'b0;
    if (load_countdown == 0) begin
      logic [79:0] value;
      do begin
        value = {pick_sample(), pick_sample(), pick_sample(), pick_sample(), pick_sample()};
      end while ((value == 80'd0) || load_index.exists(value));
      load_value[loads] = value;
      load_time[loads] = $realtime;
      load_never[loads] = !reset_n || late_load;
      load_may[loads] = 1'b0;
      load_index[value] = loads;
      loads++;
      late_load = 1'b0;
      tx_samples = value;
      tx_load = 1'b1;
      if ($test$plusargs("debug")) $display("load %0d at %0.1f frame %0d pos %0d reset_n %b", loads-1, $realtime, master_frame, master_position, reset_n);
    end
    if (load_countdown >= 0) begin
      load_countdown--;
    end
  end

  // TRANSMIT CHECK
  // A set must go out in the first frame whose sync comes after it can have
  // crossed: four bit clocks after the load, or ten after a reset release.
  int last_tx_load = -1;
  int tx_count = 0;
  int tx_due_count = 0;
  bit sent_zero [MAX_FRAMES];

  function automatic int first_synced_after(input realtime when);
    for (int m = 1; m <= master_frame; m++) begin
      if (frame_synced[m] && (sync_time[m] > when)) begin
        return m;
      end
    end
    return MAX_FRAMES;
  endfunction

  function automatic int tx_due(input int k, input realtime now_time);
    realtime ready_time;
    int      frame;
    if (load_never[k] || load_may[k]) begin
      return -1;
    end
    if (reset_between(load_time[k], now_time)) begin
      return -1;
    end
    ready_time = load_time[k];
    if (ready_time < last_release_before(load_time[k]) + 10 * BIT_PERIOD) begin
      ready_time = last_release_before(load_time[k]) + 10 * BIT_PERIOD;
    end
    frame = first_synced_after(load_time[k]);
    if (frame == first_synced_after(ready_time + 4 * BIT_PERIOD)) begin
      return frame;
    end
    return -1;
  endfunction

  task automatic check_transmit(input int m, input logic [255:0] bits);
    logic [79:0] value;
    logic [255:0] data_mask;
    bit disturbed;
    data_mask = '0;
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 16; k++) begin
        value[79 - (16 * s + k)] = bits[32 * s + k];
        data_mask[32 * s + k] = 1'b1;
      end
    end
    disturbed = frame_cut[m] || reset_between(sync_time[m] - 2 * BIT_PERIOD, $realtime);
    sent_zero[m] = (bits == '0);
    if (((bits & ~data_mask) != '0) && !disturbed) begin
      fail($sformatf("frame %0d has ones outside slots 0 to 4", m));
    end
    // reorder to the port's tx_samples layout
    value = {value[15:0], value[31:16], value[47:32], value[63:48], value[79:64]};
    if (value != 80'd0) begin
      if (!load_index.exists(value)) begin
        if (!disturbed) begin
          fail($sformatf("frame %0d carries %h, which was never loaded", m, value));
        end
        // A frame cut by an early sync counts for the set whose first bits it carries, up to the
        // bit that was on the wire when the sync was sampled.
        if (frame_cut[m]) begin
          logic [79:0] sent_mask;
          sent_mask = '0;
          for (int s = 0; s < 5; s++) begin
            for (int k = 0; k < 16; k++) begin
              sent_mask[16 * s + 15 - k] = (32 * s + k <= frame_cut_position[m]);
            end
          end
          for (int j = last_tx_load + 1; j < loads; j++) begin
            if ((load_value[j] & sent_mask) == value) begin
              last_tx_load = j;
              break;
            end
          end
        end
      end else begin
        int k = load_index[value];
        if (k <= last_tx_load) begin
          fail($sformatf("frame %0d repeats or reorders load %0d", m, k));
        end
        if (load_never[k]) begin
          fail($sformatf("frame %0d carries load %0d, which had to be dropped", m, k));
        end
        if (sync_time[m] <= load_time[k]) begin
          fail($sformatf("frame %0d carries load %0d from after its sync", m, k));
        end
        for (int j = last_tx_load + 1; j < k; j++) begin
          if (tx_due(j, $realtime) >= 0) begin
            fail($sformatf("load %0d was lost (frame %0d carries load %0d)", j, m, k));
          end
        end
        if (tx_due(k, $realtime) == m) begin
          tx_due_count++;
        end
        last_tx_load = k;
        tx_count++;
      end
    end else begin
      for (int j = last_tx_load + 1; j < loads; j++) begin
        if (tx_due(j, $realtime) == m) begin
          fail($sformatf("load %0d was due in frame %0d, which is zero", j, m));
          last_tx_load = j;
        end
      end
    end
  endtask

  // SCENARIO HELPERS
  task automatic wait_frames(input int count);
    int target = master_frame + count;
    while (master_frame < target) begin
      @(posedge bit_clk);
    end
  endtask

  task automatic wait_position(input int position);
    do begin
      @(negedge bit_clk);
    end while (master_position != position);
  endtask

  task automatic expect_underruns(input int start_count, input int count, input string name);
    if (underrun_count - start_count != count) begin
      fail($sformatf("%s: %0d underrun pulses, expected %0d", name, underrun_count - start_count, count));
    end
  endtask

  // SCENARIOS
  initial begin
    int underruns_start;
    int frame;
    int rx_before;
    int tx_before;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // chip reset, then plain traffic
    reset_assert[0] = 0.0;
    reset_active = 1'b1;
    reset_remaining = RESET_CYCLES;
    while (reset_active) begin
      @(posedge clk);
    end
    rx_before = rx_count;
    tx_before = tx_count;
    wait_frames(12);
    check_receive_settled();
    if (rx_count - rx_before < 10 || tx_count - tx_before < 9) begin
      fail($sformatf("plain traffic: %0d frames received, %0d sent", rx_count - rx_before, tx_count - tx_before));
    end
    expect_underruns(0, 0, "plain traffic");
    $display("tdm_port: plain traffic done, %0d frames received, %0d sent", rx_count, tx_count);

    // engine skips one load
    underruns_start = underrun_count;
    skip_load = 1'b1;
    wait_frames(4);
    expect_underruns(underruns_start, 1, "missing load");

    // engine loads after the frame sync of the frame: zeros, and the late set never goes out
    underruns_start = underrun_count;
    load_delay = int'((140 * BIT_PERIOD) / CLK_PERIOD);
    late_load = 1'b1;
    wait_frames(1);
    load_delay = NORMAL_DELAY;
    wait_frames(4);
    expect_underruns(underruns_start, 1, "late load");
    $display("tdm_port: underrun cases done");

    // a missing frame sync stops the port until the next one
    underruns_start = underrun_count;
    skip_sync_frame = master_frame + 2;
    wait_frames(5);
    if (frame_received[skip_sync_frame]) begin
      fail("frame without a frame sync was received");
    end
    expect_underruns(underruns_start, 0, "missing frame sync");

    // a frame sync at bit 60 restarts the frame; the cut frame is not received
    underruns_start = underrun_count;
    frame = master_frame + 2;
    cut_at[frame] = 60;
    while (master_frame <= frame) begin
      @(posedge bit_clk);
    end
    for (int k = 0; k < loads; k++) begin
      if (tx_due(k, $realtime) == frame) begin
        load_may[k] = 1'b1;
      end
    end
    wait_frames(4);
    if (frame_received[frame]) begin
      fail("frame cut by an early frame sync was received");
    end
    expect_underruns(underruns_start, 0, "early frame sync");

    // A frame of 129 or 130 bit clocks makes the set of the next one late, and that next frame lasts
    // 128 bit clocks or fewer, so it is not received. The late set is dropped: the two frames after
    // the long one send zeros with one underrun, and the third sends its own set.
    for (int variant = 0; variant < 4; variant++) begin
      int long_frame;
      underruns_start = underrun_count;
      long_frame = master_frame + 1;
      cut_at[long_frame] = 128 + (variant % 2);
      cut_at[long_frame + 1] = (variant < 2) ? 127 : 40;
      while (master_frame < long_frame) begin
        @(posedge bit_clk);
      end
      late_load = 1'b1;
      wait_frames(5);
      if (!frame_received[long_frame] || frame_received[long_frame + 1]) begin
        fail($sformatf("late set case %0d: frames %0d and %0d received %b%b", variant, long_frame,
                       long_frame + 1, frame_received[long_frame], frame_received[long_frame + 1]));
      end
      if (!sent_zero[long_frame + 1] || !sent_zero[long_frame + 2]) begin
        fail($sformatf("late set case %0d: frames %0d and %0d after the late set are not zero", variant,
                       long_frame + 1, long_frame + 2));
      end
      if (sent_zero[long_frame + 3]) begin
        fail($sformatf("late set case %0d: frame %0d is zero", variant, long_frame + 3));
      end
      expect_underruns(underruns_start, 1, $sformatf("late set case %0d", variant));
    end
    $display("tdm_port: frame sync cases done");

    // engine loads in each of the first cycles after the port leaves reset
    underruns_start = underrun_count;
    for (int j = 0; j < 12; j++) begin
      int rx_seen;
      int loads_before;
      rx_seen = rx_count;
      loads_before = loads;
      skip_load = 1'b1;
      while (rx_count == rx_seen) begin
        @(posedge clk);
      end
      repeat (5) @(posedge clk);
      release_load_delay = j;
      pulse_reset(RESET_CYCLES);
      while (loads == loads_before) begin
        @(posedge clk);
      end
      if (load_never[loads_before]) begin
        fail($sformatf("release case %0d: load fell inside the reset", j));
      end
      frame = first_synced_after(load_time[loads_before]);
      wait_frames(3);
      if (tx_due(loads_before, sync_time[frame] + FRAME_PERIOD) < 0) begin
        fail($sformatf("release case %0d: load was not counted as due", j));
      end
      check_receive_settled();
    end
    expect_underruns(underruns_start, 0, "loads at the release");
    $display("tdm_port: loads at the release done");

    // reset starting in each bit clock of the receive hand-over and of the frame start
    underruns_start = underrun_count;
    for (int p = 118; p < 140; p++) begin
      wait_position(p);
      #(BIT_PERIOD * 0.1);
      pulse_reset(RESET_CYCLES);
      wait_frames(3);
      check_receive_settled();
    end
    for (int p = 248; p < 264; p++) begin
      wait_position(p % 256);
      #(BIT_PERIOD * 0.1);
      pulse_reset(RESET_CYCLES);
      wait_frames(3);
      check_receive_settled();
    end
    expect_underruns(underruns_start, 0, "reset in each bit clock");
    $display("tdm_port: reset in each bit clock done");

    // reset starting in each clk cycle of the receive and transmit crossings
    underruns_start = underrun_count;
    for (int c = 0; c < 80; c++) begin
      wait_position(128);
      repeat (c) @(negedge clk);
      pulse_reset(RESET_CYCLES);
      wait_frames(3);
      check_receive_settled();
    end
    expect_underruns(underruns_start, 0, "reset in each clk cycle");
    $display("tdm_port: reset in each clk cycle done");

    // frame sync in the first bit clock after the release, and in the last one underruns_start it
    for (int early = 0; early < 2; early++) begin
      int synced;
      wait_position(100);
      @(posedge clk);
      reset_length = 1000000;
      reset_start = 1'b1;
      wait_position(253 + early);
      reset_remaining = 1;
      @(posedge clk);
      while (reset_active) begin
        @(posedge clk);
      end
      synced = master_frame + 1;
      wait_frames(3);
      if (early == 0 && !frame_received[synced]) begin
        fail("frame with its sync in the first bit clock after the release was not received");
      end
      if (early == 1 && frame_received[synced]) begin
        fail("frame with its sync in the last bit clock of the reset was received");
      end
    end
    $display("tdm_port: first access after the release done");

    // random resets of the minimum length and longer
    underruns_start = underrun_count;
    for (int i = 0; i < 30; i++) begin
      #(1.0 + $urandom_range(0, 200000));
      pulse_reset(RESET_CYCLES + (((i % 3) == 0) ? $urandom_range(0, 400) : 0));
    end
    wait_frames(3);
    expect_underruns(underruns_start, 0, "random resets");

    // clean traffic again
    rx_before = rx_count;
    tx_before = tx_count;
    wait_frames(8);
    check_receive_settled();
    if (rx_count - rx_before < 7 || tx_count - tx_before < 6) begin
      fail($sformatf("final traffic: %0d frames received, %0d sent", rx_count - rx_before, tx_count - tx_before));
    end

    $display("tdm_port: %0d frames received (%0d required), %0d sets sent (%0d required), %0d resets, %0d errors",
             rx_count, rx_due_count, tx_count, tx_due_count, resets, errors);
    if (errors != 0) begin
      $fatal(1, "tdm_port: FAIL");
    end
    $display("tdm_port: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200ms);
    $fatal(1, "tdm_port: watchdog expired");
  end

endmodule
