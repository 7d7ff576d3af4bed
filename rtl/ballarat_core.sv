// Ballarat-AEC core: serial ports, registers, sequencer, front end and canceller lanes.
module ballarat_core #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mic_bclk,
  input  logic       mic_fsync,
  input  logic       mic_sdin,
  output logic       mic_sdout,
  input  logic       ref_bclk,
  input  logic       ref_lrclk,
  input  logic       ref_sdin,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       gpio_irq,
  output logic [3:0] gpio_status,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // CLOCKS AND RESETS
  logic        mic_bit_clk;
  logic        ref_bit_clk;
  logic        spi_clk;
  logic        chip_reset_n;
  logic        engine_reset_n;
  logic        tdm_reset_n;
  logic        i2s_reset_n;
  logic        engine_soft_reset;
  logic        tdm_soft_reset;
  logic        i2s_soft_reset;

  // REGISTERS
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic        run;
  logic        adapt;
  logic        track;
  logic [15:0] mu;
  logic [31:0] delta;
  logic [4:0]  alpha;
  logic [4:0]  beta;
  logic [3:0]  gate;
  logic [3:0]  reacquire;
  logic [31:0] peak_min;
  logic        host_coef_enable;
  logic        host_coef_write;
  logic [9:0]  host_coef_address;
  logic [31:0] host_coef_write_data;
  logic [31:0] host_coef_read_data;
  logic        host_window_enable;
  logic        host_window_write;
  logic [7:0]  host_window_address;
  logic [15:0] host_window_write_data;
  logic [15:0] host_window_read_data;

  // SERIAL PORTS
  logic        rx_valid;
  logic [63:0] rx_samples;
  logic        tx_load;
  logic [79:0] tx_samples;
  logic        tx_underrun;
  logic        reference_valid;
  logic [15:0] reference_sample;
  logic        decimated_valid;
  logic [15:0] decimated_sample;

  // SEQUENCER
  logic        busy;
  logic        sweeping;
  logic        hop_start;
  logic        hop_toggle;
  logic        ref_present;
  logic        hop_overrun;
  logic [31:0] hop_count;
  logic [31:0] hop_cycles;
  logic [31:0] hop;
  logic [3:0]  hop_mod9;
  logic [15:0] write_count;
  logic [31:0] frames_read_data;
  logic        resample_start;
  logic        resample_done;
  logic        analysis_start;
  logic        analysis_done;
  logic        step_start;
  logic        step_done;
  logic        drift_start;
  logic        estimator_done;
  logic        drift_done;
  logic        synthesis_start;
  logic        synthesis_done;

  // PORT A OF THE PHASE UNITS
  logic        resampler_frames_enable;
  logic        resampler_frames_write;
  logic [9:0]  resampler_frames_address;
  logic [31:0] resampler_frames_write_data;
  logic [31:0] resampler_frames_bit_mask;
  logic        filterbank_frames_enable;
  logic        filterbank_frames_write;
  logic [9:0]  filterbank_frames_address;
  logic [31:0] filterbank_frames_write_data;
  logic [31:0] filterbank_frames_bit_mask;
  logic        step_frames_enable;
  logic        step_frames_write;
  logic [9:0]  step_frames_address;
  logic [31:0] step_frames_write_data;
  logic [31:0] step_frames_bit_mask;
  logic        drift_frames_enable;
  logic        drift_frames_write;
  logic [9:0]  drift_frames_address;
  logic [31:0] drift_frames_write_data;
  logic [31:0] drift_frames_bit_mask;

  // FRONT END RESULTS
  logic [15:0] fifo_fill;
  logic        fifo_recentre;
  logic        ref_missing;
  logic        measurement_valid;
  logic [15:0] measured_delay;
  logic [5:0]  peak_lag;
  logic [31:0] rate;
  logic [31:0] delay;
  logic        tracking;
  logic        measurement_rejected;
  logic        measurement_seeded;

  // ERROR LOOP STATUS
  logic [3:0]  lane0_longest_loop;
  logic [3:0]  lane1_longest_loop;
  logic [3:0]  longest_loop;

  // HISTORY BROADCAST: {sweep_start, pair_start, pair_index, history_valid, history_data}
  localparam int HISTORY_WIDTH = 71;
  logic [HISTORY_WIDTH-1:0] history_bus;
  logic [HISTORY_WIDTH-1:0] history_west_0;
  logic [HISTORY_WIDTH-1:0] history_west_1;
  logic [HISTORY_WIDTH-1:0] history_east_0;
  logic [HISTORY_WIDTH-1:0] history_east_1;

  // BAND PARAMETERS: {valid, stream, d, mu}
  localparam int PARAM_WIDTH = 52;
  logic [PARAM_WIDTH-1:0] param_lane0_out;
  logic [PARAM_WIDTH-1:0] param_lane0_mid;
  logic [PARAM_WIDTH-1:0] param_lane0_in;
  logic [PARAM_WIDTH-1:0] param_lane1_out;
  logic [PARAM_WIDTH-1:0] param_lane1_mid;
  logic [PARAM_WIDTH-1:0] param_lane1_in;

  // ERROR RETURN: {valid, stream, band, value}
  localparam int ERROR_WIDTH = 41;
  logic [ERROR_WIDTH-1:0] error_lane0_out;
  logic [ERROR_WIDTH-1:0] error_lane0_mid;
  logic [ERROR_WIDTH-1:0] error_lane0_in;
  logic [ERROR_WIDTH-1:0] error_lane1_out;
  logic [ERROR_WIDTH-1:0] error_lane1_mid;
  logic [ERROR_WIDTH-1:0] error_lane1_in;

  // CLOCK MUXES
  clock_mux u_mic_clock_mux (
    .functional_clk (mic_bclk),
    .scan_clk       (clk),
    .select_scan    (test_mode),
    .clk_out        (mic_bit_clk)
  );

  clock_mux u_ref_clock_mux (
    .functional_clk (ref_bclk),
    .scan_clk       (clk),
    .select_scan    (test_mode),
    .clk_out        (ref_bit_clk)
  );

  clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .scan_clk       (clk),
    .select_scan    (test_mode),
    .clk_out        (spi_clk)
  );

  // RESET SYNCHRONIZERS
  // The soft resets come from register flops, so each combined request is glitch-free.
  reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (chip_reset_n)
  );

  reset_sync u_engine_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n & ~engine_soft_reset),
    .test_mode   (test_mode),
    .reset_n_out (engine_reset_n)
  );

  reset_sync u_tdm_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n & ~tdm_soft_reset),
    .test_mode   (test_mode),
    .reset_n_out (tdm_reset_n)
  );

  reset_sync u_i2s_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n & ~i2s_soft_reset),
    .test_mode   (test_mode),
    .reset_n_out (i2s_reset_n)
  );

  // SERIAL PORTS
  tdm_port u_tdm_port (
    .clk         (clk),
    .reset_n     (tdm_reset_n),
    .test_mode   (test_mode),
    .bit_clk     (mic_bit_clk),
    .mic_fsync   (mic_fsync),
    .mic_sdin    (mic_sdin),
    .mic_sdout   (mic_sdout),
    .rx_valid    (rx_valid),
    .rx_samples  (rx_samples),
    .tx_load     (tx_load),
    .tx_samples  (tx_samples),
    .tx_underrun (tx_underrun)
  );

  i2s_port u_i2s_port (
    .clk          (clk),
    .reset_n      (i2s_reset_n),
    .test_mode    (test_mode),
    .bit_clk      (ref_bit_clk),
    .ref_lrclk    (ref_lrclk),
    .ref_sdin     (ref_sdin),
    .sample_valid (reference_valid),
    .sample       (reference_sample)
  );

  // SPI AND REGISTERS
  spi_port u_spi_port (
    .clk             (clk),
    .reset_n         (chip_reset_n),
    .test_mode       (test_mode),
    .sclk            (spi_clk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_valid (host_read_valid),
    .host_read_data  (host_read_data)
  );

  register_file u_register_file (
    .clk                    (clk),
    .reset_n                (chip_reset_n),
    .host_request           (host_request),
    .host_write             (host_write),
    .host_address           (host_address),
    .host_write_data        (host_write_data),
    .host_read_valid        (host_read_valid),
    .host_read_data         (host_read_data),
    .run                    (run),
    .adapt                  (adapt),
    .track                  (track),
    .mu                     (mu),
    .delta                  (delta),
    .alpha                  (alpha),
    .beta                   (beta),
    .gate                   (gate),
    .reacquire              (reacquire),
    .peak_min               (peak_min),
    .engine_soft_reset      (engine_soft_reset),
    .tdm_soft_reset         (tdm_soft_reset),
    .i2s_soft_reset         (i2s_soft_reset),
    .host_coef_enable       (host_coef_enable),
    .host_coef_write        (host_coef_write),
    .host_coef_address      (host_coef_address),
    .host_coef_write_data   (host_coef_write_data),
    .host_coef_read_data    (host_coef_read_data),
    .host_window_enable     (host_window_enable),
    .host_window_write      (host_window_write),
    .host_window_address    (host_window_address),
    .host_window_write_data (host_window_write_data),
    .host_window_read_data  (host_window_read_data),
    .gpio_irq               (gpio_irq),
    .gpio_status            (gpio_status),
    .hop_start              (hop_start),
    .busy                   (busy),
    .sweeping               (sweeping),
    .ref_present            (ref_present),
    .tracking               (tracking),
    .hop_toggle             (hop_toggle),
    .hop_count              (hop_count),
    .hop_cycles             (hop_cycles),
    .rate                   (rate),
    .delay                  (delay),
    .fifo_fill              (fifo_fill),
    .peak_lag               (peak_lag),
    .lag_valid              (measurement_valid),
    .measurement_rejected   (measurement_rejected),
    .measurement_seeded     (measurement_seeded),
    .longest_loop           (longest_loop),
    .fifo_recentre          (fifo_recentre),
    .ref_missing            (ref_missing),
    .hop_overrun            (hop_overrun),
    .tx_underrun            (tx_underrun)
  );

  assign scan_out = 2'b00;

  // SEQUENCER
  hop_sequencer u_hop_sequencer (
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
    .step_frames_enable           (step_frames_enable),
    .step_frames_write            (step_frames_write),
    .step_frames_address          (step_frames_address),
    .step_frames_write_data       (step_frames_write_data),
    .step_frames_bit_mask         (step_frames_bit_mask),
    .drift_frames_enable          (drift_frames_enable),
    .drift_frames_write           (drift_frames_write),
    .drift_frames_address         (drift_frames_address),
    .drift_frames_write_data      (drift_frames_write_data),
    .drift_frames_bit_mask        (drift_frames_bit_mask),
    .frames_read_data             (frames_read_data),
    .decimated_valid              (decimated_valid),
    .decimated_sample             (decimated_sample),
    .write_count                  (write_count),
    .rx_valid                     (rx_valid),
    .rx_samples                   (rx_samples),
    .tx_load                      (tx_load),
    .tx_samples                   (tx_samples),
    .lane_sweep_start             (history_bus[70]),
    .lane_pair_start              (history_bus[69]),
    .lane_pair_index              (history_bus[68:65]),
    .lane_history_valid           (history_bus[64]),
    .lane_history_data            (history_bus[63:0]),
    .lane0_param_valid            (param_lane0_out[51]),
    .lane0_param_stream           (param_lane0_out[50:48]),
    .lane0_param_d                (param_lane0_out[47:16]),
    .lane0_param_mu               (param_lane0_out[15:0]),
    .lane1_param_valid            (param_lane1_out[51]),
    .lane1_param_stream           (param_lane1_out[50:48]),
    .lane1_param_d                (param_lane1_out[47:16]),
    .lane1_param_mu               (param_lane1_out[15:0]),
    .lane0_error_valid            (error_lane0_in[40]),
    .lane0_error_stream           (error_lane0_in[39:37]),
    .lane0_error_band             (error_lane0_in[36:32]),
    .lane0_error_value            (error_lane0_in[31:0]),
    .lane1_error_valid            (error_lane1_in[40]),
    .lane1_error_stream           (error_lane1_in[39:37]),
    .lane1_error_band             (error_lane1_in[36:32]),
    .lane1_error_value            (error_lane1_in[31:0]),
    .busy                         (busy),
    .sweeping                     (sweeping),
    .hop_start                    (hop_start),
    .hop_toggle                   (hop_toggle),
    .ref_present                  (ref_present),
    .hop_overrun                  (hop_overrun),
    .hop_count                    (hop_count),
    .hop_cycles                   (hop_cycles)
  );

  // FRONT END
  ref_decimator u_ref_decimator (
    .clk              (clk),
    .engine_reset_n   (engine_reset_n),
    .sample_valid     (reference_valid),
    .sample           (reference_sample),
    .decimated_valid  (decimated_valid),
    .decimated_sample (decimated_sample)
  );

  ref_resampler u_ref_resampler (
    .clk                  (clk),
    .engine_reset_n       (engine_reset_n),
    .test_enable          (scan_en),
    .hop                  (hop),
    .hop_mod9             (hop_mod9),
    .start                (resample_start),
    .done                 (resample_done),
    .frames_enable        (resampler_frames_enable),
    .frames_write         (resampler_frames_write),
    .frames_address       (resampler_frames_address),
    .frames_write_data    (resampler_frames_write_data),
    .frames_bit_mask      (resampler_frames_bit_mask),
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

  filterbank u_filterbank (
    .clk                    (clk),
    .engine_reset_n         (engine_reset_n),
    .test_enable            (scan_en),
    .hop                    (hop),
    .hop_mod9               (hop_mod9),
    .start_analysis         (analysis_start),
    .done_analysis          (analysis_done),
    .start_synthesis        (synthesis_start),
    .done_synthesis         (synthesis_done),
    .frames_enable          (filterbank_frames_enable),
    .frames_write           (filterbank_frames_write),
    .frames_address         (filterbank_frames_address),
    .frames_write_data      (filterbank_frames_write_data),
    .frames_bit_mask        (filterbank_frames_bit_mask),
    .frames_read_data       (frames_read_data),
    .host_window_enable     (host_window_enable),
    .host_window_write      (host_window_write),
    .host_window_address    (host_window_address),
    .host_window_write_data (host_window_write_data),
    .host_window_read_data  (host_window_read_data)
  );

  step_control u_step_control (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (scan_en),
    .hop               (hop),
    .hop_mod9          (hop_mod9),
    .start             (step_start),
    .done              (step_done),
    .frames_enable     (step_frames_enable),
    .frames_write      (step_frames_write),
    .frames_address    (step_frames_address),
    .frames_write_data (step_frames_write_data),
    .frames_bit_mask   (step_frames_bit_mask),
    .frames_read_data  (frames_read_data),
    .mu                (mu),
    .delta             (delta)
  );

  drift_estimator u_drift_estimator (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (scan_en),
    .hop               (hop),
    .hop_mod9          (hop_mod9),
    .start             (drift_start),
    .done              (estimator_done),
    .frames_enable     (drift_frames_enable),
    .frames_write      (drift_frames_write),
    .frames_address    (drift_frames_address),
    .frames_write_data (drift_frames_write_data),
    .frames_bit_mask   (drift_frames_bit_mask),
    .frames_read_data  (frames_read_data),
    .peak_min          (peak_min),
    .measurement_valid (measurement_valid),
    .measured_delay    (measured_delay),
    .peak_lag          (peak_lag)
  );

  // The tracker starts in the cycle of the estimator's done, when its measurement is valid.
  drift_tracker u_drift_tracker (
    .clk               (clk),
    .engine_reset_n    (engine_reset_n),
    .test_enable       (scan_en),
    .start             (estimator_done),
    .done              (drift_done),
    .measurement_valid (measurement_valid),
    .measured_delay    (measured_delay),
    .track             (track),
    .alpha             (alpha),
    .beta              (beta),
    .gate              (gate),
    .reacquire         (reacquire),
    .fifo_recentre     (fifo_recentre),
    .ref_missing       (ref_missing),
    .rate              (rate),
    .delay             (delay),
    .tracking          (tracking),
    .rejected          (measurement_rejected),
    .seeded            (measurement_seeded)
  );

  // HISTORY BROADCAST STATIONS
  bus_station #(
    .WIDTH (HISTORY_WIDTH)
  ) u_history_station_west_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (history_bus),
    .data_out (history_west_0)
  );

  bus_station #(
    .WIDTH (HISTORY_WIDTH)
  ) u_history_station_west_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (history_west_0),
    .data_out (history_west_1)
  );

  bus_station #(
    .WIDTH (HISTORY_WIDTH)
  ) u_history_station_east_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (history_bus),
    .data_out (history_east_0)
  );

  bus_station #(
    .WIDTH (HISTORY_WIDTH)
  ) u_history_station_east_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (history_east_0),
    .data_out (history_east_1)
  );

  // BAND PARAMETER STATIONS
  bus_station #(
    .WIDTH (PARAM_WIDTH)
  ) u_param_station_west_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (param_lane0_out),
    .data_out (param_lane0_mid)
  );

  bus_station #(
    .WIDTH (PARAM_WIDTH)
  ) u_param_station_west_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (param_lane0_mid),
    .data_out (param_lane0_in)
  );

  bus_station #(
    .WIDTH (PARAM_WIDTH)
  ) u_param_station_east_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (param_lane1_out),
    .data_out (param_lane1_mid)
  );

  bus_station #(
    .WIDTH (PARAM_WIDTH)
  ) u_param_station_east_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (param_lane1_mid),
    .data_out (param_lane1_in)
  );

  // ERROR RETURN STATIONS
  bus_station #(
    .WIDTH (ERROR_WIDTH)
  ) u_error_station_west_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (error_lane0_out),
    .data_out (error_lane0_mid)
  );

  bus_station #(
    .WIDTH (ERROR_WIDTH)
  ) u_error_station_west_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (error_lane0_mid),
    .data_out (error_lane0_in)
  );

  bus_station #(
    .WIDTH (ERROR_WIDTH)
  ) u_error_station_east_1 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (error_lane1_out),
    .data_out (error_lane1_mid)
  );

  bus_station #(
    .WIDTH (ERROR_WIDTH)
  ) u_error_station_east_0 (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  (error_lane1_mid),
    .data_out (error_lane1_in)
  );

  // CANCELLER LANES
  lane_cluster #(
    .LANE  (0),
    .LANES (LANES)
  ) u_lane_cluster_0 (
    .clk            (clk),
    .reset_n        (engine_reset_n),
    .test_enable    (scan_en),
    .adapt          (adapt),
    .sweep_start    (history_west_1[70]),
    .pair_start     (history_west_1[69]),
    .pair_index     (history_west_1[68:65]),
    .history_valid  (history_west_1[64]),
    .history_data   (history_west_1[63:0]),
    .param_valid    (param_lane0_in[51]),
    .param_stream   (param_lane0_in[50:48]),
    .param_d        (param_lane0_in[47:16]),
    .param_mu       (param_lane0_in[15:0]),
    .error_valid    (error_lane0_out[40]),
    .error_stream   (error_lane0_out[39:37]),
    .error_band     (error_lane0_out[36:32]),
    .error_value    (error_lane0_out[31:0]),
    .longest_loop   (lane0_longest_loop)
  );

  lane_cluster #(
    .LANE  (1),
    .LANES (LANES)
  ) u_lane_cluster_1 (
    .clk            (clk),
    .reset_n        (engine_reset_n),
    .test_enable    (scan_en),
    .adapt          (adapt),
    .sweep_start    (history_east_1[70]),
    .pair_start     (history_east_1[69]),
    .pair_index     (history_east_1[68:65]),
    .history_valid  (history_east_1[64]),
    .history_data   (history_east_1[63:0]),
    .param_valid    (param_lane1_in[51]),
    .param_stream   (param_lane1_in[50:48]),
    .param_d        (param_lane1_in[47:16]),
    .param_mu       (param_lane1_in[15:0]),
    .error_valid    (error_lane1_out[40]),
    .error_stream   (error_lane1_out[39:37]),
    .error_band     (error_lane1_out[36:32]),
    .error_value    (error_lane1_out[31:0]),
    .longest_loop   (lane1_longest_loop)
  );

  // LOOP STATUS
  assign longest_loop = (lane1_longest_loop > lane0_longest_loop) ? lane1_longest_loop
                                                                  : lane0_longest_loop;

endmodule
