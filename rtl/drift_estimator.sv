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

  state_t             state;
  logic               gated_clk;
  logic [5:0]         step;
  logic [5:0]         lag;
  logic [31:0]        frames_data;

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
  logic signed [24:0] mean_difference_reference;
  logic signed [24:0] mean_difference_microphone;
  logic signed [19:0] mean_step_reference;
  logic signed [19:0] mean_step_microphone;
  logic signed [16:0] centred_difference_reference;
  logic signed [16:0] centred_difference_microphone;
  logic signed [15:0] centred_reference;
  logic signed [15:0] centred_microphone;

  // lag sums
  logic [5:0]         envelope_slot;
  logic signed [15:0] envelope_old;
  logic signed [31:0] leaked;
  logic signed [31:0] product;
  logic signed [31:0] total;
  logic signed [31:0] previous_sum;
  logic signed [31:0] best_sum;
  logic signed [31:0] best_before;
  logic signed [31:0] best_after;
  logic [5:0]         best_lag;
  logic               capture_after;

  // interpolation
  logic               in_range;
  logic               peak_enough;
  logic signed [32:0] numerator;
  logic signed [32:0] outer_sum;
  logic signed [34:0] denominator;
  logic [32:0]        numerator_magnitude;
  logic [33:0]        denominator_magnitude;
  logic               quotient_negative;
  logic               denominator_zero;
  logic [39:0]        dividend;
  logic [33:0]        remainder;
  logic [34:0]        remainder_shifted;
  logic signed [35:0] trial;
  logic [8:0]         quotient;
  logic               quotient_overflow;
  logic [6:0]         divide_count;
  logic signed [15:0] fraction;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | done | (state != IDLE)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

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

  // QUOTIENT LIMIT
  always_comb begin
    if (!in_range || denominator_zero) begin
      fraction = '0;
    end else if (!quotient_negative) begin
      fraction = (quotient_overflow || quotient > 9'd127) ? 16'sd127 : 16'(quotient);
    end else begin
      fraction = (quotient_overflow || quotient > 9'd128) ? -16'sd128 : -16'(quotient);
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
      frames_bit_mask <= '0;
      request_valid <= 1'b0;
      request_microphone <= 1'b0;
      sum_reference <= '0;
      sum_microphone <= '0;
      mean_reference <= '0;
      mean_microphone <= '0;
      mean_difference_reference <= '0;
      mean_difference_microphone <= '0;
      mean_step_reference <= '0;
      mean_step_microphone <= '0;
      centred_difference_reference <= '0;
      centred_difference_microphone <= '0;
      centred_reference <= '0;
      centred_microphone <= '0;
      leaked <= '0;
      product <= '0;
      total <= '0;
      previous_sum <= '0;
      best_sum <= '0;
      best_before <= '0;
      best_after <= '0;
      best_lag <= '0;
      capture_after <= 1'b0;
      in_range <= 1'b0;
      peak_enough <= 1'b0;
      numerator <= '0;
      outer_sum <= '0;
      denominator <= '0;
      numerator_magnitude <= '0;
      denominator_magnitude <= '0;
      quotient_negative <= 1'b0;
      denominator_zero <= 1'b0;
      dividend <= '0;
      remainder <= '0;
      remainder_shifted <= '0;
      trial <= '0;
      quotient <= '0;
      quotient_overflow <= 1'b0;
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
      frames_bit_mask <= '0;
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
          step <= step + 6'd1;
          if (step < 6'd8) begin
            frames_enable <= 1'b1;
            frames_address <= {4'b0000, hop[2:0], step[2:0]};
            request_valid <= 1'b1;
          end else if (step < 6'd16) begin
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
          if (step == 6'd20) begin
            mean_difference_reference <= signed'({1'b0, envelope_reference, 8'd0}) -
                                         signed'({1'b0, mean_reference});
            mean_difference_microphone <= signed'({1'b0, envelope_microphone, 8'd0}) -
                                          signed'({1'b0, mean_microphone});
          end
          if (step == 6'd21) begin
            mean_step_reference <= 20'((mean_difference_reference + 25'sd16) >>> 5);
            mean_step_microphone <= 20'((mean_difference_microphone + 25'sd16) >>> 5);
          end
          if (step == 6'd22) begin
            mean_reference <= mean_reference + 24'(mean_step_reference);
            mean_microphone <= mean_microphone + 24'(mean_step_microphone);
          end
          if (step == 6'd23) begin
            centred_difference_reference <= signed'({1'b0, envelope_reference}) -
                                            signed'({1'b0, mean_reference[23:8]});
            centred_difference_microphone <= signed'({1'b0, envelope_microphone}) -
                                             signed'({1'b0, mean_microphone[23:8]});
          end
          if (step == 6'd24) begin
            centred_reference <= (centred_difference_reference > 17'sd32767) ? 16'sd32767 :
                                 centred_difference_reference[15:0];
            centred_microphone <= (centred_difference_microphone > 17'sd32767) ? 16'sd32767 :
                                  centred_difference_microphone[15:0];
          end
          if (step == 6'd25) begin
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= ENVELOPE_BASE + {5'd0, hop[5:1]};
            frames_write_data <= {centred_reference, centred_reference};
            frames_bit_mask <= hop[0] ? 32'hFFFF0000 : 32'h0000FFFF;
            step <= '0;
            lag <= '0;
            state <= LAGS;
          end
        end

        // S[l] = sat32(S[l] - (S[l] >>> 6) + ((c_m * c_r(n - l)) >>> 8)), eight cycles a lag
        LAGS: begin
          step <= (step == 6'd7) ? 6'd0 : step + 6'd1;
          case (step[2:0])
            3'd0: begin
              frames_enable <= 1'b1;
              frames_address <= LAG_SUM_BASE + {4'd0, lag};
            end
            3'd1: begin
              frames_enable <= 1'b1;
              frames_address <= ENVELOPE_BASE + {5'd0, envelope_slot[5:1]};
            end
            3'd3: begin
              leaked <= signed'(frames_data) - (signed'(frames_data) >>> 6);
            end
            3'd4: begin
              product <= centred_microphone * envelope_old;
            end
            3'd5: begin
              // S - (S >>> 6) stays within 2**31 - 2**25 and the product term within 2**22, so the sum
              // cannot leave 32 bits and needs no saturation
              total <= leaked + (product >>> 8);
            end
            3'd7: begin
              frames_enable <= 1'b1;
              frames_write <= 1'b1;
              frames_address <= LAG_SUM_BASE + {4'd0, lag};
              frames_write_data <= total;
              frames_bit_mask <= 32'hFFFFFFFF;
              // smallest lag with the largest sum, and its neighbours
              if ((lag == 6'd0) || (total > best_sum)) begin
                best_sum <= total;
                best_lag <= lag;
                best_before <= previous_sum;
                capture_after <= 1'b1;
              end else if (capture_after) begin
                best_after <= total;
                capture_after <= 1'b0;
              end
              previous_sum <= total;
              lag <= lag + 6'd1;
              if (lag == 6'd63) begin
                state <= INTERPOLATE;
              end
            end
            default: begin
            end
          endcase
        end

        INTERPOLATE: begin
          step <= step + 6'd1;
          if (step == 6'd0) begin
            in_range <= (best_lag != 6'd0) && (best_lag != 6'd63);
            peak_enough <= (best_sum >= signed'(peak_min));
            numerator <= 33'(best_before) - 33'(best_after);
            outer_sum <= 33'(best_before) + 33'(best_after);
          end
          if (step == 6'd1) begin
            denominator <= 35'(outer_sum) - (35'(best_sum) <<< 1);
          end
          if (step == 6'd2) begin
            numerator_magnitude <= numerator[32] ? 33'(-numerator) : 33'(numerator);
            denominator_magnitude <= denominator[34] ? 34'(-denominator) : 34'(denominator);
            quotient_negative <= numerator[32] ^ denominator[34];
            denominator_zero <= (denominator == '0);
          end
          if (step == 6'd3) begin
            dividend <= {numerator_magnitude, 7'd0};
            remainder <= '0;
            quotient <= '0;
            quotient_overflow <= 1'b0;
            divide_count <= '0;
            state <= (in_range && !denominator_zero) ? DIVIDE : FINISH;
          end
        end

        // restoring division of |num| * 128 by |den|, one bit in two cycles
        DIVIDE: begin
          divide_count <= divide_count + 7'd1;
          if (!divide_count[0]) begin
            remainder_shifted <= {remainder[33:0], dividend[39]};
            trial <= signed'({1'b0, remainder[33:0], dividend[39]}) - signed'({2'b00, denominator_magnitude});
            dividend <= {dividend[38:0], 1'b0};
          end else begin
            remainder <= trial[35] ? remainder_shifted[33:0] : trial[33:0];
            quotient <= {quotient[7:0], ~trial[35]};
            quotient_overflow <= quotient_overflow | quotient[8];
            if (divide_count == 7'd79) begin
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
