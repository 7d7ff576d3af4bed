// Formal wrapper that checks the tap macro enables against the lane's clock gate.
module lane_cluster_gate #(
  parameter int LANE = 0
) (
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        adapt,
  input  logic        sweep_start,
  input  logic        pair_start,
  input  logic [3:0]  pair_index,
  input  logic        history_valid,
  input  logic [63:0] history_data,
  input  logic        param_valid,
  input  logic [2:0]  param_stream,
  input  logic [31:0] param_d,
  input  logic [15:0] param_mu
);

  // CLOCK AND RESET
  logic clk;
  logic started;

  formal_clock u_formal_clock (
    .clk     (clk),
    .started (started)
  );

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // LANE
  lane_cluster #(
    .LANE  (LANE),
    .LANES (2)
  ) u_lane_cluster (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .adapt         (adapt),
    .sweep_start   (sweep_start),
    .pair_start    (pair_start),
    .pair_index    (pair_index),
    .history_valid (history_valid),
    .history_data  (history_data),
    .param_valid   (param_valid),
    .param_stream  (param_stream),
    .param_d       (param_d),
    .param_mu      (param_mu),
    .error_valid   (),
    .error_stream  (),
    .error_band    (),
    .error_value   (),
    .longest_loop  ()
  );

  // MACRO ENABLE PINS
  logic       gate_open;
  logic [3:0] macro_enable;

  assign gate_open = u_lane_cluster.u_clock_gate.u_cell.enable_latched;

  if (LANE == 0) begin : g_lane_0
    assign macro_enable = {u_lane_cluster.g_lane_0.u_taps_m1_odd.u_macro.A_MEN,
                           u_lane_cluster.g_lane_0.u_taps_m1_even.u_macro.A_MEN,
                           u_lane_cluster.g_lane_0.u_taps_m0_odd.u_macro.A_MEN,
                           u_lane_cluster.g_lane_0.u_taps_m0_even.u_macro.A_MEN};
  end else begin : g_lane_1
    assign macro_enable = {u_lane_cluster.g_lane_1.u_taps_m3_odd.u_macro.A_MEN,
                           u_lane_cluster.g_lane_1.u_taps_m3_even.u_macro.A_MEN,
                           u_lane_cluster.g_lane_1.u_taps_m2_odd.u_macro.A_MEN,
                           u_lane_cluster.g_lane_1.u_taps_m2_even.u_macro.A_MEN};
  end

  // The macros take clk itself, so each sees its enable at every edge. The check samples the
  // latch and the pins just before the edge, as the macro does.
  always @(posedge clk) begin
    if (!gate_open) begin
      assert (!macro_enable[0]);
      assert (!macro_enable[1]);
      assert (!macro_enable[2]);
      assert (!macro_enable[3]);
    end
  end

endmodule
