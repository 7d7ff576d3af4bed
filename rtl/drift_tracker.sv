// Two-state delay and rate tracker that sets the resampler's phase step.
module drift_tracker (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        test_enable,
  input  logic        start,
  output logic        done,
  input  logic        measurement_valid,
  input  logic [15:0] measured_delay,
  input  logic        track,
  input  logic [4:0]  alpha,
  input  logic [4:0]  beta,
  output logic [31:0] rate,
  output logic [31:0] delay,
  output logic        tracking
);

  localparam logic signed [34:0] RATE_HIGH = 35'sd1073741824;
  localparam logic signed [34:0] RATE_LOW = -35'sd1073741824;

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    LIMIT,
    SHIFT,
    ACCUMULATE,
    RATE_CLAMP
  } state_t;

  state_t             state;
  logic               gated_clk;
  logic [6:0]         warm_up_count;     // hops since the engine reset, held at 64
  logic               warm;
  logic signed [23:0] measured_q16;      // D << 8
  logic [3:0]         alpha_held;
  logic [4:0]         rate_shift;        // 24 - BETA
  logic signed [34:0] delay_work;        // difference, innovation, then the delay increment
  logic signed [34:0] rate_work;         // rate decrement, then the new rate before its limit
  logic [4:0]         beta_limited;

  // CLOCK GATE
  // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
  // edge, so a reset that is low from time zero reaches these flops through the clock instead.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | done | (state != IDLE) | !engine_reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign beta_limited = (beta < 5'd8) ? 5'd8 : ((beta > 5'd24) ? 5'd24 : beta);
  assign warm = warm_up_count[6];

  // UPDATE SEQUENCE
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      state <= IDLE;
      done <= 1'b0;
      tracking <= 1'b0;
      warm_up_count <= '0;
      delay <= '0;
      rate <= '0;
      measured_q16 <= '0;
      alpha_held <= '0;
      rate_shift <= '0;
      delay_work <= '0;
      rate_work <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            // no measurement is taken in hops 0 to 63, while the estimator's lag sums fill
            if (!warm) begin
              warm_up_count <= warm_up_count + 7'd1;
            end
            measured_q16 <= {measured_delay, 8'd0};
            alpha_held <= alpha[3:0];
            rate_shift <= 5'd24 - beta_limited;
            if (!(measurement_valid && track && warm)) begin
              done <= 1'b1;
            end else if (!tracking) begin
              // first measurement seeds the delay and leaves the rate
              delay <= {{8{measured_delay[15]}}, measured_delay, 8'd0};
              tracking <= 1'b1;
              done <= 1'b1;
            end else begin
              state <= DIFFERENCE;
            end
          end
        end

        DIFFERENCE: begin
          delay_work <= 35'(measured_q16) - 35'(signed'(delay));
          state <= LIMIT;
        end

        LIMIT: begin
          if (delay_work > 35'sd131071) begin
            delay_work <= 35'sd131071;
          end else if (delay_work < -35'sd131072) begin
            delay_work <= -35'sd131072;
          end
          state <= SHIFT;
        end

        SHIFT: begin
          // the innovation fits in 18 bits, so the shifters take only those
          delay_work <= 35'(signed'(delay_work[17:0])) >>> alpha_held;
          rate_work <= 35'(signed'(delay_work[17:0])) <<< rate_shift;
          state <= ACCUMULATE;
        end

        ACCUMULATE: begin
          delay <= delay + delay_work[31:0];
          rate_work <= 35'(signed'(rate)) - rate_work;
          state <= RATE_CLAMP;
        end

        RATE_CLAMP: begin
          if (rate_work > RATE_HIGH) begin
            rate <= 32'(RATE_HIGH);
          end else if (rate_work < RATE_LOW) begin
            rate <= 32'(RATE_LOW);
          end else begin
            rate <= rate_work[31:0];
          end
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
