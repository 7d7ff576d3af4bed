// Smoke testbench of ballarat_core: reset, zero sweep and a few hops on simple serial traffic.
module ballarat_core_smoke_tb;

  localparam realtime CLK_PERIOD = 11.428ns;
  localparam realtime MIC_PERIOD = 244.14ns;
  localparam realtime REF_PERIOD = 325.52ns;
  localparam realtime SPI_PERIOD = 40ns;
  localparam int      HOPS = 4;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_SOFT_RESET = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_FLAGS = 16'h0004;
  localparam logic [15:0] ADDRESS_HOP_COUNT = 16'h000A;
  localparam logic [15:0] ADDRESS_HOP_CYCLES = 16'h000B;
  localparam logic [15:0] ADDRESS_COEFFICIENTS = 16'h1000;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4241_0005;    // release 1.5

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       mic_bclk = 1'b0;
  logic       mic_fsync = 1'b0;
  logic       mic_sdin = 1'b0;
  logic       mic_sdout;
  logic       ref_bclk = 1'b0;
  logic       ref_lrclk = 1'b1;
  logic       ref_sdin = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       spi_miso_enable;
  logic       gpio_irq;
  logic [3:0] gpio_status;
  logic [1:0] scan_out;

  int         failures = 0;
  int         busy_rises = 0;
  int         busy_falls = 0;
  int         toggles = 0;
  int         resumed_toggles = 0;
  int         sdout_ones = 0;
  logic       busy_seen = 1'b0;
  logic       toggle_seen = 1'b0;
  logic [31:0] read_word;
  logic [31:0] hop_count;
  logic [31:0] hop_cycles;
  logic [31:0] flags;
  logic [31:0] window_words [$];
  logic [31:0] coefficient_words [$];

  always #(CLK_PERIOD / 2) clk = ~clk;

  ballarat_core #(
    .LANES (2)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mic_bclk        (mic_bclk),
    .mic_fsync       (mic_fsync),
    .mic_sdin        (mic_sdin),
    .mic_sdout       (mic_sdout),
    .ref_bclk        (ref_bclk),
    .ref_lrclk       (ref_lrclk),
    .ref_sdin        (ref_sdin),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .gpio_irq        (gpio_irq),
    .gpio_status     (gpio_status),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  task automatic fail(input string message);
    $display("ballarat_core_smoke: FAIL %s", message);
    failures++;
  endtask

  // TDM8 MICROPHONE BUS
  // A sine-like ramp per microphone in slots 0 to 3, MSB first after a one-bit frame sync.
  initial begin
    int frame;
    logic [15:0] sample [4];
    frame = 0;
    forever begin
      for (int s = 0; s < 4; s++) begin
        sample[s] = 16'((frame * (97 + 31 * s)) % 8192 - 4096);
      end
      for (int bit_index = -1; bit_index < 255; bit_index++) begin
        #(MIC_PERIOD / 2);
        mic_bclk = 1'b0;
        mic_fsync = (bit_index == -1);
        if (bit_index >= 0 && bit_index < 128 && (bit_index % 32) < 16) begin
          mic_sdin = sample[bit_index / 32][15 - (bit_index % 32)];
        end else begin
          mic_sdin = 1'b0;
        end
        #(MIC_PERIOD / 2);
        mic_bclk = 1'b1;
      end
      frame++;
    end
  end

  // I2S REFERENCE BUS
  initial begin
    int word;
    logic [15:0] left;
    word = 0;
    forever begin
      left = 16'((word * 211) % 16384 - 8192);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        #(REF_PERIOD / 2);
        ref_bclk = 1'b0;
        ref_lrclk = (bit_index >= 32);
        if (bit_index >= 1 && bit_index <= 16) begin
          ref_sdin = left[16 - bit_index];
        end else begin
          ref_sdin = 1'b0;
        end
        #(REF_PERIOD / 2);
        ref_bclk = 1'b1;
      end
      word++;
    end
  end

  // SPI HOST, MODE 0
  task automatic spi_bit(input logic value_out, output logic value_in);
    spi_mosi = value_out;
    #(SPI_PERIOD / 2);
    spi_sclk = 1'b1;
    value_in = spi_miso;
    #(SPI_PERIOD / 2);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;
    logic        ignored;
    frame = {8'h02, address, data};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int i = 55; i >= 0; i--) begin
      spi_bit(frame[i], ignored);
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(4 * SPI_PERIOD);
  endtask

  task automatic spi_write_burst(input logic [15:0] address, input logic [31:0] data [$]);
    logic [23:0] header;
    logic        ignored;
    header = {8'h02, address};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int i = 23; i >= 0; i--) begin
      spi_bit(header[i], ignored);
    end
    foreach (data[w]) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(data[w][i], ignored);
      end
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(4 * SPI_PERIOD);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] header;
    logic        ignored;
    header = {8'h03, address, 8'h00};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int i = 31; i >= 0; i--) begin
      spi_bit(header[i], ignored);
    end
    for (int i = 31; i >= 0; i--) begin
      spi_bit(1'b0, data[i]);
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(4 * SPI_PERIOD);
  endtask

  // MONITORS
  always @(posedge gpio_status[0]) begin
    busy_rises++;
  end

  always @(negedge gpio_status[0]) begin
    busy_falls++;
  end

  always @(gpio_status[3]) begin
    if (rst_n) begin
      toggles++;
      if (!gpio_status[0]) begin
        fail("hop toggle changed while busy was low");
      end
    end
  end

  always @(posedge mic_bclk) begin
    if (mic_sdout === 1'b1) begin
      sdout_ones++;
    end
  end

  // The hop sequencer's own view: every hop start falls in a busy period.
  always @(posedge clk) begin
    if (rst_n && dut.u_hop_sequencer.hop_start && !dut.u_hop_sequencer.busy) begin
      fail("hop_start without busy");
    end
  end

  // SEQUENCE
  initial begin
    #(1us);
    if ($isunknown({mic_sdout, spi_miso_enable, gpio_irq, gpio_status, scan_out})) begin
      fail("outputs unknown during reset");
    end
    rst_n = 1'b1;
    #(2us);
    if ($isunknown({mic_sdout, spi_miso, spi_miso_enable, gpio_irq, gpio_status, scan_out})) begin
      fail("outputs unknown after reset");
    end

    spi_read(ADDRESS_STATUS, read_word);
    if (read_word[1:0] !== 2'b11 || gpio_status[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h and busy is %b during the sweep", read_word, gpio_status[0]));
    end

    spi_read(ADDRESS_ID, read_word);
    $display("ballarat_core_smoke: ID %h", read_word);
    if (read_word !== ID_VALUE) begin
      fail($sformatf("ID reads %h", read_word));
    end

    // the sweep takes about 2,100 cycles (24 us), and memory writes are dropped until it ends
    #(25us);
    spi_read(ADDRESS_STATUS, read_word);
    if (read_word[1:0] !== 2'b00) begin
      fail($sformatf("STATUS reads %h after the sweep", read_word));
    end

    // Short windows and a pass-through resampler, so every path carries signal. Both memories are
    // written in full because the chip never clears them.
    window_words = {};
    for (int i = 0; i < 256; i++) begin
      window_words.push_back((i >= 112 && i < 144) ? 32'h0000_2000 : 32'h0000_0000);
    end
    spi_write_burst(ADDRESS_WINDOW, window_words);
    coefficient_words = {};
    for (int i = 0; i < 1024; i++) begin
      coefficient_words.push_back((i % 16 == 15) ? 32'h7FFF_0000 : 32'h0000_0000);
    end
    spi_write_burst(ADDRESS_COEFFICIENTS, coefficient_words);
    spi_read(ADDRESS_FLAGS, flags);
    if (flags[0] !== 1'b0) begin
      fail("memory write dropped while the engine is stopped");
    end
    spi_write(ADDRESS_CTRL, 32'h0000_0007);

    wait (toggles >= HOPS);
    wait (gpio_status[0] == 1'b0);
    #(2us);

    spi_read(ADDRESS_HOP_COUNT, hop_count);
    spi_read(ADDRESS_HOP_CYCLES, hop_cycles);
    spi_read(ADDRESS_FLAGS, flags);
    $display("ballarat_core_smoke: hops %0d, hop cycles %0d, flags %h, busy periods %0d, sdout ones %0d",
             hop_count, hop_cycles, flags, busy_falls, sdout_ones);
    if (hop_count < HOPS) begin
      fail($sformatf("HOP_COUNT is %0d after %0d hop toggles", hop_count, toggles));
    end
    if (hop_cycles < 32'd16384 || hop_cycles > 32'd60000) begin
      fail($sformatf("HOP_CYCLES is %0d", hop_cycles));
    end
    if (flags[3] !== 1'b0) begin
      fail("hop_overrun flag set");
    end
    if (flags[4] !== 1'b0) begin
      fail("tx_underrun flag set");
    end
    if (busy_falls < HOPS) begin
      fail($sformatf("busy fell %0d times for %0d hops", busy_falls, HOPS));
    end
    if ($isunknown({mic_sdout, spi_miso, spi_miso_enable, gpio_irq, gpio_status, scan_out})) begin
      fail("outputs unknown after the hops");
    end

    if (sdout_ones == 0) begin
      fail("mic_sdout stayed low");
    end

    // engine reset in the middle of a hop: the hop is dropped, the sweep runs again and hops resume
    wait (gpio_status[0] == 1'b1);
    #(100us);
    spi_write(ADDRESS_SOFT_RESET, 32'h0000_0001);
    #(3us);
    spi_read(ADDRESS_STATUS, read_word);
    if (read_word[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after the engine reset, expected sweeping", read_word));
    end
    spi_read(ADDRESS_HOP_COUNT, hop_count);
    if (hop_count !== 32'd0) begin
      fail($sformatf("HOP_COUNT is %0d after the engine reset", hop_count));
    end
    resumed_toggles = toggles;
    wait (toggles >= resumed_toggles + 2);
    wait (gpio_status[0] == 1'b0);
    #(2us);
    spi_read(ADDRESS_HOP_COUNT, hop_count);
    spi_read(ADDRESS_HOP_CYCLES, hop_cycles);
    spi_read(ADDRESS_FLAGS, flags);
    $display("ballarat_core_smoke: after the engine reset hops %0d, hop cycles %0d, flags %h",
             hop_count, hop_cycles, flags);
    if (hop_count !== 32'd2) begin
      fail($sformatf("HOP_COUNT is %0d two hops after the engine reset", hop_count));
    end
    if (hop_cycles < 32'd16384 || hop_cycles > 32'd60000) begin
      fail($sformatf("HOP_CYCLES is %0d after the engine reset", hop_cycles));
    end
    if (flags[4:3] !== 2'b00) begin
      fail("hop_overrun or tx_underrun set after the engine reset");
    end

    if (failures == 0) begin
      $display("ballarat_core_smoke: PASS");
      $finish;
    end else begin
      $fatal(1, "ballarat_core_smoke: %0d failures", failures);
    end
  end

  // time-out
  initial begin
    #(HOPS * 1ms + 8ms);
    $fatal(1, "ballarat_core_smoke: time-out after %0d hop toggles", toggles);
  end

endmodule
