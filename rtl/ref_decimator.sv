// Three-to-one low-pass decimator for the 48 kHz reference.
module ref_decimator (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  output logic        decimated_valid,
  output logic [15:0] decimated_sample
);

  localparam int TAPS = 24;

  logic signed [15:0] history [TAPS];   // history[0] newest
  logic [1:0]         input_count;
  logic               mac_active;
  logic [4:0]         tap;
  logic signed [15:0] coefficient;
  logic [3:0]         half_index;

  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [31:0] accumulator;
  logic               accumulator_done;

  // COEFFICIENTS
  assign half_index = (tap < 5'd12) ? tap[3:0] : 4'(5'd23 - tap);

  always_comb begin
    case (half_index)
      4'd0:    coefficient = -16'sd65;
      4'd1:    coefficient = -16'sd19;
      4'd2:    coefficient = 16'sd107;
      4'd3:    coefficient = 16'sd277;
      4'd4:    coefficient = 16'sd254;
      4'd5:    coefficient = -16'sd231;
      4'd6:    coefficient = -16'sd1027;
      4'd7:    coefficient = -16'sd1339;
      4'd8:    coefficient = -16'sd157;
      4'd9:    coefficient = 16'sd2817;
      4'd10:   coefficient = 16'sd6569;
      default: coefficient = 16'sd9198;
    endcase
  end

  // HISTORY
  // The MAC rotates the history once per tap, so after 24 taps it is back in place. Inputs arrive about
  // 1,800 cycles apart, far more than the 28 cycles of one output, so a shift never meets a rotation.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      for (int i = 0; i < TAPS; i++) begin
        history[i] <= '0;
      end
    end else if (sample_valid) begin
      history[0] <= sample;
      for (int i = 1; i < TAPS; i++) begin
        history[i] <= history[i-1];
      end
    end else if (mac_active) begin
      history[TAPS-1] <= history[0];
      for (int i = 0; i < TAPS - 1; i++) begin
        history[i] <= history[i+1];
      end
    end
  end

  // INPUT COUNT AND TAP SEQUENCE
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      input_count <= '0;
      mac_active <= 1'b0;
      tap <= '0;
    end else begin
      if (sample_valid) begin
        if (input_count == 2'd2) begin
          input_count <= '0;
          mac_active <= 1'b1;
          tap <= '0;
        end else begin
          input_count <= input_count + 2'd1;
        end
      end else if (mac_active) begin
        if (tap == 5'(TAPS - 1)) begin
          mac_active <= 1'b0;
        end
        tap <= tap + 5'd1;
      end
    end
  end

  // MULTIPLY
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product <= history[0] * coefficient;
      product_valid <= mac_active && !sample_valid;
      product_first <= (tap == 5'd0);
      product_last <= (tap == 5'(TAPS - 1));
    end
  end

  // ACCUMULATE, starting from the rounding constant
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      accumulator <= '0;
      accumulator_done <= 1'b0;
    end else begin
      if (product_valid) begin
        accumulator <= (product_first ? 32'sd16384 : accumulator) + product;
      end
      accumulator_done <= product_valid && product_last;
    end
  end

  // SATURATE AND OUTPUT
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      decimated_valid <= 1'b0;
      decimated_sample <= '0;
    end else begin
      decimated_valid <= accumulator_done;
      if (accumulator_done) begin
        if (accumulator[31:30] == 2'b01) begin
          decimated_sample <= 16'h7FFF;
        end else if (accumulator[31:30] == 2'b10) begin
          decimated_sample <= 16'h8000;
        end else begin
          decimated_sample <= accumulator[30:15];
        end
      end
    end
  end

endmodule
