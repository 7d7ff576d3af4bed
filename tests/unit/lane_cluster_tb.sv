// Unit testbench of lane_cluster against vectors from the band NLMS golden.
`timescale 1ns / 1ps

module lane_cluster_tb #(
  parameter int LANE = 0
);

  localparam int RECORD = 650;
  localparam int MAXIMUM_PAIRS = 64;
  localparam int WORDS = 2048;
  localparam real HALF_PERIOD = 5.714;

  // DUT
  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        adapt = 1'b0;
  logic        sweep_start = 1'b0;
  logic        pair_start = 1'b0;
  logic [3:0]  pair_index = '0;
  logic        history_valid = 1'b0;
  logic [63:0] history_data = '0;
  logic        param_valid = 1'b0;
  logic [2:0]  param_stream = '0;
  logic [31:0] param_d = '0;
  logic [15:0] param_mu = '0;
  logic        error_valid;
  logic [2:0]  error_stream;
  logic [4:0]  error_band;
  logic [31:0] error_value;

  lane_cluster #(.LANE(LANE), .LANES(2)) dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .adapt         (adapt),
    .sweep_start   (sweep_start),
    .pair_start    (pair_start),
    .pair_index    (pair_index),
    .history_valid (history_valid),
    .history_data  (history_data),
    .param_valid   (param_valid),
    .param_stream  (param_stream),
    .param_d       (param_d),
    .param_mu      (param_mu),
    .error_valid   (error_valid),
    .error_stream  (error_stream),
    .error_band    (error_band),
    .error_value   (error_value)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // VECTORS
  logic [63:0] pairs [0:1 + MAXIMUM_PAIRS * RECORD - 1];
  logic [63:0] taps_initial [0:4 * WORDS - 1];
  logic [63:0] taps_final [0:4 * WORDS - 1];
  int          pair_count;
  string       cases;

  function automatic logic [63:0] field(int record, int offset);
    return pairs[1 + record * RECORD + offset];
  endfunction

  // BACKDOOR
  if (LANE == 0) begin : g_backdoor
    task automatic store(int m, int address, logic [63:0] value);
      case (m)
        0: dut.g_lane_0.u_taps_m0_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        1: dut.g_lane_0.u_taps_m0_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        2: dut.g_lane_0.u_taps_m1_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        default: dut.g_lane_0.u_taps_m1_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      endcase
    endtask

    function automatic logic [63:0] load(int m, int address);
      case (m)
        0: return dut.g_lane_0.u_taps_m0_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        1: return dut.g_lane_0.u_taps_m0_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        2: return dut.g_lane_0.u_taps_m1_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        default: return dut.g_lane_0.u_taps_m1_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      endcase
    endfunction
  end else begin : g_backdoor
    task automatic store(int m, int address, logic [63:0] value);
      case (m)
        0: dut.g_lane_1.u_taps_m2_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        1: dut.g_lane_1.u_taps_m2_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        2: dut.g_lane_1.u_taps_m3_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
        default: dut.g_lane_1.u_taps_m3_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      endcase
    endtask

    function automatic logic [63:0] load(int m, int address);
      case (m)
        0: return dut.g_lane_1.u_taps_m2_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        1: return dut.g_lane_1.u_taps_m2_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        2: return dut.g_lane_1.u_taps_m3_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        default: return dut.g_lane_1.u_taps_m3_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      endcase
    endfunction
  end

  // CYCLE COUNT
  // Monitors read the count before it advances, so an edge and the pair
  // start that it samples carry the same number.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK COUNTS
  int failures = 0;
  int errors_seen = 0;
  int writes_seen = 0;
  int reads_seen = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // EXPECTED EVENTS
  typedef struct {
    int          at;
    logic        write;
    logic [10:0] address;
    logic [63:0] data;
  } pin_event_t;

  typedef struct {
    int          deadline;
    int          start;
    logic [2:0]  stream;
    logic [4:0]  band;
    logic [31:0] value;
    logic        echo;
  } error_event_t;

  pin_event_t   pin_expected [4][$];
  error_event_t error_expected [$];
  int           pair_record [$];              // records in the order of their pair starts
  int           echo_power [$];
  int           echo_sum;
  logic         sweep_check = 1'b0;
  int           sweep_writes [4];
  int           latest_error_offset = 0;

  always @(posedge clk) begin
    if (reset_n && pair_start) begin
      int record;
      int c;
      if (pair_record.size() == 0) begin
        fail("pair start without a record");
      end else begin
        record = pair_record.pop_front();
        c = cycle;
        for (int s = 0; s < 4; s++) begin
          error_event_t expected_error;
          expected_error.deadline = c + 700;
          expected_error.start = c;
          expected_error.stream = {LANE[0], 2'(s)};
          expected_error.band = {pair_index, s[0]};
          expected_error.value = field(record, 133 + s)[31:0];
          expected_error.echo = field(record, 0)[9];
          error_expected.push_back(expected_error);
          for (int i = 0; i < 256; i++) begin
            pin_event_t read_event;
            read_event.at = c + 3 + s + 4 * i;
            read_event.write = 1'b0;
            read_event.address = {pair_index, 7'(i % 128)};
            read_event.data = '0;
            pin_expected[s].push_back(read_event);
            if (i >= 129) begin
              pin_event_t write_event;
              write_event.at = c + 3 + s + 4 * (i - 1) + 5;
              write_event.write = 1'b1;
              write_event.address = {pair_index, 7'((i - 1) % 128)};
              write_event.data = field(record, 137 + s * 128 + (i - 1 - 128));
              pin_expected[s].push_back(write_event);
            end
          end
          begin
            pin_event_t last_write;
            last_write.at = c + 3 + s + 4 * 255 + 5;
            last_write.write = 1'b1;
            last_write.address = {pair_index, 7'd127};
            last_write.data = field(record, 137 + s * 128 + 127);
            pin_expected[s].push_back(last_write);
          end
        end
      end
    end
  end

  // ERROR RETURN MONITOR
  always @(posedge clk) begin
    if (reset_n && error_valid) begin
      errors_seen++;
      if (error_expected.size() == 0) begin
        fail("unexpected error return");
      end else begin
        error_event_t expected_error;
        expected_error = error_expected.pop_front();
        if (error_stream != expected_error.stream || error_band != expected_error.band) begin
          fail($sformatf("error tag stream %0d band %0d, expected stream %0d band %0d",
                         error_stream, error_band, expected_error.stream, expected_error.band));
        end
        if (error_value != expected_error.value) begin
          fail($sformatf("error value %08x, expected %08x (stream %0d band %0d)", error_value,
                         expected_error.value, expected_error.stream, expected_error.band));
        end
        if (cycle >= expected_error.deadline) begin
          fail("error returned after c(k) + 700");
        end
        latest_error_offset = cycle - expected_error.start;
        if (expected_error.echo) begin
          echo_sum += $signed(error_value[15:0]) * $signed(error_value[15:0])
                      + $signed(error_value[31:16]) * $signed(error_value[31:16]);
          if (expected_error.stream[1:0] == 2'd3) begin
            echo_power.push_back(echo_sum);
            echo_sum = 0;
          end
        end
      end
    end
  end

  // MEMORY PIN MONITOR
  // Sampled on the memory clock, so each access is seen at the edge that takes it.
  always @(posedge dut.gated_clk) begin
    if (reset_n) begin
      for (int m = 0; m < 4; m++) begin
        if (dut.macro_enable[m]) begin
          if (sweep_check) begin
            if (!dut.macro_write[m] || dut.macro_write_data[m] != '0
                || dut.macro_address[m] != 11'(sweep_writes[m])) begin
              fail($sformatf("memory %0d: sweep access out of order", m));
            end
            sweep_writes[m]++;
          end else if (pin_expected[m].size() == 0) begin
            fail($sformatf("memory %0d: unexpected access at address %0d", m, dut.macro_address[m]));
          end else begin
            // The next pair's first read comes before the last write of the pair.
            pin_event_t expected_event;
            int index;
            index = 0;
            for (int k = 1; k < 3 && k < pin_expected[m].size(); k++) begin
              if (pin_expected[m][index].at != cycle && pin_expected[m][k].at == cycle) begin
                index = k;
              end
            end
            expected_event = pin_expected[m][index];
            pin_expected[m].delete(index);
            if (dut.macro_write[m]) begin
              writes_seen++;
            end else begin
              reads_seen++;
            end
            if (cycle != expected_event.at || dut.macro_write[m] != expected_event.write
                || dut.macro_address[m] != expected_event.address) begin
              fail($sformatf("memory %0d: %s of address %0d at cycle %0d, expected %s of %0d at %0d",
                             m, dut.macro_write[m] ? "write" : "read", dut.macro_address[m], cycle,
                             expected_event.write ? "write" : "read", expected_event.address,
                             expected_event.at));
            end else if (expected_event.write && dut.macro_write_data[m] != expected_event.data) begin
              fail($sformatf("memory %0d: tap %0d written %016x, expected %016x", m,
                             dut.macro_address[m], dut.macro_write_data[m], expected_event.data));
            end
          end
        end
      end
    end
  end

  // DRIVERS
  task automatic idle_inputs();
    sweep_start = 1'b0;
    pair_start = 1'b0;
    history_valid = 1'b0;
    param_valid = 1'b0;
  endtask

  task automatic send_param(int record, int s);
    param_valid = 1'b1;
    param_stream = {LANE[0], 2'(s)};
    param_d = field(record, 1 + s)[31:0];
    param_mu = field(record, 1 + s)[47:32];
  endtask

  // Parameters of the other lane share the bus and must be ignored.
  task automatic send_other_lane_param();
    param_valid = 1'b1;
    param_stream = {~LANE[0], 2'($urandom_range(0, 3))};
    param_d = $urandom();
    param_mu = 16'($urandom());
  endtask

  // Offset of stream s's parameter word in the 1,024 cycles before the pair.
  function automatic int param_offset(int timing, int s);
    case (timing)
      0: return 601 + s;
      1: return 1020 + s;
      default: return 650 + 100 * s;
    endcase
  endfunction

  task automatic gap(int cycles, logic scan_pulse);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      idle_inputs();
      test_enable = scan_pulse && i >= 40 && i < 44;
      if (i == 30 && dut.gate_enable) begin
        fail("clock gate still enabled in an idle gap");
      end
    end
    test_enable = 1'b0;
  endtask

  task automatic run_pairs(int first, int last);
    int count;
    int total;
    count = last - first + 1;
    total = 1024 * count + 8;

    // first pair's parameters ahead of its start
    for (int s = 0; s < 4; s++) begin
      @(negedge clk);
      idle_inputs();
      send_param(first, s);
      @(negedge clk);
      idle_inputs();
      send_other_lane_param();
    end
    @(negedge clk);
    idle_inputs();

    for (int t = 0; t < total; t++) begin
      int p;
      int offset;
      int record;
      p = t / 1024;
      offset = t % 1024;
      record = first + p;
      @(negedge clk);
      idle_inputs();
      adapt = field(first, 0)[4];
      if (offset == 0 && p < count) begin
        pair_start = 1'b1;
        pair_index = field(record, 0)[3:0];
        pair_record.push_back(record);
      end
      if (offset % 4 == 0 && offset >= 4 && p < count) begin
        history_valid = 1'b1;
        history_data = field(record, 5 + ((offset / 4 - 1) % 128));
      end else if (offset == 0 && p >= 1) begin
        history_valid = 1'b1;
        history_data = field(record - 1, 5 + 127);
      end
      if (p + 1 < count) begin
        int timing;
        timing = int'(field(record + 1, 0)[6:5]);
        for (int s = 0; s < 4; s++) begin
          if (offset == param_offset(timing, s)) begin
            send_param(record + 1, s);
          end else if (timing == 2 && offset == param_offset(timing, s) + 1) begin
            send_other_lane_param();
          end
        end
      end
      if (offset == 300) begin
        send_other_lane_param();
      end
    end
  endtask

  // Random contents, then a sweep that must write zero to every word once.
  task automatic sweep_and_check();
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        g_backdoor.store(m, a, {$urandom(), $urandom()});
      end
      sweep_writes[m] = 0;
    end
    sweep_check = 1'b1;
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (2100) @(negedge clk);
    sweep_check = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (sweep_writes[m] != WORDS) begin
        fail($sformatf("memory %0d: %0d sweep writes", m, sweep_writes[m]));
      end
      for (int a = 0; a < WORDS; a++) begin
        if (g_backdoor.load(m, a) != '0) begin
          fail($sformatf("memory %0d: word %0d not cleared", m, a));
        end
      end
    end
    if (dut.gate_enable) begin
      fail("clock gate still enabled after the sweep");
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/lane_cluster";
    end
    $readmemh({cases, "/pairs.hex"}, pairs);
    $readmemh({cases, "/taps_initial.hex"}, taps_initial);
    $readmemh({cases, "/taps_final.hex"}, taps_final);
    pair_count = int'(pairs[0]);
    if (pair_count <= 0 || pair_count > MAXIMUM_PAIRS) begin
      $display("BENCH FAIL: no vectors in %s", cases);
      $finish;
    end

    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (5) @(negedge clk);

    // zero sweep over random contents
    sweep_and_check();

    // taps of the scenario
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        g_backdoor.store(m, a, taps_initial[m * WORDS + a]);
      end
    end

    // runs of back-to-back pairs
    begin
      int first;
      first = 0;
      for (int r = 0; r < pair_count; r++) begin
        if (field(r, 0)[8]) begin
          gap(60, r % 2 == 1);
          run_pairs(first, r);
          first = r + 1;
        end
      end
    end
    gap(100, 1'b0);

    // memory contents and leftovers
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        if (g_backdoor.load(m, a) != taps_final[m * WORDS + a]) begin
          fail($sformatf("memory %0d: word %0d is %016x, expected %016x", m, a,
                         g_backdoor.load(m, a), taps_final[m * WORDS + a]));
        end
      end
      if (pin_expected[m].size() != 0) begin
        fail($sformatf("memory %0d: %0d accesses missing", m, pin_expected[m].size()));
      end
    end
    if (error_expected.size() != 0) begin
      fail($sformatf("%0d error returns missing", error_expected.size()));
    end
    if (echo_power.size() < 2 || echo_power[echo_power.size() - 1] * 100 >= echo_power[0]) begin
      fail("echo error power did not fall by 20 dB");
    end

    // engine reset in the middle of a pair's filter phase
    @(negedge clk);
    pair_start = 1'b1;
    pair_index = 4'd6;
    pair_record.push_back(0);
    @(negedge clk);
    idle_inputs();
    repeat (300) @(negedge clk);
    reset_n = 1'b0;
    for (int m = 0; m < 4; m++) begin
      pin_expected[m].delete();
    end
    error_expected.delete();
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    gap(100, 1'b1);
    sweep_and_check();

    $display("lane %0d: %0d pairs, %0d errors, %0d reads, %0d writes, last error %0d cycles after its pair start",
             LANE, pair_count, errors_seen, reads_seen, writes_seen, latest_error_offset);
    $display("echo error power by hop: %p", echo_power);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD * 200000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
