// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,        // holds the reset inactive for scan shift
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;
  logic combined_n;

  assign combined_n = reset_n_in | test_mode;

  always_ff @(posedge clk or negedge combined_n) begin
    if (!combined_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n_out = second_stage | test_mode;

endmodule
