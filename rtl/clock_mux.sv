// Clock select between a functional clock and the scan clock.
module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,       // test_mode
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
