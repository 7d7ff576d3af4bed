module bench_id;
  localparam logic [31:0] ID_VALUE = 32'h4241_0004;
endmodule
