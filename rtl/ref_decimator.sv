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

  // history[23] is the newest sample, x[0]
  logic [15:0]        history [TAPS];
  logic [1:0]         input_count;
  logic               mac_active;
  logic [4:0]         tap;
  logic [3:0]         bit_index;
  logic               rounding;
  logic signed [15:0] coefficient;
  logic [3:0]         half_index;

  logic signed [16:0] term;
  logic               term_valid;
  logic               term_first;
  logic               term_double;
  logic               term_last;
  logic signed [31:0] accumulator;
  logic               accumulator_done;

  // COEFFICIENTS
  // history[0] holds x[23 - tap] at tap step k, and h is symmetric, so the coefficient is h[tap].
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
  // A new sample and a MAC step move the history the same way. The MAC rotates it once per tap, so it is
  // back in place after every bit plane. Inputs arrive about 1,800 cycles apart, far more than the 390
  // cycles of one output, so a sample never meets a rotation.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      for (int i = 0; i < TAPS; i++) begin
        history[i] <= '0;
      end
    end else if (sample_valid || mac_active) begin
      for (int i = 0; i < TAPS - 1; i++) begin
        history[i] <= history[i+1];
      end
      history[TAPS-1] <= sample_valid ? sample : history[0];
    end
  end

  // INPUT COUNT AND MAC SEQUENCE
  // Bit planes run from the sign bit down, taps 0 to 23 within each plane.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      input_count <= '0;
      mac_active <= 1'b0;
      tap <= '0;
      bit_index <= '0;
      rounding <= 1'b0;
    end else begin
      rounding <= 1'b0;
      if (sample_valid) begin
        if (input_count == 2'd2) begin
          input_count <= '0;
          mac_active <= 1'b1;
          tap <= '0;
          bit_index <= 4'd15;
        end else begin
          input_count <= input_count + 2'd1;
        end
      end else if (mac_active) begin
        if (tap == 5'(TAPS - 1)) begin
          tap <= '0;
          bit_index <= bit_index - 4'd1;
          if (bit_index == 4'd0) begin
            mac_active <= 1'b0;
            rounding <= 1'b1;
          end
        end else begin
          tap <= tap + 5'd1;
        end
      end
    end
  end

  // TERM: the coefficient where the bit is set, negated for the sign bit
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      term <= '0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_double <= 1'b0;
      term_last <= 1'b0;
    end else begin
      if (rounding) begin
        term <= 17'sd16384;
      end else if (!history[0][bit_index]) begin
        term <= '0;
      end else if (bit_index == 4'd15) begin
        term <= -17'(coefficient);
      end else begin
        term <= 17'(coefficient);
      end
      term_valid <= (mac_active && !sample_valid) || rounding;
      term_first <= (tap == 5'd0) && (bit_index == 4'd15) && !rounding;
      term_double <= (tap == 5'd0) && !rounding;
      term_last <= rounding;
    end
  end

  // ACCUMULATE: acc = 2 acc + term at the start of each bit plane
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      accumulator <= '0;
      accumulator_done <= 1'b0;
    end else begin
      if (term_valid) begin
        if (term_first) begin
          accumulator <= 32'(term);
        end else if (term_double) begin
          accumulator <= (accumulator <<< 1) + 32'(term);
        end else begin
          accumulator <= accumulator + 32'(term);
        end
      end
      accumulator_done <= term_valid && term_last;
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
