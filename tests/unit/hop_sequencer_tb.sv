// Unit testbench of hop_sequencer: frame counting, RUN stops and the transmit halves.
module hop_sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 11.428;
  localparam int FRAME_CYCLES = 5469;       // 62.5 us
  localparam int ANALYSIS_CYCLES = 20000;
  localparam int SYNTHESIS_CYCLES = 9000;
  localparam int LOAD_LIMIT = 60;           // cycles from rx_valid to tx_load
  localparam logic [9:0] TRANSMIT_BASE = 10'h280;

  logic        clk = 1'b0;
  logic        engine_reset_n = 1'b0;
  logic        run = 1'b0;

  logic        resample_start;
  logic        resample_done = 1'b0;
  logic        analysis_start;
  logic        analysis_done = 1'b0;
  logic        step_start;
  logic        step_done = 1'b0;
  logic        drift_start;
  logic        drift_done = 1'b0;
  logic        synthesis_start;
  logic        synthesis_done = 1'b0;
  logic [31:0] hop;
  logic [3:0]  hop_mod9;

  logic        resampler_frames_enable = 1'b0;
  logic        resampler_frames_write = 1'b0;
  logic [9:0]  resampler_frames_address = '0;
  logic [31:0] resampler_frames_write_data = '0;
  logic [31:0] resampler_frames_bit_mask = '0;
  logic        filterbank_frames_enable = 1'b0;
  logic        filterbank_frames_write = 1'b0;
  logic [9:0]  filterbank_frames_address = '0;
  logic [31:0] filterbank_frames_write_data = '0;
  logic [31:0] filterbank_frames_bit_mask = '0;
  logic [31:0] frames_read_data;

  logic [15:0] write_count;
  logic        rx_valid = 1'b0;
  logic [63:0] rx_samples = '0;
  logic        tx_load;
  logic [79:0] tx_samples;

  logic        lane_sweep_start;
  logic        lane_pair_start;
  logic [3:0]  lane_pair_index;
  logic        lane_history_valid;
  logic [63:0] lane_history_data;
  logic        lane0_param_valid;
  logic [2:0]  lane0_param_stream;
  logic [31:0] lane0_param_d;
  logic [15:0] lane0_param_mu;
  logic        lane1_param_valid;
  logic [2:0]  lane1_param_stream;
  logic [31:0] lane1_param_d;
  logic [15:0] lane1_param_mu;
  logic        lane_error_valid = 1'b0;
  logic [2:0]  lane_error_slot = '0;
  logic [4:0]  lane_error_band = '0;

  logic        busy;
  logic        sweeping;
  logic        hop_start;
  logic        hop_toggle;
  logic        ref_present;
  logic        hop_overrun;
  logic [31:0] hop_count;
  logic [31:0] hop_cycles;

  int errors = 0;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  hop_sequencer dut (
    .clk                          (clk),
    .engine_reset_n               (engine_reset_n),
    .run                          (run),
    .resample_start               (resample_start),
    .resample_done                (resample_done),
    .analysis_start               (analysis_start),
    .analysis_done                (analysis_done),
    .step_start                   (step_start),
    .step_done                    (step_done),
    .drift_start                  (drift_start),
    .drift_done                   (drift_done),
    .synthesis_start              (synthesis_start),
    .synthesis_done               (synthesis_done),
    .hop                          (hop),
    .hop_mod9                     (hop_mod9),
    .resampler_frames_enable      (resampler_frames_enable),
    .resampler_frames_write       (resampler_frames_write),
    .resampler_frames_address     (resampler_frames_address),
    .resampler_frames_write_data  (resampler_frames_write_data),
    .resampler_frames_bit_mask    (resampler_frames_bit_mask),
    .filterbank_frames_enable     (filterbank_frames_enable),
    .filterbank_frames_write      (filterbank_frames_write),
    .filterbank_frames_address    (filterbank_frames_address),
    .filterbank_frames_write_data (filterbank_frames_write_data),
    .filterbank_frames_bit_mask   (filterbank_frames_bit_mask),
    .step_frames_enable           (1'b0),
    .step_frames_write            (1'b0),
    .step_frames_address          (10'd0),
    .step_frames_write_data       (32'd0),
    .step_frames_bit_mask         (32'd0),
    .drift_frames_enable          (1'b0),
    .drift_frames_write           (1'b0),
    .drift_frames_address         (10'd0),
    .drift_frames_write_data      (32'd0),
    .drift_frames_bit_mask        (32'd0),
    .frames_read_data             (frames_read_data),
    .decimated_valid              (1'b0),
    .decimated_sample             (16'd0),
    .write_count                  (write_count),
    .rx_valid                     (rx_valid),
    .rx_samples                   (rx_samples),
    .tx_load                      (tx_load),
    .tx_samples                   (tx_samples),
    .lane_sweep_start             (lane_sweep_start),
    .lane_pair_start              (lane_pair_start),
    .lane_pair_index              (lane_pair_index),
    .lane_history_valid           (lane_history_valid),
    .lane_history_data            (lane_history_data),
    .lane0_param_valid            (lane0_param_valid),
    .lane0_param_stream           (lane0_param_stream),
    .lane0_param_d                (lane0_param_d),
    .lane0_param_mu               (lane0_param_mu),
    .lane1_param_valid            (lane1_param_valid),
    .lane1_param_stream           (lane1_param_stream),
    .lane1_param_d                (lane1_param_d),
    .lane1_param_mu               (lane1_param_mu),
    .lane0_error_valid            (lane_error_valid),
    .lane0_error_stream           ({1'b0, lane_error_slot[1:0]}),
    .lane0_error_band             (lane_error_band),
    .lane0_error_value            (32'h0001_0001),
    .lane1_error_valid            (lane_error_valid),
    .lane1_error_stream           ({1'b1, lane_error_slot[1:0]}),
    .lane1_error_band             (lane_error_band),
    .lane1_error_value            (32'h0002_0002),
    .busy                         (busy),
    .sweeping                     (sweeping),
    .hop_start                    (hop_start),
    .hop_toggle                   (hop_toggle),
    .ref_present                  (ref_present),
    .hop_overrun                  (hop_overrun),
    .hop_count                    (hop_count),
    .hop_cycles                   (hop_cycles)
  );

  task automatic fail(input string message);
    $display("hop_sequencer: ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // OUTPUT SAMPLES
  // Every output sample names its hop, slot and frame, and none is zero.
  function automatic logic [15:0] output_sample(input int hop_number, input int slot, input int index);
    return {1'b1, 7'(hop_number), 1'b0, 3'(slot), 4'(index)};
  endfunction

  function automatic logic [79:0] output_set(input int hop_number, input int index);
    logic [79:0] set;
    for (int slot = 0; slot < 5; slot++) begin
      set[16 * slot +: 16] = output_sample(hop_number, slot, index);
    end
    return set;
  endfunction

  // word w of slot s in the half holds frames 2w and 2w + 1
  function automatic logic [9:0] transmit_address(input logic half, input int slot, input int word);
    return TRANSMIT_BASE + (half ? 10'd40 : 10'd0) + 10'(8 * slot + word);
  endfunction

  // PHASE UNITS
  // The resampler writes slot 4 of the hop's half and the filterbank slots 0 to 3 at the end of
  // synthesis, as in the engine, so a hop running after a stop still writes its half.
  initial begin
    forever begin
      @(posedge clk);
      if (resample_start) begin
        repeat (20) @(posedge clk);
        for (int word = 0; word < 8; word++) begin
          resampler_frames_enable <= 1'b1;
          resampler_frames_write <= 1'b1;
          resampler_frames_address <= transmit_address(hop[0], 4, word);
          resampler_frames_write_data <= {output_sample(hop, 4, 2 * word + 1),
                                          output_sample(hop, 4, 2 * word)};
          resampler_frames_bit_mask <= '1;
          @(posedge clk);
        end
        resampler_frames_enable <= 1'b0;
        resampler_frames_write <= 1'b0;
        resampler_frames_address <= '0;
        resampler_frames_write_data <= '0;
        resampler_frames_bit_mask <= '0;
        resample_done <= 1'b1;
        @(posedge clk);
        resample_done <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (analysis_start) begin
        repeat (ANALYSIS_CYCLES) @(posedge clk);
        analysis_done <= 1'b1;
        @(posedge clk);
        analysis_done <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (step_start) begin
        repeat (100) @(posedge clk);
        step_done <= 1'b1;
        @(posedge clk);
        step_done <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (drift_start) begin
        repeat (100) @(posedge clk);
        drift_done <= 1'b1;
        @(posedge clk);
        drift_done <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (synthesis_start) begin
        repeat (SYNTHESIS_CYCLES) @(posedge clk);
        for (int slot = 0; slot < 4; slot++) begin
          for (int word = 0; word < 8; word++) begin
            filterbank_frames_enable <= 1'b1;
            filterbank_frames_write <= 1'b1;
            filterbank_frames_address <= transmit_address(hop[0], slot, word);
            filterbank_frames_write_data <= {output_sample(hop, slot, 2 * word + 1),
                                             output_sample(hop, slot, 2 * word)};
            filterbank_frames_bit_mask <= '1;
            @(posedge clk);
          end
        end
        filterbank_frames_enable <= 1'b0;
        filterbank_frames_write <= 1'b0;
        filterbank_frames_address <= '0;
        filterbank_frames_write_data <= '0;
        filterbank_frames_bit_mask <= '0;
        synthesis_done <= 1'b1;
        @(posedge clk);
        synthesis_done <= 1'b0;
      end
    end
  end

  // LANES
  // Each lane returns the four errors of a pair 100 cycles after its start.
  initial begin
    forever begin
      @(posedge clk);
      if (lane_pair_start) begin
        logic [3:0] pair;
        pair = lane_pair_index;
        repeat (100) @(posedge clk);
        for (int slot = 0; slot < 4; slot++) begin
          lane_error_valid <= 1'b1;
          lane_error_slot <= 3'(slot);
          lane_error_band <= {pair, 1'(slot)};
          @(posedge clk);
          lane_error_valid <= 1'b0;
          repeat (7) @(posedge clk);
        end
      end
    end
  end

  // MICROPHONE FRAMES
  int frame = 0;                            // frames handed over so far
  bit frames_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (frames_on) begin
        rx_samples <= {$urandom, $urandom};
        rx_valid <= 1'b1;
        @(posedge clk);
        rx_valid <= 1'b0;
        repeat (FRAME_CYCLES - 2) @(posedge clk);
      end
    end
  end

  // REFERENCE OF THE TRANSMIT PATH
  // At each hand-over the model gives the set of the next frame: the outputs of the hop two before
  // the hop that frame belongs to, or zeros when that frame is not counted, when the hop is dropped,
  // or when the earlier hop was collected before the last stop.
  bit          model_collecting = 1'b0;
  int          model_index = 0;
  int          model_hop = 0;
  int          first_hop = 0;               // first hop collected since the last stop, -1 while stopped
  int          counted_frames = 0;
  int          last_index = -1;             // index of the last counted frame in its hop
  logic [79:0] expected_set;
  bit          load_due = 1'b0;
  int          load_wait = 0;
  int          sets_sent = 0;
  int          zero_sets = 0;
  bit          sent [int];

  function automatic logic [79:0] set_of(input int hop_number, input int index);
    if (hop_number < 0 || hop_number < first_hop) begin
      return '0;
    end
    return output_set(hop_number, index);
  endfunction

  always @(posedge clk) begin
    if (rx_valid) begin
      bit counted;
      if (load_due) begin
        fail($sformatf("frame %0d: no tx_load after the hand-over of frame %0d", frame + 1, frame));
      end
      counted = model_collecting || (run && !sweeping);
      if (!counted) begin
        expected_set = '0;
        first_hop = -1;
      end else begin
        if (first_hop < 0) begin
          first_hop = model_hop;
        end
        counted_frames++;
        last_index = model_index;
        if (model_index == 15) begin
          model_collecting = 1'b0;
          model_index = 0;
          if (run) begin
            expected_set = set_of(model_hop - 1, 0);
            model_hop++;
          end else begin
            expected_set = '0;
            first_hop = -1;
          end
        end else begin
          model_collecting = 1'b1;
          expected_set = set_of(model_hop - 2, model_index + 1);
          model_index++;
        end
      end
      frame++;
      load_due = 1'b1;
      load_wait = 0;
    end else if (load_due) begin
      load_wait++;
      if (load_wait > LOAD_LIMIT) begin
        fail($sformatf("frame %0d: no tx_load within %0d cycles", frame + 1, LOAD_LIMIT));
        load_due = 1'b0;
      end
    end

    if (tx_load) begin
      if (!load_due) begin
        fail($sformatf("frame %0d: tx_load without a hand-over", frame + 1));
      end else if (tx_samples !== expected_set) begin
        string expected;
        expected = $sformatf("hop %0d frame %0d", expected_set[14:8], expected_set[3:0]);
        if (expected_set == '0) begin
          expected = "zeros";
        end
        fail($sformatf("frame %0d sends hop %0d frame %0d (%h), expected %s", frame + 1, tx_samples[14:8],
                       tx_samples[3:0], tx_samples, expected));
      end
      if (tx_samples != '0) begin
        int key;
        key = 16 * int'(tx_samples[14:8]) + int'(tx_samples[3:0]);
        if (sent.exists(key)) begin
          fail($sformatf("frame %0d sends hop %0d frame %0d a second time", frame + 1, tx_samples[14:8],
                         tx_samples[3:0]));
        end
        sent[key] = 1'b1;
        sets_sent++;
      end else begin
        zero_sets++;
      end
      load_due = 1'b0;
    end

    if (engine_reset_n && hop_overrun) begin
      fail("hop_overrun");
    end
  end

  // SCENARIO HELPERS
  task automatic wait_frames(input int count);
    int target = frame + count;
    while (frame < target) begin
      @(posedge clk);
    end
  endtask

  // waits for the hand-over of a counted frame with this index in its hop
  task automatic wait_counted(input int index);
    int seen;
    seen = counted_frames;
    forever begin
      @(posedge clk);
      if ((counted_frames != seen) && (last_index == index)) begin
        break;
      end
      seen = counted_frames;
    end
  endtask

  // Keeps RUN low for two hops and sets it again. The model checks every frame, and the 16 frames
  // from 32 after the first counted one must carry the restarted hop's outputs.
  task automatic restart_case(input string name, input int run_delay);
    int restart_frame;
    int restart_hop;
    int sent_before;
    wait_frames(32);
    @(posedge clk);
    while (rx_valid) begin
      @(posedge clk);
    end
    repeat (run_delay) @(posedge clk);
    restart_hop = model_hop;
    restart_frame = frame + 1;
    run <= 1'b1;
    wait_frames(31);
    repeat (LOAD_LIMIT) @(posedge clk);
    sent_before = sets_sent;
    wait_frames(16);
    repeat (LOAD_LIMIT) @(posedge clk);
    if (sets_sent - sent_before != 16) begin
      fail($sformatf("%s: %0d sets in the 16 frames from frame %0d, expected 16 of hop %0d", name,
                     sets_sent - sent_before, restart_frame + 32, restart_hop));
    end
    $display("hop_sequencer: %s done, restarted hop %0d from frame %0d", name, restart_hop, restart_frame);
  endtask

  // SCENARIOS
  initial begin
    repeat (20) @(posedge clk);
    engine_reset_n <= 1'b1;
    run <= 1'b1;
    wait (!sweeping);
    repeat (1000) @(posedge clk);
    frames_on = 1'b1;

    // plain hops: outputs of hop n from frame 16(n + 2)
    wait_frames(4 * 16 + 6);
    if (sets_sent < 16 * 2) begin
      fail($sformatf("plain hops: %0d sets sent in %0d frames", sets_sent, frame));
    end
    $display("hop_sequencer: plain hops done, %0d sets sent, %0d zero", sets_sent, zero_sets);

    // RUN cleared after the sixth frame of a hop and found low at its 16th: the hop is dropped
    run <= 1'b0;
    restart_case("RUN low at the 16th frame", 40);

    // RUN cleared after the 16th frame of a hop and found low at the start of the next collection
    wait_counted(15);
    repeat (40) @(posedge clk);
    run <= 1'b0;
    restart_case("RUN low at the start of a collection", FRAME_CYCLES - 40);

    $display("hop_sequencer: %0d frames, %0d sets sent, %0d zero, %0d errors", frame, sets_sent, zero_sets,
             errors);
    if (errors != 0) begin
      $fatal(1, "hop_sequencer: FAIL");
    end
    $display("hop_sequencer: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(40ms);
    $fatal(1, "hop_sequencer: watchdog expired");
  end

endmodule
