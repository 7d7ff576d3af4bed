// Envelope cross-correlation over 64 lags and interpolated delay measurement.
module drift_estimator (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        test_enable,
  input  logic [31:0] hop,
  input  logic [3:0]  hop_mod9,
  input  logic        start,
  output logic        done,
  output logic        frames_enable,
  output logic        frames_write,
  output logic [9:0]  frames_address,
  output logic [31:0] frames_write_data,
  output logic [31:0] frames_bit_mask,
  input  logic [31:0] frames_read_data,
  input  logic [31:0] peak_min,
  output logic        measurement_valid,
  output logic [15:0] measured_delay,
  output logic [5:0]  peak_lag
);

  localparam logic [9:0] MICROPHONE_BASE = 10'h040;
  localparam logic [9:0] LAG_SUM_BASE = 10'h390;
  localparam logic [9:0] ENVELOPE_BASE = 10'h3D0;

  typedef enum logic [2:0] {
    IDLE,
    ENVELOPE,
    LAGS,
    INTERPOLATE,
    DIVIDE,
    FINISH
  } state_t;

  localparam logic [4:0] LAG_LAST = 5'd22;

  state_t             state;
  logic               gated_clk;
  logic [4:0]         step;
  logic [5:0]         lag;
  logic [31:0]        frames_data;
  logic               mask_low;
  logic               mask_high;

  // envelopes and means
  logic               request_valid;
  logic               request_microphone;
  logic [1:0]         word_valid;
  logic [1:0]         word_microphone;
  logic [16:0]        magnitude_low;
  logic [16:0]        magnitude_high;
  logic [17:0]        word_sum;
  logic               word_sum_valid;
  logic               word_sum_microphone;
  logic [19:0]        sum_reference;
  logic [19:0]        sum_microphone;
  logic [15:0]        envelope_reference;
  logic [15:0]        envelope_microphone;
  logic [23:0]        mean_reference;      // Q8
  logic [23:0]        mean_microphone;
  logic signed [24:0] work_reference;      // mean difference, mean step, then centred difference
  logic signed [24:0] work_microphone;
  logic signed [15:0] centred_reference;
  logic signed [15:0] centred_microphone;

  // lag sums
  logic [5:0]         envelope_slot;
  logic signed [15:0] envelope_old;
  logic signed [31:0] leaked;
  logic signed [16:0] product_high;        // sequential multiplier, {high, low}
  logic [15:0]        product_low;
  logic signed [17:0] product_addend;
  logic signed [17:0] product_sum;
  logic signed [32:0] product;
  logic signed [31:0] previous_sum;
  logic signed [31:0] best_sum;
  logic signed [31:0] best_before;
  logic signed [31:0] best_after;
  logic [5:0]         best_lag;
  logic               capture_after;

  // interpolation
  logic               in_range;
  logic               peak_enough;
  logic [33:0]        remainder;           // num, then |num|, then the partial remainder
  logic [33:0]        divisor;             // a + c, then -den
  logic signed [35:0] trial;
  logic [7:0]         quotient;
  logic               numerator_positive;
  logic [3:0]         divide_count;
  logic signed [15:0] fraction;

  // CLOCK GATE
  // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
  // edge, so a reset that is low from time zero reaches these flops through the clock instead.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | done | (state != IDLE) | !engine_reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign frames_bit_mask = {{16{mask_high}}, {16{mask_low}}};

  // READ DATA REGISTER
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_data <= '0;
    end else begin
      frames_data <= frames_read_data;
    end
  end

  // ENVELOPE SUMS
  assign magnitude_low = frames_data[15] ? 17'(-signed'({frames_data[15], frames_data[15:0]})) :
                                           {1'b0, frames_data[15:0]};
  assign magnitude_high = frames_data[31] ? 17'(-signed'({frames_data[31], frames_data[31:16]})) :
                                            {1'b0, frames_data[31:16]};
  assign envelope_reference = sum_reference[19:4];
  assign envelope_microphone = sum_microphone[19:4];

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      word_valid <= '0;
      word_microphone <= '0;
      word_sum <= '0;
      word_sum_valid <= 1'b0;
      word_sum_microphone <= 1'b0;
    end else begin
      word_valid <= {word_valid[0], request_valid};
      word_microphone <= {word_microphone[0], request_microphone};
      word_sum <= {1'b0, magnitude_low} + {1'b0, magnitude_high};
      word_sum_valid <= word_valid[1];
      word_sum_microphone <= word_microphone[1];
    end
  end

  // LAG SUM DATAPATH
  assign envelope_slot = hop[5:0] - lag;
  assign envelope_old = envelope_slot[0] ? frames_data[31:16] : frames_data[15:0];

  // c_m times the old envelope, LSB first; the sign bit of the envelope weighs -2**15
  always_comb begin
    if (!product_low[0]) begin
      product_addend = '0;
    end else if (step == 5'd20) begin
      product_addend = -18'(centred_microphone);
    end else begin
      product_addend = 18'(centred_microphone);
    end
  end

  assign product_sum = 18'(product_high) + product_addend;
  assign product = {product_high, product_low};

  // QUOTIENT LIMIT
  // b is the first largest sum, so a < b and c <= b. The denominator is then negative and |num| <= |den|,
  // so the quotient lies within -128 to 128 and only +128 needs the limit.
  always_comb begin
    if (!in_range) begin
      fraction = '0;
    end else if (numerator_positive) begin
      fraction = -16'(quotient);
    end else begin
      fraction = (quotient > 8'd127) ? 16'sd127 : 16'(quotient);
    end
  end

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      state <= IDLE;
      step <= '0;
      lag <= '0;
      done <= 1'b0;
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      request_valid <= 1'b0;
      request_microphone <= 1'b0;
      sum_reference <= '0;
      sum_microphone <= '0;
      mean_reference <= '0;
      mean_microphone <= '0;
      work_reference <= '0;
      work_microphone <= '0;
      centred_reference <= '0;
      centred_microphone <= '0;
      leaked <= '0;
      product_high <= '0;
      product_low <= '0;
      previous_sum <= '0;
      best_sum <= '0;
      best_before <= '0;
      best_after <= '0;
      best_lag <= '0;
      capture_after <= 1'b0;
      in_range <= 1'b0;
      peak_enough <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      trial <= '0;
      quotient <= '0;
      numerator_positive <= 1'b0;
      divide_count <= '0;
      measurement_valid <= 1'b0;
      measured_delay <= '0;
      peak_lag <= '0;
    end else begin
      done <= 1'b0;
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      request_valid <= 1'b0;
      request_microphone <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            sum_reference <= '0;
            sum_microphone <= '0;
            step <= '0;
            state <= ENVELOPE;
          end
        end

        // reads, sums, means and centred envelopes
        ENVELOPE: begin
          step <= step + 5'd1;
          if (step < 5'd8) begin
            frames_enable <= 1'b1;
            frames_address <= {4'b0000, hop[2:0], step[2:0]};
            request_valid <= 1'b1;
          end else if (step < 5'd16) begin
            frames_enable <= 1'b1;
            frames_address <= MICROPHONE_BASE + {3'b000, hop_mod9, step[2:0]};
            request_valid <= 1'b1;
            request_microphone <= 1'b1;
          end
          if (word_sum_valid) begin
            if (word_sum_microphone) begin
              sum_microphone <= sum_microphone + {2'b00, word_sum};
            end else begin
              sum_reference <= sum_reference + {2'b00, word_sum};
            end
          end
          if (step == 5'd20) begin
            work_reference <= signed'({1'b0, envelope_reference, 8'd0}) - signed'({1'b0, mean_reference});
            work_microphone <= signed'({1'b0, envelope_microphone, 8'd0}) - signed'({1'b0, mean_microphone});
          end
          if (step == 5'd21) begin
            work_reference <= (work_reference + 25'sd16) >>> 5;
            work_microphone <= (work_microphone + 25'sd16) >>> 5;
          end
          if (step == 5'd22) begin
            mean_reference <= mean_reference + 24'(work_reference);
            mean_microphone <= mean_microphone + 24'(work_microphone);
          end
          if (step == 5'd23) begin
            work_reference <= 25'(signed'({1'b0, envelope_reference})) -
                              25'(signed'({1'b0, mean_reference[23:8]}));
            work_microphone <= 25'(signed'({1'b0, envelope_microphone})) -
                               25'(signed'({1'b0, mean_microphone[23:8]}));
          end
          if (step == 5'd24) begin
            // E and M >> 8 both lie within 0 to 32768, so only the upper limit applies
            centred_reference <= (work_reference > 25'sd32767) ? 16'sd32767 : work_reference[15:0];
            centred_microphone <= (work_microphone > 25'sd32767) ? 16'sd32767 : work_microphone[15:0];
          end
          if (step == 5'd25) begin
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= ENVELOPE_BASE + {5'd0, hop[5:1]};
            frames_write_data <= {centred_reference, centred_reference};
            mask_low <= !hop[0];
            mask_high <= hop[0];
            step <= '0;
            lag <= '0;
            state <= LAGS;
          end
        end

        // S[l] = S[l] - (S[l] >>> 6) + ((c_m * c_r(n - l)) >>> 8), 23 cycles a lag
        LAGS: begin
          step <= (step == LAG_LAST) ? 5'd0 : step + 5'd1;
          if (step == 5'd0) begin
            frames_enable <= 1'b1;
            frames_address <= LAG_SUM_BASE + {4'd0, lag};
          end
          if (step == 5'd1) begin
            frames_enable <= 1'b1;
            frames_address <= ENVELOPE_BASE + {5'd0, envelope_slot[5:1]};
          end
          if (step == 5'd3) begin
            leaked <= signed'(frames_data) - (signed'(frames_data) >>> 6);
          end
          if (step == 5'd4) begin
            product_high <= '0;
            product_low <= envelope_old;
          end
          if ((step >= 5'd5) && (step <= 5'd20)) begin
            product_high <= product_sum[17:1];
            product_low <= {product_sum[0], product_low[15:1]};
          end
          if (step == 5'd21) begin
            // S - (S >>> 6) stays within 2**31 - 2**25 and the product term within 2**22, so the sum
            // cannot leave 32 bits and needs no saturation
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= LAG_SUM_BASE + {4'd0, lag};
            frames_write_data <= leaked + 32'(product >>> 8);
            mask_low <= 1'b1;
            mask_high <= 1'b1;
          end
          if (step == LAG_LAST) begin
            // smallest lag with the largest sum, and its neighbours
            if ((lag == 6'd0) || (signed'(frames_write_data) > best_sum)) begin
              best_sum <= frames_write_data;
              best_lag <= lag;
              best_before <= previous_sum;
              capture_after <= 1'b1;
            end else if (capture_after) begin
              best_after <= frames_write_data;
              capture_after <= 1'b0;
            end
            previous_sum <= frames_write_data;
            lag <= lag + 6'd1;
            if (lag == 6'd63) begin
              state <= INTERPOLATE;
            end
          end
        end

        INTERPOLATE: begin
          step <= step + 5'd1;
          if (step == 5'd0) begin
            in_range <= (best_lag != 6'd0) && (best_lag != 6'd63);
            peak_enough <= (best_sum >= signed'(peak_min));
            remainder <= 34'(best_before) - 34'(best_after);
            divisor <= 34'(best_before) + 34'(best_after);
          end
          if (step == 5'd1) begin
            numerator_positive <= !remainder[33] && (remainder != '0);
            remainder <= (remainder ^ {34{remainder[33]}}) + {33'd0, remainder[33]};
            divisor <= (34'(best_sum) <<< 1) - divisor;
            quotient <= '0;
            divide_count <= '0;
            state <= in_range ? DIVIDE : FINISH;
          end
        end

        // |num| * 128 / |den| by restoring division, the integer bit then seven fraction bits, two cycles a bit
        DIVIDE: begin
          divide_count <= divide_count + 4'd1;
          if (!divide_count[0]) begin
            if (divide_count != 4'd0) begin
              remainder <= {remainder[32:0], 1'b0};
            end
            trial <= signed'({2'b00, (divide_count == 4'd0) ? remainder : {remainder[32:0], 1'b0}}) -
                     signed'({2'b00, divisor});
          end else begin
            if (!trial[35]) begin
              remainder <= trial[33:0];
            end
            quotient <= {quotient[6:0], ~trial[35]};
            if (divide_count == 4'd15) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          measurement_valid <= in_range && peak_enough;
          measured_delay <= {2'b00, best_lag, 8'd0} + fraction;
          peak_lag <= best_lag;
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
