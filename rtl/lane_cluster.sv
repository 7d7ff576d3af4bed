// One canceller lane with its four tap memories, bus stations and schedule.
module lane_cluster #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,            // scan_en
  input  logic        adapt,
  input  logic        sweep_start,
  input  logic        pair_start,
  input  logic [3:0]  pair_index,
  input  logic        history_valid,
  input  logic [63:0] history_data,
  input  logic        param_valid,
  input  logic [2:0]  param_stream,
  input  logic [31:0] param_d,
  input  logic [15:0] param_mu,
  output logic        error_valid,
  output logic [2:0]  error_stream,
  output logic [4:0]  error_band,
  output logic [31:0] error_value,
  output logic [3:0]  longest_loop            // LOOP status
);

  // SIZE CHECK
  // A missing module stops elaboration in every tool. One lane would need the
  // two-pass schedule over eight memories, which this cluster does not have.
  if (LANES == 1) begin : g_size_check
    lane_cluster_single_lane_schedule_not_built u_size_check ();
  end else if (LANES != 2 || LANE < 0 || LANE >= LANES) begin : g_size_check
    lane_cluster_lanes_must_be_two u_size_check ();
  end

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PAIR SCHEDULE
  // Operation n of a pair (stream n mod 4, tap step n / 4) is issued n + 1
  // cycles after pair_start, so the macro takes its read two cycles later.
  logic       schedule_active;
  logic [9:0] schedule_count;
  logic [3:0] schedule_pair;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      schedule_active <= 1'b0;
      schedule_count <= '0;
      schedule_pair <= '0;
    end else if (pair_start) begin
      schedule_active <= 1'b1;
      schedule_count <= '0;
      schedule_pair <= pair_index;
    end else if (schedule_active) begin
      schedule_count <= schedule_count + 10'd1;
      if (schedule_count == 10'd1023) begin
        schedule_active <= 1'b0;
      end
    end
  end

  // OPERATION PIPELINE
  // Entry i holds an operation i cycles after its issue. Entry 0 drives
  // the read request, entry 3 selects the multiply operands, entry 4 starts
  // the accumulator, entry 5 loads the error and drives the tap write, and
  // entry 6 loads the step.
  typedef struct packed {
    logic       valid;
    logic [1:0] stream;
    logic       update;
    logic [6:0] tap;
    logic [3:0] pair;
  } operation_t;

  operation_t [6:0] operation;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      operation <= '0;
    end else begin
      operation[0].valid <= schedule_active;
      operation[0].stream <= schedule_count[1:0];
      operation[0].update <= schedule_count[9];
      operation[0].tap <= schedule_count[8:2];
      operation[0].pair <= schedule_pair;
      for (int i = 1; i < 7; i++) begin
        operation[i] <= operation[i-1];
      end
    end
  end

  // HISTORY
  logic [63:0] history_sample;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      history_sample <= '0;
    end else if (history_valid) begin
      history_sample <= history_data;
    end
  end

  // BAND PARAMETERS
  logic [3:0][31:0] band_d;
  logic [3:0][15:0] band_mu;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      band_d <= '0;
      band_mu <= '0;
    end else if (param_valid && param_stream[2] == LANE[0]) begin
      band_d[param_stream[1:0]] <= param_d;
      band_mu[param_stream[1:0]] <= param_mu;
    end
  end

  // LANE DATAPATH
  logic [3:0][63:0] read_data;
  logic [63:0]      tap_write_data;
  logic             multiply_update;
  logic             accumulate_first;
  logic             error_load;
  logic             step_load;

  assign multiply_update = operation[3].update;
  assign accumulate_first = !operation[4].update && operation[4].tap == 7'd0;
  assign error_load = operation[5].valid && !operation[5].update && operation[5].tap == 7'd127;
  assign step_load = operation[6].valid && !operation[6].update && operation[6].tap == 7'd127;

  nlms_lane u_nlms_lane (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .read_data        (read_data),
    .history_sample   (history_sample),
    .multiply_stream  (operation[3].stream),
    .multiply_update  (multiply_update),
    .accumulate_first (accumulate_first),
    .error_load       (error_load),
    .error_d          (band_d[operation[5].stream]),
    .step_load        (step_load),
    .step_mu          (band_mu[operation[6].stream]),
    .adapt            (adapt),
    .write_data       (tap_write_data),
    .error_value      (error_value)
  );

  // ERROR RETURN
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
      error_stream <= '0;
      error_band <= '0;
    end else begin
      error_valid <= error_load;
      if (error_load) begin
        error_stream <= {LANE[0], operation[5].stream};
        error_band <= {operation[5].pair, operation[5].stream[0]};
      end
    end
  end

  // ZERO SWEEP
  logic        sweep_active;
  logic [10:0] sweep_address;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 11'd1;
      if (sweep_address == 11'd2047) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // MEMORY REQUESTS
  // A stream reads in its slot and writes one cycle after its next slot, so
  // the read of one stream and the write of the previous one share a cycle.
  logic [3:0]        read_request;
  logic [3:0]        write_request;
  logic [3:0][76:0]  station_request;
  logic [10:0]       read_address;
  logic [10:0]       write_address;
  logic [63:0]       station_data;

  assign read_address = {operation[0].pair, operation[0].tap};
  assign write_address = {operation[5].pair, operation[5].tap};
  assign station_data = sweep_active ? '0 : tap_write_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = operation[0].valid && operation[0].stream == 2'(m);
      write_request[m] = operation[5].valid && operation[5].update && operation[5].stream == 2'(m);
      if (sweep_active) begin
        station_request[m] = {1'b1, 1'b1, sweep_address, station_data};
      end else if (write_request[m]) begin
        station_request[m] = {1'b1, 1'b1, write_address, station_data};
      end else begin
        station_request[m] = {read_request[m], 1'b0, read_address, station_data};
      end
    end
  end

  // TAP MEMORIES AND STATIONS
  logic [3:0][76:0] station_grant;            // write station outputs at the macro pins
  logic [3:0][63:0] macro_read_data;
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][10:0] macro_address;
  logic [3:0][63:0] macro_write_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = station_grant[m][76];
      macro_write[m] = station_grant[m][75];
      macro_address[m] = station_grant[m][74:64];
      macro_write_data[m] = station_grant[m][63:0];
    end
  end

  if (LANE == 0) begin : g_lane_0
    bus_station #(.WIDTH(77)) u_write_station_m0_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[0]),
      .data_out (station_grant[0])
    );

    sram_sp_2048x64 u_taps_m0_even (
      .clk        (gated_clk),
      .enable     (macro_enable[0]),
      .write      (macro_write[0]),
      .address    (macro_address[0]),
      .write_data (macro_write_data[0]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[0])
    );

    bus_station #(.WIDTH(64)) u_read_station_m0_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[0]),
      .data_out (read_data[0])
    );

    bus_station #(.WIDTH(77)) u_write_station_m0_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[1]),
      .data_out (station_grant[1])
    );

    sram_sp_2048x64 u_taps_m0_odd (
      .clk        (gated_clk),
      .enable     (macro_enable[1]),
      .write      (macro_write[1]),
      .address    (macro_address[1]),
      .write_data (macro_write_data[1]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[1])
    );

    bus_station #(.WIDTH(64)) u_read_station_m0_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[1]),
      .data_out (read_data[1])
    );

    bus_station #(.WIDTH(77)) u_write_station_m1_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[2]),
      .data_out (station_grant[2])
    );

    sram_sp_2048x64 u_taps_m1_even (
      .clk        (gated_clk),
      .enable     (macro_enable[2]),
      .write      (macro_write[2]),
      .address    (macro_address[2]),
      .write_data (macro_write_data[2]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[2])
    );

    bus_station #(.WIDTH(64)) u_read_station_m1_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[2]),
      .data_out (read_data[2])
    );

    bus_station #(.WIDTH(77)) u_write_station_m1_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[3]),
      .data_out (station_grant[3])
    );

    sram_sp_2048x64 u_taps_m1_odd (
      .clk        (gated_clk),
      .enable     (macro_enable[3]),
      .write      (macro_write[3]),
      .address    (macro_address[3]),
      .write_data (macro_write_data[3]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[3])
    );

    bus_station #(.WIDTH(64)) u_read_station_m1_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[3]),
      .data_out (read_data[3])
    );
  end else begin : g_lane_1
    bus_station #(.WIDTH(77)) u_write_station_m2_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[0]),
      .data_out (station_grant[0])
    );

    sram_sp_2048x64 u_taps_m2_even (
      .clk        (gated_clk),
      .enable     (macro_enable[0]),
      .write      (macro_write[0]),
      .address    (macro_address[0]),
      .write_data (macro_write_data[0]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[0])
    );

    bus_station #(.WIDTH(64)) u_read_station_m2_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[0]),
      .data_out (read_data[0])
    );

    bus_station #(.WIDTH(77)) u_write_station_m2_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[1]),
      .data_out (station_grant[1])
    );

    sram_sp_2048x64 u_taps_m2_odd (
      .clk        (gated_clk),
      .enable     (macro_enable[1]),
      .write      (macro_write[1]),
      .address    (macro_address[1]),
      .write_data (macro_write_data[1]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[1])
    );

    bus_station #(.WIDTH(64)) u_read_station_m2_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[1]),
      .data_out (read_data[1])
    );

    bus_station #(.WIDTH(77)) u_write_station_m3_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[2]),
      .data_out (station_grant[2])
    );

    sram_sp_2048x64 u_taps_m3_even (
      .clk        (gated_clk),
      .enable     (macro_enable[2]),
      .write      (macro_write[2]),
      .address    (macro_address[2]),
      .write_data (macro_write_data[2]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[2])
    );

    bus_station #(.WIDTH(64)) u_read_station_m3_even (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[2]),
      .data_out (read_data[2])
    );

    bus_station #(.WIDTH(77)) u_write_station_m3_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (station_request[3]),
      .data_out (station_grant[3])
    );

    sram_sp_2048x64 u_taps_m3_odd (
      .clk        (gated_clk),
      .enable     (macro_enable[3]),
      .write      (macro_write[3]),
      .address    (macro_address[3]),
      .write_data (macro_write_data[3]),
      .bit_mask   ({64{1'b1}}),
      .read_data  (macro_read_data[3])
    );

    bus_station #(.WIDTH(64)) u_read_station_m3_odd (
      .clk      (gated_clk),
      .reset_n  (reset_n),
      .data_in  (macro_read_data[3]),
      .data_out (read_data[3])
    );
  end

  // GATE ENABLE
  // The gate stays open one cycle after the last station request, so every
  // station ends idle and the memories see no stale request when it reopens.
  logic station_busy;
  logic pipeline_busy;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      station_busy <= 1'b0;
    end else begin
      station_busy <= |read_request || |write_request || sweep_active;
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int i = 0; i < 7; i++) begin
      pipeline_busy = pipeline_busy || operation[i].valid;
    end
  end

  // The gate also opens during the reset, so that a simulator that applies an
  // asynchronous reset only at an edge still clears the gated flops.
  assign gate_enable = pair_start || sweep_start || param_valid || history_valid || schedule_active
                       || sweep_active || pipeline_busy || station_busy || error_valid || !reset_n;

  // ERROR LOOP MEASUREMENT
  // At each memory's pins, the write of update tap 0 must follow the read of
  // filter tap 127 of the same band within 9 cycles. A write of tap 127 ends
  // the band, so the read of update tap 127 leaves nothing pending. The
  // longest loop seen since the reset is kept for the LOOP status register,
  // and a loop that ends without its write counts as 10.
  logic [3:0]      loop_pending;
  logic [3:0][3:0] loop_pair;
  logic [3:0][3:0] loop_cycles;
  logic [3:0][3:0] loop_length;
  logic [3:0]      loop_seen;
  logic [3:0]      loop_longest_now;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_pending <= '0;
      loop_pair <= '0;
      loop_cycles <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (macro_enable[m] && !macro_write[m] && macro_address[m][6:0] == 7'd127) begin
          loop_pending[m] <= 1'b1;
          loop_pair[m] <= macro_address[m][10:7];
          loop_cycles[m] <= 4'd1;
        end else if (loop_pending[m]) begin
          if (macro_enable[m] && macro_write[m] && macro_address[m][6:0] == 7'd0) begin
            assert (loop_cycles[m] <= 4'd9 && loop_pair[m] == macro_address[m][10:7])
              else $error("error loop of stream %0d longer than 9 cycles", m);
            loop_pending[m] <= 1'b0;
          end else if (macro_enable[m] && macro_write[m] && macro_address[m][6:0] == 7'd127) begin
            loop_pending[m] <= 1'b0;
          end else begin
            assert (loop_cycles[m] < 4'd9)
              else $error("error loop of stream %0d longer than 9 cycles", m);
            loop_pending[m] <= loop_cycles[m] < 4'd9;
            loop_cycles[m] <= loop_cycles[m] + 4'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      loop_length[m] = 4'd0;
      if (loop_pending[m] && macro_enable[m] && macro_write[m] && macro_address[m][6:0] == 7'd0) begin
        loop_length[m] = loop_cycles[m];
        if (loop_pair[m] != macro_address[m][10:7]) begin
          loop_length[m] = 4'd10;
        end
      end else if (loop_pending[m] && loop_cycles[m] >= 4'd9) begin
        loop_length[m] = 4'd10;
      end
    end
  end

  always_comb begin
    loop_longest_now = loop_seen;
    for (int m = 0; m < 4; m++) begin
      if (loop_length[m] > loop_longest_now) begin
        loop_longest_now = loop_length[m];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_seen <= '0;
    end else begin
      loop_seen <= loop_longest_now;
    end
  end

  assign longest_loop = loop_seen;

endmodule
