// Pad ring top of Ballarat-AEC around the core.
module ballarat (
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
  output logic       gpio_irq,
  output logic [3:0] gpio_status,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // CORE SIDE OF THE PADS
  logic core_clk;
  logic core_rst_n;
  logic core_mic_bclk;
  logic core_mic_fsync;
  logic core_mic_sdin;
  logic core_mic_sdout;
  logic core_ref_bclk;
  logic core_ref_lrclk;
  logic core_ref_sdin;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_spi_miso;
  logic core_gpio_irq;
  logic [3:0] core_gpio_status;
  logic core_test_mode;
  logic core_scan_en;
  logic [1:0] core_scan_in;
  logic [1:0] core_scan_out;
  logic spi_miso_enable;

  // CORE
  ballarat_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mic_bclk        (core_mic_bclk),
    .mic_fsync       (core_mic_fsync),
    .mic_sdin        (core_mic_sdin),
    .mic_sdout       (core_mic_sdout),
    .ref_bclk        (core_ref_bclk),
    .ref_lrclk       (core_ref_lrclk),
    .ref_sdin        (core_ref_sdin),
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .gpio_irq        (core_gpio_irq),
    .gpio_status     (core_gpio_status),
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .scan_in         (core_scan_in),
    .scan_out        (core_scan_out)
  );

  // NORTH PADS, WEST TO EAST
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIn u_pad_ref_sdin (.pad(ref_sdin), .p2c(core_ref_sdin));
  (* keep *) sg13g2_IOPadIn u_pad_ref_lrclk (.pad(ref_lrclk), .p2c(core_ref_lrclk));
  (* keep *) sg13g2_IOPadIn u_pad_ref_bclk (.pad(ref_bclk), .p2c(core_ref_bclk));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_mic_sdout (.pad(mic_sdout), .c2p(core_mic_sdout));
  (* keep *) sg13g2_IOPadIn u_pad_mic_sdin (.pad(mic_sdin), .p2c(core_mic_sdin));
  (* keep *) sg13g2_IOPadIn u_pad_mic_fsync (.pad(mic_fsync), .p2c(core_mic_fsync));
  (* keep *) sg13g2_IOPadIn u_pad_mic_bclk (.pad(mic_bclk), .p2c(core_mic_bclk));
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(spi_miso_enable));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();

  // SOUTH PADS, WEST TO EAST
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_gpio_irq (.pad(gpio_irq), .c2p(core_gpio_irq));
  (* keep *) sg13g2_IOPadOut16mA u_pad_gpio_status_0 (.pad(gpio_status[0]), .c2p(core_gpio_status[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_gpio_status_1 (.pad(gpio_status[1]), .c2p(core_gpio_status[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_gpio_status_2 (.pad(gpio_status[2]), .c2p(core_gpio_status[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_gpio_status_3 (.pad(gpio_status[3]), .c2p(core_gpio_status[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

endmodule
