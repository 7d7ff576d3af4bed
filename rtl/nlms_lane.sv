// Complex NLMS filter and tap update datapath shared by four streams in rotation.
module nlms_lane (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0][63:0] read_data,         // read stations, one per stream
  input  logic [63:0]      history_sample,    // band 2k in 31:0, band 2k+1 in 63:32
  input  logic [1:0]       multiply_stream,
  input  logic             multiply_update,
  input  logic             accumulate_first,
  input  logic             error_load,
  input  logic [31:0]      error_d,
  input  logic             step_load,
  input  logic [15:0]      step_mu,
  input  logic             adapt,
  output logic [63:0]      write_data,
  output logic [31:0]      error_value
);

  // SATURATION
  function automatic logic [15:0] saturate_error(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -26'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_step(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] saturate_tap(input logic signed [34:0] value);
    if (value > 35'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (value < -35'sd2147483648) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // MULTIPLY
  logic [3:0][31:0]   step_ring;              // mu e of each stream, head in entry 0
  logic [63:0]        tap_selected;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [63:0]        tap_hold;

  assign tap_selected = read_data[multiply_stream];

  // Filter multiplies the upper half of each tap part by x, update multiplies
  // mu e by the conjugate of x. Both are sums of two 16x16 products.
  assign operand_re = multiply_update ? step_ring[0][15:0] : tap_selected[31:16];
  assign operand_im = multiply_update ? step_ring[0][31:16] : tap_selected[63:48];
  assign sample_re = multiply_stream[0] ? history_sample[47:32] : history_sample[15:0];
  assign sample_im = multiply_stream[0] ? history_sample[63:48] : history_sample[31:16];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_re <= '0;
      product_im <= '0;
      tap_hold <= '0;
    end else begin
      if (multiply_update) begin
        product_re <= 33'(operand_re * sample_re) + 33'(operand_im * sample_im);
        product_im <= 33'(operand_im * sample_re) - 33'(operand_re * sample_im);
      end else begin
        product_re <= 33'(operand_re * sample_re) - 33'(operand_im * sample_im);
        product_im <= 33'(operand_re * sample_im) + 33'(operand_im * sample_re);
      end
      tap_hold <= tap_selected;
    end
  end

  // ACCUMULATE
  logic [3:0][39:0]   accumulator_re;         // one per stream, rotating, head in entry 0
  logic [3:0][39:0]   accumulator_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  // The first tap starts from 2^14, so the error stage rounds with a plain shift.
  assign base_re = accumulate_first ? 40'sd16384 : accumulator_re[3];
  assign base_im = accumulate_first ? 40'sd16384 : accumulator_im[3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else begin
      accumulator_re[0] <= base_re + 40'(product_re);
      accumulator_im[0] <= base_im + 40'(product_im);
      for (int i = 1; i < 4; i++) begin
        accumulator_re[i] <= accumulator_re[i-1];
        accumulator_im[i] <= accumulator_im[i-1];
      end
    end
  end

  // UPDATE
  logic signed [34:0] updated_re;
  logic signed [34:0] updated_im;

  assign updated_re = 35'($signed(tap_hold[31:0])) + (35'(product_re) <<< 1);
  assign updated_im = 35'($signed(tap_hold[63:32])) + (35'(product_im) <<< 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= '0;
    end else begin
      write_data <= {saturate_tap(updated_im), saturate_tap(updated_re)};
    end
  end

  // ERROR
  logic signed [25:0] difference_re;
  logic signed [25:0] difference_im;

  assign difference_re = 26'($signed(error_d[15:0])) - 26'($signed(accumulator_re[0][39:15]));
  assign difference_im = 26'($signed(error_d[31:16])) - 26'($signed(accumulator_im[0][39:15]));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_value <= '0;
    end else if (error_load) begin
      error_value <= {saturate_error(difference_im), saturate_error(difference_re)};
    end
  end

  // STEP
  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;
  logic [31:0]        step_value;

  assign scaled_re = $signed({1'b0, step_mu}) * $signed(error_value[15:0]) + 33'sd2048;
  assign scaled_im = $signed({1'b0, step_mu}) * $signed(error_value[31:16]) + 33'sd2048;
  assign step_value = adapt ? {saturate_step(scaled_im[32:12]), saturate_step(scaled_re[32:12])} : '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_ring <= '0;
    end else begin
      step_ring[0] <= step_load ? step_value : step_ring[3];
      for (int i = 1; i < 4; i++) begin
        step_ring[i] <= step_ring[i-1];
      end
    end
  end

endmodule
