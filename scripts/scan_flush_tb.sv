`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_NS = 50.0;
  localparam int EXTRA_BITS = 256;        // bits compared after the chain is full
  localparam int LOW_CYCLES = 64;         // functional cycles with scan_out watched

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  wire mic_sdout;
  wire spi_miso;
  wire gpio_irq;
  wire [3:0] gpio_status;

  ballarat dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .mic_bclk    (1'b0),
    .mic_fsync   (1'b0),
    .mic_sdin    (1'b0),
    .mic_sdout   (mic_sdout),
    .ref_bclk    (1'b0),
    .ref_lrclk   (1'b0),
    .ref_sdin    (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .gpio_irq    (gpio_irq),
    .gpio_status (gpio_status),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PATTERN
  // One 16-bit LFSR a chain, with different seeds so that the chains can't pass for each other.
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int latency [2];
  int cycles;
  bit sent [2][$];
  int compared [2] = '{0, 0};
  int mismatches [2] = '{0, 0};
  int high_samples = 0;
  logic [15:0] state [2] = '{16'hACE1, 16'h1D2B};

  initial begin
    if (!$value$plusargs("latency0=%d", latency[0]) || !$value$plusargs("latency1=%d", latency[1])) begin
      $display("scan_flush_tb: no +latency0= and +latency1= given");
      $finish;
    end
    cycles = (latency[0] > latency[1] ? latency[0] : latency[1]) + EXTRA_BITS;

    // SHIFT
    // scan_in changes a quarter period after the rising edge, scan_out is read a quarter before the next.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < 2; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < 2; chain++) begin
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - latency[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("scan_flush_tb: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - latency[chain]]);
          end
        end
      end
    end

    // FUNCTIONAL MODE
    test_mode = 1'b0;
    scan_en = 1'b0;
    for (int cycle = 0; cycle < LOW_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      scan_in = 2'(cycle);
      #(PERIOD_NS / 2.0);
      if (scan_out !== 2'b00)
        high_samples++;
    end

    for (int chain = 0; chain < 2; chain++)
      $display("scan_flush_tb: chain %0d latency %0d cycles, %0d bits compared, %0d mismatches", chain,
               latency[chain], compared[chain], mismatches[chain]);
    $display("scan_flush_tb: test_mode low, scan_out not low in %0d of %0d cycles", high_samples, LOW_CYCLES);
    $display("scan_flush_tb: done");
    $finish;
  end

endmodule
