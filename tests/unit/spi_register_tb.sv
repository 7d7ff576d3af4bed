// Unit testbench of spi_port with register_file: frames, every register class, memories and resets.
module spi_register_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 11.428;
  localparam realtime SCLK_PERIOD_DEFAULT = 40.0;
  localparam realtime CHIP_SELECT_GAP = 100.0;
  localparam int MAX_BITS = 8192;

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;

  // register addresses
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] SOFT_RESET = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] FLAGS = 16'h0004;
  localparam logic [15:0] IRQ_MASK = 16'h0005;
  localparam logic [15:0] MU = 16'h0006;
  localparam logic [15:0] DELTA = 16'h0007;
  localparam logic [15:0] TRACK_GAINS = 16'h0008;
  localparam logic [15:0] PEAK_MIN = 16'h0009;
  localparam logic [15:0] HOP_COUNT = 16'h000A;
  localparam logic [15:0] FIFO = 16'h000E;
  localparam logic [15:0] LAG = 16'h000F;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] WINDOW_BASE = 16'h2000;

  // release 1.4, revision 0x04 from the revision cells
  localparam logic [31:0] ID_VALUE = 32'h42410005;

  realtime sclk_period = SCLK_PERIOD_DEFAULT;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_n;
  logic test_mode = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_enable;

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
  logic        engine_soft_reset;
  logic        tdm_soft_reset;
  logic        i2s_soft_reset;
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
  logic        gpio_irq;
  logic [3:0]  gpio_status;

  logic        hop_start = 1'b0;
  logic        busy = 1'b0;
  logic        sweeping = 1'b0;
  logic        ref_present = 1'b0;
  logic        tracking = 1'b0;
  logic        hop_toggle = 1'b0;
  logic [31:0] hop_count = '0;
  logic [31:0] hop_cycles = '0;
  logic [31:0] rate = '0;
  logic [31:0] delay = '0;
  logic [15:0] fifo_fill = '0;
  logic [5:0]  peak_lag = '0;
  logic        lag_valid = 1'b0;
  logic        measurement_rejected = 1'b0;
  logic        measurement_seeded = 1'b0;
  logic        fifo_recentre = 1'b0;
  logic        ref_missing = 1'b0;
  logic        hop_overrun = 1'b0;
  logic        tx_underrun = 1'b0;

  int seed = 1;
  int errors = 0;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // chip reset released in clk as in the core
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  spi_port u_spi (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .sclk            (spi_sclk),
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

  register_file u_registers (
    .clk                    (clk),
    .reset_n                (reset_n),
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
    .lag_valid              (lag_valid),
    .measurement_rejected   (measurement_rejected),
    .measurement_seeded     (measurement_seeded),
    .fifo_recentre          (fifo_recentre),
    .ref_missing            (ref_missing),
    .hop_overrun            (hop_overrun),
    .tx_underrun            (tx_underrun)
  );

  task automatic fail(input string message);
    $display("spi_register: ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endtask

  // MEMORY MODELS
  // Read data follows the edge that takes the read and holds until the next read.
  logic [31:0] coef_memory [1024];
  logic [15:0] window_memory [256];

  always @(posedge clk) begin
    if (host_coef_enable && host_coef_write) begin
      coef_memory[host_coef_address] <= host_coef_write_data;
    end else if (host_coef_enable) begin
      host_coef_read_data <= coef_memory[host_coef_address];
    end
    if (host_window_enable && host_window_write) begin
      window_memory[host_window_address] <= host_window_write_data;
    end else if (host_window_enable) begin
      host_window_read_data <= window_memory[host_window_address];
    end
  end

  // a memory is never enabled while the engine may use it
  always @(posedge clk) begin
    if ((host_coef_enable || host_window_enable) && (run || busy || sweeping || engine_soft_reset)) begin
      fail("memory enabled while the engine may use it");
    end
  end

  // PIN CHECKS
  realtime last_sclk_fall = -1000.0;
  realtime last_chip_select_change = -1000.0;

  always @(negedge spi_sclk) begin
    last_sclk_fall = $realtime;
  end

  always @(posedge spi_cs_n or negedge spi_cs_n) begin
    last_chip_select_change = $realtime;
  end

  always @(posedge spi_cs_n or negedge spi_cs_n or posedge spi_miso_enable or negedge spi_miso_enable) begin
    #0.001;
    if (spi_miso_enable !== ~spi_cs_n) begin
      fail("spi_miso_enable differs from the inverse of spi_cs_n");
    end
  end

  always @(posedge spi_miso or negedge spi_miso) begin
    #0.001;
    if (($realtime - last_sclk_fall > 15.0) && ($realtime - last_chip_select_change > 15.0) && rst_n) begin
      fail($sformatf("spi_miso changed %0.1f ns after a falling edge of spi_sclk, %0.1f ns after spi_cs_n", $realtime - last_sclk_fall, $realtime - last_chip_select_change));
    end
  end

  // SPI MASTER
  // MOSI changes 5 ns after each falling edge at 25 MHz; MISO is taken at each rising edge.
  logic frame_mosi [MAX_BITS];
  logic frame_miso [MAX_BITS];
  logic [31:0] words_out [256];
  logic [31:0] words_in [256];
  realtime     rising_time [MAX_BITS];
  bit          chip_select_early = 1'b0;

  task automatic spi_frame(input int count);
    spi_cs_n = 1'b0;
    spi_mosi = frame_mosi[0];
    #(sclk_period / 2);
    for (int i = 0; i < count; i++) begin
      spi_sclk = 1'b1;
      rising_time[i] = $realtime;
      frame_miso[i] = spi_miso;
      #(sclk_period / 2);
      spi_sclk = 1'b0;
      if (chip_select_early && (i + 1 == count)) begin
        #(1.0);
        break;
      end
      #(sclk_period / 8);
      if (i + 1 < count) begin
        spi_mosi = frame_mosi[i + 1];
      end
      #(sclk_period * 3 / 8);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CHIP_SELECT_GAP);
  endtask

  function automatic void put_bits(input int first, input int width, input logic [31:0] value);
    for (int k = 0; k < width; k++) begin
      frame_mosi[first + k] = value[width - 1 - k];
    end
  endfunction

  function automatic logic [31:0] get_bits(input int first);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[31 - k] = frame_miso[first + k];
    end
    return value;
  endfunction

  // write count words from words_out; cut_bits > 0 ends the frame early
  task automatic spi_write(input logic [15:0] address, input int count, input int cut_bits = 0);
    int length;
    put_bits(0, 8, WRITE);
    put_bits(8, 16, address);
    for (int w = 0; w < count; w++) begin
      put_bits(24 + 32 * w, 32, words_out[w]);
    end
    length = 24 + 32 * count;
    spi_frame((cut_bits > 0) ? cut_bits : length);
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, input int cut_bits = 0);
    int length;
    put_bits(0, 8, READ);
    put_bits(8, 16, address);
    put_bits(24, 8, 0);
    length = 32 + 32 * count;
    for (int b = 32; b < length; b++) begin
      frame_mosi[b] = 1'($urandom);
    end
    spi_frame((cut_bits > 0) ? cut_bits : length);
    for (int b = 0; b < 32; b++) begin
      if (frame_miso[b] !== 1'b0) begin
        fail($sformatf("spi_miso high in bit %0d of a read frame, before the data", b));
      end
    end
    for (int w = 0; w < count; w++) begin
      words_in[w] = get_bits(32 + 32 * w);
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    words_out[0] = value;
    spi_write(address, 1);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    spi_read(address, 1);
    value = words_in[0];
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_word(address, value);
    expect_word(name, value, expected);
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    #(CHIP_SELECT_GAP);
  endtask

  // ENGINE MODEL EVENTS
  // Event requests are taken on the next falling clk edge and held for one
  // cycle. A collision request waits for a host write to FLAGS and fires in
  // the same cycle.
  logic [3:0] event_request = 4'd0;
  logic [3:0] collision_request = 4'd0;
  bit         hop_start_request = 1'b0;
  bit         hop_start_with_write = 1'b0;

  always @(negedge clk) begin
    logic [3:0] fire;
    fire = event_request;
    event_request = 4'd0;
    if ((collision_request != 4'd0) && host_request && host_write && (host_address == FLAGS)) begin
      fire |= collision_request;
      collision_request = 4'd0;
    end
    fifo_recentre = fire[0];
    ref_missing = fire[1];
    hop_overrun = fire[2];
    tx_underrun = fire[3];
    hop_start = hop_start_request;
    hop_start_request = 1'b0;
    if (hop_start_with_write && host_request && host_write) begin
      hop_start = 1'b1;
      hop_start_with_write = 1'b0;
    end
  end

  task automatic pulse_events(input logic [3:0] which);
    @(posedge clk);
    event_request = which;
    repeat (3) @(posedge clk);
  endtask

  task automatic pulse_hop_start();
    @(posedge clk);
    hop_start_request = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // soft reset lengths
  int engine_high = 0;
  int tdm_high = 0;
  int i2s_high = 0;
  int engine_last = 0;
  int tdm_last = 0;
  int i2s_last = 0;

  always @(posedge clk) begin
    engine_high = engine_soft_reset ? engine_high + 1 : 0;
    tdm_high = tdm_soft_reset ? tdm_high + 1 : 0;
    i2s_high = i2s_soft_reset ? i2s_high + 1 : 0;
    if (engine_high != 0) engine_last = engine_high;
    if (tdm_high != 0) tdm_last = tdm_high;
    if (i2s_high != 0) i2s_last = i2s_high;
  end

  // READ FETCH MARGIN
  // The word must be in response_data when the response toggle is taken by
  // the first synchronizer stage at the rising edge of bit 29.
  // Both toggles are looked at on every clk edge, so the figure is rounded up to a clk period.
  realtime request_time = 0.0;
  realtime worst_fetch = 0.0;
  logic    request_previous = 1'b0;
  logic    response_previous = 1'b0;

  always @(posedge clk) begin
    if (u_spi.request_toggle !== request_previous) begin
      request_time = $realtime - CLK_PERIOD;
    end
    if ((u_spi.response_toggle !== response_previous) && !u_spi.request_write && rst_n
        && ($realtime - request_time > worst_fetch)) begin
      worst_fetch = $realtime - request_time;
    end
    request_previous = u_spi.request_toggle;
    response_previous = u_spi.response_toggle;
  end

  // SCENARIOS
  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    int allowed_count;
    int refused_count;
    allowed_count = 0;
    refused_count = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++) begin
      coef_memory[i] = $urandom;
    end
    for (int i = 0; i < 256; i++) begin
      window_memory[i] = 16'($urandom);
    end
    hop_count = 32'h80000001;
    hop_cycles = 32'h0000907F;
    rate = 32'hC0000000;
    delay = 32'hFFFF8000;
    fifo_fill = 16'h8038;
    peak_lag = 6'd63;
    lag_valid = 1'b1;
    measurement_seeded = 1'b1;

    // first frame 100 ns after the chip reset: every register in one burst
    #(200.0);
    rst_n = 1'b1;
    #(CHIP_SELECT_GAP);
    spi_read(ID, 16);
    expect_word("ID", words_in[0], ID_VALUE);
    expect_word("CTRL at reset", words_in[1], 32'h00000006);
    expect_word("SOFT_RESET at reset", words_in[2], 32'h0);
    expect_word("STATUS at reset", words_in[3], 32'h0);
    expect_word("FLAGS at reset", words_in[4], 32'h0);
    expect_word("IRQ_MASK at reset", words_in[5], 32'h0);
    expect_word("MU at reset", words_in[6], 32'h00002000);
    expect_word("DELTA at reset", words_in[7], 32'h00000800);
    expect_word("TRACK_GAINS at reset", words_in[8], 32'h00D41108);
    expect_word("PEAK_MIN at reset", words_in[9], 32'h00001000);
    expect_word("HOP_COUNT", words_in[10], hop_count);
    expect_word("HOP_CYCLES", words_in[11], hop_cycles);
    expect_word("RATE", words_in[12], rate);
    expect_word("DELAY", words_in[13], delay);
    expect_word("FIFO at reset", words_in[14], {16'd0, fifo_fill});
    expect_word("LAG", words_in[15], 32'h0000053F);
    if (adapt !== 1'b1 || track !== 1'b1 || mu !== 16'h2000 || delta !== 32'h800 || alpha !== 5'd8
        || beta !== 5'd17 || gate !== 4'd4 || reacquire !== 4'd13 || peak_min !== 32'h1000 || run !== 1'b0) begin
      fail("engine settings differ from the reset values");
    end
    measurement_seeded = 1'b0;
    measurement_rejected = 1'b1;
    check_register(LAG, 32'h0000033F, "LAG of a rejected measurement");
    measurement_rejected = 1'b0;
    lag_valid = 1'b0;
    check_register(LAG, 32'h0000003F, "LAG of a hop without a valid measurement");
    lag_valid = 1'b1;
    $display("spi_register: reset values done");

    // STATUS and GPIO follow the engine
    busy = 1'b1;
    sweeping = 1'b0;
    ref_present = 1'b1;
    tracking = 1'b0;
    hop_toggle = 1'b1;
    check_register(STATUS, 32'h00000015, "STATUS");
    expect_word("gpio_status", {28'd0, gpio_status}, 32'h0000000D);
    busy = 1'b0;
    sweeping = 1'b1;
    ref_present = 1'b0;
    tracking = 1'b1;
    hop_toggle = 1'b0;
    check_register(STATUS, 32'h0000000A, "STATUS");
    expect_word("gpio_status", {28'd0, gpio_status}, 32'h00000002);
    sweeping = 1'b0;
    tracking = 1'b0;

    // read-write registers, with their stored widths and limits
    write_word(CTRL, 32'hFFFFFFFF);
    check_register(CTRL, 32'h00000007, "CTRL after all ones");
    write_word(CTRL, 32'h00000000);
    check_register(CTRL, 32'h00000000, "CTRL after zero");
    write_word(IRQ_MASK, 32'hFFFFFFFF);
    check_register(IRQ_MASK, 32'h0000001F, "IRQ_MASK");
    write_word(IRQ_MASK, 32'h0);
    write_word(MU, 32'hFFFF8001);
    check_register(MU, 32'h00008001, "MU");
    write_word(DELTA, 32'h0);
    check_register(DELTA, 32'h00000001, "DELTA after a write of 0");
    write_word(DELTA, 32'hFFFFFFFF);
    check_register(DELTA, 32'hFFFFFFFF, "DELTA");
    write_word(TRACK_GAINS, 32'hFFFF0000);
    check_register(TRACK_GAINS, 32'h00FF0800, "TRACK_GAINS after BETA 0");
    write_word(TRACK_GAINS, 32'hFFFFFFFF);
    check_register(TRACK_GAINS, 32'h00FF180F, "TRACK_GAINS after all ones");
    write_word(TRACK_GAINS, 32'h005A0000);
    check_register(TRACK_GAINS, 32'h005A0800, "TRACK_GAINS after GATE 10, REACQUIRE 5");
    write_word(TRACK_GAINS, 32'h00000703);
    check_register(TRACK_GAINS, 32'h00000803, "TRACK_GAINS after BETA 7");
    write_word(TRACK_GAINS, 32'h00001900);
    check_register(TRACK_GAINS, 32'h00001800, "TRACK_GAINS after BETA 25");
    write_word(TRACK_GAINS, 32'h00000805);
    check_register(TRACK_GAINS, 32'h00000805, "TRACK_GAINS after BETA 8");
    write_word(TRACK_GAINS, 32'h00A5180A);
    check_register(TRACK_GAINS, 32'h00A5180A, "TRACK_GAINS after BETA 24, GATE 5, REACQUIRE 10");
    write_word(PEAK_MIN, 32'h80000000);
    check_register(PEAK_MIN, 32'h80000000, "PEAK_MIN");

    // read-only registers ignore writes
    for (int a = 0; a < 16; a++) begin
      if (a == 0 || a == 3 || a >= 10) begin
        read_word(16'(a), expected);
        write_word(16'(a), ~expected);
        check_register(16'(a), expected, $sformatf("read-only register %0d after a write", a));
      end
    end
    $display("spi_register: read-write and read-only registers done");

    // settings reach the engine only at hop_start; a write in the hop_start cycle waits for the next hop
    if (mu !== 16'h2000 || delta !== 32'h800 || peak_min !== 32'h1000 || adapt !== 1'b1 || beta !== 5'd17
        || gate !== 4'd4 || reacquire !== 4'd13) begin
      fail("engine settings changed before hop_start");
    end
    pulse_hop_start();
    if (mu !== 16'h8001 || delta !== 32'hFFFFFFFF || peak_min !== 32'h80000000 || adapt !== 1'b0
        || track !== 1'b0 || alpha !== 5'd10 || beta !== 5'd24 || gate !== 4'd5 || reacquire !== 4'd10) begin
      fail("engine settings not copied at hop_start");
    end
    hop_start_with_write = 1'b1;
    write_word(TRACK_GAINS, 32'h00370805);
    if (gate !== 4'd5 || reacquire !== 4'd10 || alpha !== 5'd10) begin
      fail("a TRACK_GAINS write in the hop_start cycle took effect in that hop");
    end
    pulse_hop_start();
    if (gate !== 4'd7 || reacquire !== 4'd3 || alpha !== 5'd5 || beta !== 5'd8) begin
      fail("a TRACK_GAINS write in the hop_start cycle did not take effect at the next hop");
    end
    hop_start_with_write = 1'b1;
    write_word(MU, 32'h00001234);
    if (mu !== 16'h8001) begin
      fail("a MU write in the hop_start cycle took effect in that hop");
    end
    pulse_hop_start();
    if (mu !== 16'h1234) begin
      fail("a MU write in the hop_start cycle did not take effect at the next hop");
    end
    write_word(CTRL, 32'h00000001);
    if (run !== 1'b1) begin
      fail("RUN does not act at once");
    end
    write_word(CTRL, 32'h00000006);
    $display("spi_register: hop copies done");

    // flags, interrupt mask, write 1 to clear, and set wins over clear
    pulse_events(4'b1111);
    check_register(FLAGS, 32'h0000001E, "FLAGS after four events");
    if (gpio_irq !== 1'b0) begin
      fail("gpio_irq high with every flag masked");
    end
    write_word(IRQ_MASK, 32'h00000004);
    if (gpio_irq !== 1'b1) begin
      fail("gpio_irq low with ref_missing set and unmasked");
    end
    write_word(FLAGS, 32'h00000004);
    check_register(FLAGS, 32'h0000001A, "FLAGS after clearing ref_missing");
    if (gpio_irq !== 1'b0) begin
      fail("gpio_irq high after its flag was cleared");
    end
    collision_request = 4'b0010;
    write_word(FLAGS, 32'h00000004);
    if (collision_request != 4'd0) begin
      fail("collision of event and clear was not arranged");
    end
    check_register(FLAGS, 32'h0000001E, "FLAGS after ref_missing and its clear in one cycle");
    write_word(FLAGS, 32'h0000001F);
    check_register(FLAGS, 32'h00000000, "FLAGS after clearing all");
    write_word(IRQ_MASK, 32'h0);
    $display("spi_register: flags done");

    // recentre count saturates at the top and clears with the engine reset
    for (int i = 0; i < 5; i++) begin
      pulse_events(4'b0001);
    end
    check_register(FIFO, {16'd6, fifo_fill}, "FIFO recentre count after six events");
    force u_registers.recentre_count = 16'hFFFE;
    @(posedge clk);
    release u_registers.recentre_count;
    pulse_events(4'b0001);
    pulse_events(4'b0001);
    check_register(FIFO, {16'hFFFF, fifo_fill}, "FIFO recentre count at saturation");
    write_word(SOFT_RESET, 32'h00000001);
    repeat (100) @(posedge clk);
    check_register(FIFO, {16'd0, fifo_fill}, "FIFO recentre count after the engine reset");
    write_word(FLAGS, 32'h0000001F);

    // soft resets last 96 cycles, read as in progress, and do not cut the frame that writes them
    words_out[0] = 32'h00000007;
    words_out[1] = 32'hFFFFFFFF;
    words_out[2] = 32'h00000000;
    words_out[3] = 32'h00000003;
    spi_write(SOFT_RESET, 4);
    check_register(IRQ_MASK, 32'h00000003, "IRQ_MASK written in the frame that starts the soft resets");
    if (engine_last != 96 || tdm_last != 96 || i2s_last != 96) begin
      fail($sformatf("soft resets lasted %0d, %0d, %0d cycles", engine_last, tdm_last, i2s_last));
    end
    write_word(IRQ_MASK, 32'h0);
    // a reset ends before the next frame can read it at 25 MHz, so its count is held
    write_word(SOFT_RESET, 32'h00000002);
    force u_registers.tdm_count = 7'd50;
    read_word(SOFT_RESET, value);
    release u_registers.tdm_count;
    expect_word("SOFT_RESET in progress", value, 32'h00000002);
    repeat (100) @(posedge clk);
    check_register(SOFT_RESET, 32'h0, "SOFT_RESET after the resets");
    check_register(CTRL, 32'h00000006, "CTRL after soft resets");
    check_register(MU, 32'h00001234, "MU after soft resets");
    $display("spi_register: soft resets done");

    // memories: bursts while the engine is stopped
    for (int w = 0; w < 48; w++) begin
      words_out[w] = $urandom;
    end
    words_out[0] = 32'h80008000;
    words_out[1] = 32'hFFFFFFFF;
    spi_write(COEF_BASE + 16'h03E8, 24);
    spi_write(COEF_BASE, 24);
    for (int w = 0; w < 24; w++) begin
      expect_word($sformatf("coefficient word %0d", w), coef_memory[w], words_out[w]);
      expect_word($sformatf("coefficient word %0d", 1000 + w), coef_memory[1000 + w], words_out[w]);
    end
    spi_read(COEF_BASE + 16'h03E8, 24);
    for (int w = 0; w < 24; w++) begin
      expect_word($sformatf("coefficient word %0d read back", 1000 + w), words_in[w], words_out[w]);
    end
    spi_write(WINDOW_BASE + 16'h00F0, 16);
    for (int w = 0; w < 16; w++) begin
      expect_word($sformatf("window word %0d", 240 + w), {16'd0, window_memory[240 + w]}, {16'd0, words_out[w][15:0]});
    end
    spi_read(WINDOW_BASE + 16'h00F0, 20);
    for (int w = 0; w < 16; w++) begin
      expect_word($sformatf("window word %0d read back", 240 + w), words_in[w], {16'd0, words_out[w][15:0]});
    end
    for (int w = 16; w < 20; w++) begin
      expect_word($sformatf("unmapped word %0d after the window", w), words_in[w], 32'd0);
    end
    check_register(FLAGS, 32'h0, "FLAGS after allowed memory accesses");

    // unmapped addresses read zero and ignore writes
    for (int i = 0; i < 5; i++) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0010 : (i == 1) ? 16'h0FFF : (i == 2) ? 16'h1400 : (i == 3) ? 16'h2100 : 16'hFFFF;
      write_word(address, 32'hFFFFFFFF);
      check_register(address, 32'h0, $sformatf("unmapped address %h", address));
    end
    check_register(ID, ID_VALUE, "ID after unmapped writes");

    // memory access refused while running, busy, sweeping or in the engine reset
    // A host frame cannot reach the engine reset at 25 MHz, so the reset is held by force there.
    for (int reason = 0; reason < 4; reason++) begin
      logic [31:0] kept;
      kept = coef_memory[5];
      if (reason == 0) write_word(CTRL, 32'h00000007);
      if (reason == 1) busy = 1'b1;
      if (reason == 2) sweeping = 1'b1;
      if (reason == 3) force u_registers.engine_soft_reset = 1'b1;
      write_word(COEF_BASE + 16'd5, kept ^ 32'h00FF00FF);
      words_out[0] = 32'hFFFFFFFF;
      spi_write(WINDOW_BASE + 16'd5, 1);
      expect_word($sformatf("coefficient written while refused (%0d)", reason), coef_memory[5], kept);
      if (window_memory[5] == 16'hFFFF) begin
        fail($sformatf("window written while refused (%0d)", reason));
      end
      if (reason != 3) begin
        check_register(FLAGS, 32'h00000001, $sformatf("FLAGS after a refused write (%0d)", reason));
        write_word(FLAGS, 32'h1);
      end
      read_word(COEF_BASE + 16'd5, value);
      expect_word($sformatf("coefficient read while refused (%0d)", reason), value, 32'h0);
      read_word(WINDOW_BASE + 16'd5, value);
      expect_word($sformatf("window read while refused (%0d)", reason), value, 32'h0);
      release u_registers.engine_soft_reset;
      write_word(CTRL, 32'h00000006);
      busy = 1'b0;
      sweeping = 1'b0;
      check_register(FLAGS, 32'h00000001, $sformatf("FLAGS after refused reads (%0d)", reason));
      write_word(FLAGS, 32'h1);
      check_register(FLAGS, 32'h00000000, $sformatf("FLAGS after clearing (%0d)", reason));
    end
    $display("spi_register: memories done");

    // memory write in each cycle around the fall of busy, sweeping and the engine reset
    for (int reason = 0; reason < 3; reason++) begin
      for (int offset = 0; offset < 10; offset++) begin
        bit allowed;
        logic [31:0] target;
        target = $urandom;
        if (reason == 0) busy = 1'b1;
        if (reason == 1) sweeping = 1'b1;
        if (reason == 2) force u_registers.engine_soft_reset = 1'b1;
        fork
          write_word(COEF_BASE + 16'd7, target);
          begin
            // the request reaches clk two or three cycles after the last rising edge
            @(posedge spi_sclk);
            repeat (55) @(posedge spi_sclk);
            repeat (offset) @(posedge clk);
            @(negedge clk);
            busy = 1'b0;
            sweeping = 1'b0;
            release u_registers.engine_soft_reset;
          end
          begin
            while (!host_request) begin
              @(posedge clk);
            end
            allowed = !busy && !sweeping && !engine_soft_reset;
          end
        join
        expect_word($sformatf("coefficient write %0d cycles after release %0d (allowed %0d)", offset, reason, allowed),
                    32'(coef_memory[7] == target), 32'(allowed));
        if (allowed) begin
          allowed_count++;
        end else begin
          refused_count++;
        end
        write_word(FLAGS, 32'h1);
      end
    end
    if (allowed_count < 3 || refused_count < 3) begin
      fail($sformatf("release sweep gave %0d allowed and %0d refused writes", allowed_count, refused_count));
    end
    $display("spi_register: accesses around the engine release done, %0d allowed, %0d refused",
             allowed_count, refused_count);

    // frames cut short, and commands that are not read or write
    write_word(MU, 32'h00000100);
    for (int cut = 1; cut < 56; cut += 3) begin
      words_out[0] = 32'h0000BEEF;
      spi_write(MU, 1, cut);
    end
    check_register(MU, 32'h00000100, "MU after cut frames");
    words_out[0] = 32'h00000111;
    words_out[1] = 32'h00000222;
    spi_write(MU, 2, 24 + 32 + 31);
    check_register(MU, 32'h00000111, "MU after a frame cut in its second word");
    for (int cut = 30; cut < 70; cut += 7) begin
      spi_read(PEAK_MIN, 2, cut);
    end
    check_register(PEAK_MIN, 32'h80000000, "PEAK_MIN read after cut reads");
    for (int i = 0; i < 4; i++) begin
      logic [7:0] command;
      command = (i == 0) ? 8'h00 : (i == 1) ? 8'h01 : (i == 2) ? 8'h0B : 8'hFF;
      put_bits(0, 8, command);
      put_bits(8, 16, MU);
      put_bits(24, 32, 32'h0000DEAD);
      put_bits(56, 24, {WRITE, MU});
      put_bits(80, 32, 32'h0000DEAD);
      spi_frame(112);
      for (int b = 0; b < 112; b++) begin
        if (frame_miso[b] !== 1'b0) begin
          fail($sformatf("spi_miso high in an ignored frame with command %h", command));
          break;
        end
      end
    end
    check_register(MU, 32'h00000111, "MU after frames with other commands");
    $display("spi_register: cut frames and other commands done");

    // chip reset released in the middle of a frame: the rest must not decode, even where the
    // bits after the release form a write to CTRL
    for (int first = 1; first < 100; first += 3) begin
      realtime release_at;
      write_word(CTRL, 32'h00000004);
      for (int b = 0; b < 160; b++) begin
        frame_mosi[b] = 1'($urandom);
      end
      put_bits(first, 24, {WRITE, CTRL});
      put_bits(first + 24, 32, 32'h00000003);
      put_bits(first + 56, 24, {WRITE, CTRL});
      put_bits(first + 80, 32, 32'h00000003);
      // reset_n follows rst_n by two or three clk cycles, so it rises between the edges of
      // bits first - 1 and first; rst_n is low for 1 us, from before the frame if need be
      release_at = sclk_period / 2 + (first - 1) * sclk_period + 2.0;
      if (release_at < 1000.0) begin
        rst_n = 1'b0;
        #(1000.0 - release_at);
      end
      fork
        spi_frame(160);
        begin
          if (release_at >= 1000.0) begin
            #(release_at - 1000.0);
            rst_n = 1'b0;
            #(1000.0);
          end else begin
            #(release_at);
          end
          rst_n = 1'b1;
        end
      join
      check_register(CTRL, 32'h00000006, $sformatf("CTRL after a chip reset released before bit %0d of a frame", first));
    end
    $display("spi_register: chip reset in a frame done");

    // a word completed just before spi_cs_n rises still arrives
    // spi_cs_n rises 1 ns after the last falling edge
    chip_select_early = 1'b1;
    for (int i = 0; i < 8; i++) begin
      words_out[0] = 32'h0000AB00 + i;
      spi_write(MU, 1);
      #(i * 1.7);
    end
    chip_select_early = 1'b0;
    check_register(MU, 32'h0000AB07, "MU written by the last bits of a frame");

    // first frame after the chip reset at the shortest gap, write then read
    chip_reset();
    write_word(PEAK_MIN, 32'h12345678);
    check_register(PEAK_MIN, 32'h12345678, "PEAK_MIN written in the first frame after the chip reset");
    check_register(MU, 32'h00002000, "MU after the chip reset");
    check_register(FLAGS, 32'h0, "FLAGS after the chip reset");

    // a read too fast for the fetch returns zero, never the word fetched before
    // the read of IRQ_MASK leaves DELTA, fetched after its last word, in the port
    check_register(IRQ_MASK, 32'h0, "IRQ_MASK before a fast read");
    sclk_period = 4.0;
    read_word(MU, value);
    sclk_period = SCLK_PERIOD_DEFAULT;
    $display("spi_register: read of MU at 250 MHz returned %h", value);
    if (value != 32'h0 && value != 32'h00002000) begin
      fail($sformatf("read at 250 MHz returned %h", value));
    end

    // fetch margin at 25 MHz
    $display("FIGURE spi_fetch_ns %0.1f", worst_fetch);
    $display("spi_register: worst read fetch %0.1f ns, deadline %0.1f ns, margin %0.2f sclk periods",
             worst_fetch, 6 * SCLK_PERIOD_DEFAULT, (6 * SCLK_PERIOD_DEFAULT - worst_fetch) / SCLK_PERIOD_DEFAULT);
    if (worst_fetch > 6 * SCLK_PERIOD_DEFAULT - 5.0) begin
      fail("read fetch misses the dummy bits at 25 MHz");
    end

    $display("spi_register: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "spi_register: FAIL");
    end
    $display("spi_register: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50ms);
    $fatal(1, "spi_register: watchdog expired");
  end

endmodule
