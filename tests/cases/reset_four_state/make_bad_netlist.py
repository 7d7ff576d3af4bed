#!/usr/bin/env python3
# Writes a small netlist of the top in which gpio_irq comes from a flop whose reset is tied off and
# which holds its own value, so it stays unknown after any reset.
import sys

netlist = """module ballarat (clk, rst_n, mic_bclk, mic_fsync, mic_sdin, mic_sdout, ref_bclk, ref_lrclk, ref_sdin,
  spi_sclk, spi_cs_n, spi_mosi, spi_miso, gpio_irq, gpio_status, test_mode, scan_en, scan_in, scan_out);
  input clk, rst_n, mic_bclk, mic_fsync, mic_sdin, ref_bclk, ref_lrclk, ref_sdin, spi_sclk, spi_cs_n, spi_mosi;
  input test_mode, scan_en;
  input [1:0] scan_in;
  output mic_sdout, spi_miso, gpio_irq;
  output [3:0] gpio_status;
  output [1:0] scan_out;
  wire one, zero, core_cs_n, miso_enable, held, status;
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_cs_n));
  sg13g2_inv_1 u_enable (.A(core_cs_n), .Y(miso_enable));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(zero), .c2p_en(miso_enable));
  sg13g2_dfrbpq_1 u_status (.Q(status), .CLK(clk), .D(one), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_held (.Q(held), .CLK(clk), .D(held), .RESET_B(one));
  sg13g2_IOPadOut16mA u_pad_gpio_irq (.pad(gpio_irq), .c2p(held));
  sg13g2_IOPadOut16mA u_pad_mic_sdout (.pad(mic_sdout), .c2p(zero));
  assign gpio_status = {3'b000, status};
  assign scan_out = 2'b00;
endmodule
"""
with open(sys.argv[1], "w") as out:
    out.write(netlist)
