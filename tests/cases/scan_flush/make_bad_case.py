#!/usr/bin/env python3
# Writes a small top with two scan chains and its chain report. Chain 0 is sound (rising and falling
# flops on two trees with a lockup latch). Chain 1 skips its first flop, so it is one cycle short of
# the report, and its scan_out is not held low by test_mode. A spare flop with its inputs tied stands
# outside both chains, as the spares do, and is listed apart. A second report names a flop that the
# netlist lacks, as a report of another layout would.
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

netlist = """module ballarat (clk, rst_n, mic_bclk, mic_fsync, mic_sdin, mic_sdout, ref_bclk, ref_lrclk, ref_sdin,
  spi_sclk, spi_cs_n, spi_mosi, spi_miso, gpio_irq, gpio_status, test_mode, scan_en, scan_in, scan_out);
  input clk, rst_n, mic_bclk, mic_fsync, mic_sdin, ref_bclk, ref_lrclk, ref_sdin, spi_sclk, spi_cs_n, spi_mosi;
  input test_mode, scan_en;
  input [1:0] scan_in;
  output mic_sdout, spi_miso, gpio_irq;
  output [3:0] gpio_status;
  output [1:0] scan_out;
  wire clk_other, clk_other_n, one, q0, l0, q1, q2, p0, p1, p2;
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero_0 (.L_LO(mic_sdout));
  sg13g2_tielo u_zero_1 (.L_LO(spi_miso));
  sg13g2_tielo u_zero_2 (.L_LO(gpio_irq));
  assign gpio_status = 4'b0000;
  sg13g2_buf_1 u_other_tree (.A(clk), .X(clk_other));
  sg13g2_inv_1 u_other_tree_n (.A(clk_other), .Y(clk_other_n));
  sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_dllrq_1 l0_latch (.D(q0), .Q(l0), .RESET_B(one), .GATE_N(clk));
  sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(clk_other), .D(one), .RESET_B(rst_n), .SCD(l0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(clk_other_n), .D(one), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en));
  sg13g2_and2_1 u_out_0 (.A(q2), .B(test_mode), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 g0 (.Q(p0), .CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 g1 (.Q(p1), .CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 g2 (.Q(p2), .CLK(clk), .D(one), .RESET_B(rst_n), .SCD(p1), .SCE(scan_en));
  sg13g2_buf_1 u_out_1 (.A(p2), .X(scan_out[1]));
  wire spare_low, spare_high, spare_q;
  sg13g2_tielo spare_0_0_input_low_0 (.L_LO(spare_low));
  sg13g2_tiehi spare_0_0_input_high_0 (.L_HI(spare_high));
  sg13g2_sdfrbpq_1 spare_0_0_flop_0 (.Q(spare_q), .CLK(spare_low), .D(spare_low), .RESET_B(spare_high), .SCD(spare_low),
    .SCE(spare_low));
endmodule
"""

report = """chain 0 0 f0 u_pad_clk rise
chain 0 lockup l0_latch from u_pad_clk to u_other_tree
chain 0 1 f1 u_other_tree rise
chain 0 2 f2 u_other_tree fall
chain 0 length 3
chain 1 0 g0 u_pad_clk rise
chain 1 1 g1 u_pad_clk rise
chain 1 2 g2 u_pad_clk rise
chain 1 length 3
"""

(out / "bad_netlist.v").write_text(netlist)
(out / "bad_scan_chains.txt").write_text(report)
(out / "unmatched_scan_chains.txt").write_text(report.replace("chain 1 2 g2 ", "chain 1 2 g3 "))
