// Formal wrapper that checks the coefficient macro enable against the resampler's clock gate.
module ref_resampler_gate (
  input  logic        engine_reset_n,
  input  logic        test_enable,
  input  logic [31:0] hop,
  input  logic [3:0]  hop_mod9,
  input  logic        start,
  input  logic [31:0] frames_read_data,
  input  logic [15:0] write_count,
  input  logic [31:0] rate,
  input  logic        host_coef_enable,
  input  logic        host_coef_write,
  input  logic [9:0]  host_coef_address,
  input  logic [31:0] host_coef_write_data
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
      assume (!engine_reset_n);
    end
  end

  // RESAMPLER
  ref_resampler u_ref_resampler (
    .clk                  (clk),
    .engine_reset_n       (engine_reset_n),
    .test_enable          (test_enable),
    .hop                  (hop),
    .hop_mod9             (hop_mod9),
    .start                (start),
    .done                 (),
    .frames_enable        (),
    .frames_write         (),
    .frames_address       (),
    .frames_write_data    (),
    .frames_bit_mask      (),
    .frames_read_data     (frames_read_data),
    .write_count          (write_count),
    .rate                 (rate),
    .host_coef_enable     (host_coef_enable),
    .host_coef_write      (host_coef_write),
    .host_coef_address    (host_coef_address),
    .host_coef_write_data (host_coef_write_data),
    .host_coef_read_data  (),
    .fifo_fill            (),
    .fifo_recentre        (),
    .ref_missing          ()
  );

  // COEFFICIENT MACRO ENABLE PIN
  // Sampled just before each clk edge, as the macro samples it.
  always @(posedge clk) begin
    if (!u_ref_resampler.u_clock_gate.u_cell.enable_latched) begin
      assert (!u_ref_resampler.u_coef.u_macro.A_MEN);
    end
  end

endmodule
