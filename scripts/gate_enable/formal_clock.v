// The SystemVerilog reader has no global clock, so this module is read by the Verilog reader.
module formal_clock (
  output reg clk,
  output reg started
);

  initial clk = 1'b0;
  initial started = 1'b0;

  // one clk phase a step
  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

endmodule
