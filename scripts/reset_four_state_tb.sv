`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CLK_NS = 11.428;
  localparam real MIC_BCLK_NS = 244.14;
  localparam real REF_BCLK_NS = 325.52;
  localparam real RESET_NS = 1000.0;
  localparam real WATCH_NS = 80000.0;     // more than one TDM frame and the memory zero sweep

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mic_bclk = 1'b0;
  logic mic_fsync = 1'b0;
  logic mic_sdin = 1'b0;
  logic ref_bclk = 1'b0;
  logic ref_lrclk = 1'b0;
  logic ref_sdin = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire mic_sdout;
  wire spi_miso;
  wire gpio_irq;
  wire [3:0] gpio_status;
  wire [1:0] scan_out;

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

  // the MISO pad's enable, at its pin in the netlist or the RTL
  wire miso_enable = dut.u_pad_spi_miso.c2p_en;

  // CLOCKS AND FRAMES
  always #(CLK_NS / 2.0) clk = ~clk;
  always #(MIC_BCLK_NS / 2.0) mic_bclk = ~mic_bclk;
  always #(REF_BCLK_NS / 2.0) ref_bclk = ~ref_bclk;

  // TDM frame sync every 256 bit clocks and I2S word clock every 32, changed on falling edges
  int mic_count = 0;
  int ref_count = 0;

  always @(negedge mic_bclk) begin
    mic_fsync <= (mic_count % 256 == 255);
    mic_count <= mic_count + 1;
  end

  always @(negedge ref_bclk) begin
    ref_lrclk <= (ref_count % 64 >= 31 && ref_count % 64 != 63);
    ref_count <= ref_count + 1;
  end

  // WATCH
  int samples = 0;
  int unknown = 0;
  int busy_samples = 0;                   // gpio_status[0] high, as in the memory zero sweep
  bit watching = 0;

  task automatic look(input string where);
    logic [9:0] outputs;
    outputs = {mic_sdout, miso_enable, gpio_irq, gpio_status, scan_out, spi_miso};
    samples++;
    if (gpio_status[0] === 1'b1)
      busy_samples++;
    // MISO floats while chip select is high, so its value counts only while it is enabled.
    if ($isunknown(outputs[9:1]) || (miso_enable === 1'b1 && $isunknown(spi_miso))
        || (miso_enable === 1'b0 && spi_miso !== 1'bz)) begin
      unknown++;
      if (unknown <= 10)
        $display("reset_four_state_tb: %.1f ns %s: mic_sdout %b miso enable %b gpio_irq %b gpio_status %b scan_out %b spi_miso %b",
                 $realtime, where, mic_sdout, miso_enable, gpio_irq, gpio_status, scan_out, spi_miso);
    end
  endtask

  always @(posedge clk)
    if (watching)
      look("clk");

  always @(posedge mic_bclk)
    if (watching)
      look("mic_bclk");

  // RESET, THEN A CHIP SELECT WITHOUT CLOCKS
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    watching = 1;
    #(WATCH_NS);
    spi_cs_n = 1'b0;
    #(100.0);
    look("chip select low");
    spi_cs_n = 1'b1;
    #(100.0);
    look("chip select high");
    watching = 0;
    $display("reset_four_state_tb: %0d samples after the release, %0d with an unknown control output",
             samples, unknown);
    $display("reset_four_state_tb: busy high in %0d samples", busy_samples);
    $display("reset_four_state_tb: done");
    $finish;
  end

endmodule
