`timescale 1ns/1ps

module error_loop_tb;

  localparam logic [15:0] MU = 16'h06;
  localparam logic [15:0] CTRL = 16'h01;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] WINDOW_BASE = 16'h2000;
  localparam int MAX_FRAMES = 1024;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire mic_bclk;
  wire mic_fsync;
  wire mic_sdin;
  wire mic_sdout;
  wire ref_bclk;
  wire ref_lrclk;
  wire ref_sdin;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire gpio_irq;
  wire [3:0] gpio_status;
  wire [1:0] scan_out;
  logic buses_start = 1'b0;

  pullup (spi_miso);

  ballarat dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mic_bclk    (mic_bclk),
    .mic_fsync   (mic_fsync),
    .mic_sdin    (mic_sdin),
    .mic_sdout   (mic_sdout),
    .ref_bclk    (ref_bclk),
    .ref_lrclk   (ref_lrclk),
    .ref_sdin    (ref_sdin),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .gpio_irq    (gpio_irq),
    .gpio_status (gpio_status),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  tdm_bus u_tdm (
    .start (buses_start),
    .bclk  (mic_bclk),
    .fsync (mic_fsync),
    .sdin  (mic_sdin),
    .sdout (mic_sdout)
  );

  i2s_bus u_i2s (
    .start (buses_start),
    .bclk  (ref_bclk),
    .lrclk (ref_lrclk),
    .sdin  (ref_sdin)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // CASE FILES
  logic [31:0] params [64];
  logic [15:0] mic_in [4 * MAX_FRAMES];
  logic [15:0] ref_in [3 * MAX_FRAMES + 16];
  logic [31:0] coefficients [1024];
  logic [31:0] windows [256];
  real clk_period_ns = 11.428;
  bit clock_ready = 0;

  initial begin
    wait (clock_ready);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // PROBES AT THE TAP MACRO WRAPPERS
  localparam int MACROS = 8;
  int loops [MACROS];
  int longest [MACROS];
  int unclosed [MACROS];

  `define PROBE(INDEX, PATH) \
    error_loop_probe u_probe_``INDEX ( \
      .period_ns (clk_period_ns), \
      .clk       (dut.u_core.PATH.clk), \
      .enable    (dut.u_core.PATH.enable), \
      .write     (dut.u_core.PATH.write), \
      .address   (dut.u_core.PATH.address), \
      .loops     (loops[INDEX]), \
      .longest   (longest[INDEX]), \
      .unclosed  (unclosed[INDEX]) \
    );

  `PROBE(0, u_lane_cluster_0.g_lane_0.u_taps_m0_even)
  `PROBE(1, u_lane_cluster_0.g_lane_0.u_taps_m0_odd)
  `PROBE(2, u_lane_cluster_0.g_lane_0.u_taps_m1_even)
  `PROBE(3, u_lane_cluster_0.g_lane_0.u_taps_m1_odd)
  `PROBE(4, u_lane_cluster_1.g_lane_1.u_taps_m2_even)
  `PROBE(5, u_lane_cluster_1.g_lane_1.u_taps_m2_odd)
  `PROBE(6, u_lane_cluster_1.g_lane_1.u_taps_m3_even)
  `PROBE(7, u_lane_cluster_1.g_lane_1.u_taps_m3_odd)

  localparam string MACRO_NAMES [MACROS] = '{"u_taps_m0_even", "u_taps_m0_odd", "u_taps_m1_even", "u_taps_m1_odd",
                                             "u_taps_m2_even", "u_taps_m2_odd", "u_taps_m3_even", "u_taps_m3_odd"};

  // RUN
  int hops = 4;
  string case_name = "workload";

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  initial begin
    string folder;
    logic [31:0] words[$];
    realtime middle;
    int frames;
    void'($value$plusargs("hops=%d", hops));
    void'($value$plusargs("case=%s", case_name));
    folder = {"tests/cases/", case_name, "/"};
    params[0] = 0;
    $readmemh({folder, "params.hex"}, params);
    if (params[0] == 0 || params[4] == 0) begin
      $display("error_loop_tb: case %s has no params.hex", case_name);
      $finish;
    end
    $readmemh({folder, "mic_in.hex"}, mic_in, 0, 4 * params[0] - 1);
    $readmemh({folder, "ref_in.hex"}, ref_in, 0, params[1] - 1);
    $readmemh("tests/cases/common/coefficients.hex", coefficients);
    $readmemh("tests/cases/common/windows.hex", windows);
    clk_period_ns = params[4] / 1000.0;
    clock_ready = 1;
    frames = params[2] + 16 * hops;
    if (frames > params[0])
      frames = params[0];

    // BUSES
    u_tdm.period_ns = params[5] / 1000.0;
    u_tdm.first_rise_ns = params[6] / 1000.0;
    u_i2s.period_ns = params[7] / 1000.0;
    u_i2s.first_rise_ns = params[8] / 1000.0;
    for (int f = 0; f < frames; f++)
      u_tdm.input_frames.push_back({mic_in[4 * f + 3], mic_in[4 * f + 2], mic_in[4 * f + 1], mic_in[4 * f]});
    for (int k = 0; k < params[1]; k++)
      u_i2s.left_samples.push_back(ref_in[k]);
    u_tdm.framing = 1;
    u_tdm.stop_when_empty = 1;
    u_i2s.framing = 1;
    u_i2s.stop_when_empty = 1;
    buses_start = 1'b1;

    // RESET, MEMORIES, REGISTERS, RUN
    wait_until(params[9]);
    rst_n = 1'b1;
    wait_until(params[9] + 50000.0);
    foreach (coefficients[i])
      words.push_back(coefficients[i]);
    u_spi.write_words(COEF_BASE, words);
    words = {};
    foreach (windows[i])
      words.push_back(windows[i]);
    u_spi.write_words(WINDOW_BASE, words);
    words = {params[13], params[14], params[15], params[16]};
    u_spi.write_words(MU, words);
    middle = (params[10] + params[11]) / 2.0;
    wait_until(middle - u_spi.half_period_ns * (2 * 55 + 1));
    u_spi.write(CTRL, params[12]);

    // the last hop has ended long before the time of a further hop's twelfth frame
    wait_until(u_tdm.first_rise_ns + (256.0 * (params[2] + 16 * hops + 12) + 128.0) * u_tdm.period_ns);
    for (int m = 0; m < MACROS; m++)
      $display("error_loop_tb: %s %0d loops, longest %0d cycles, %0d unclosed", MACRO_NAMES[m], loops[m],
               longest[m], unclosed[m]);
    $display("error_loop_tb: %0d hops run, busy at the end %b", hops, gpio_status[0]);
    $display("error_loop_tb: done");
    $finish;
  end

endmodule

// One tap macro's pins: from the read of a band's last filter tap (127) to the write of its first
// updated tap (0). A read of tap 127 starts a loop, the write of tap 0 of the same pair closes it, and
// the write of tap 127 ends the band without one (that read was the last update read).
module error_loop_probe (
  input  real         period_ns,
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  output int          loops,
  output int          longest,
  output int          unclosed
);

  realtime read_time [16];
  bit pending [16];
  int cycles;

  initial begin
    loops = 0;
    longest = 0;
    unclosed = 0;
    foreach (pending[p])
      pending[p] = 0;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (write === 1'b0 && address[6:0] == 7'd127) begin
        if (pending[address[10:7]])
          unclosed++;
        pending[address[10:7]] = 1;
        read_time[address[10:7]] = $realtime;
      end
      else if (write === 1'b1 && address[6:0] == 7'd0 && pending[address[10:7]]) begin
        cycles = int'(($realtime - read_time[address[10:7]]) / period_ns);
        loops++;
        if (cycles > longest)
          longest = cycles;
        pending[address[10:7]] = 0;
      end
      else if (write === 1'b1 && address[6:0] == 7'd127)
        pending[address[10:7]] = 0;
    end
  end

endmodule
