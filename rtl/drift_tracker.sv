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
  input  logic [3:0]  gate,
  input  logic [3:0]  reacquire,
  input  logic        fifo_recentre,
  input  logic        ref_missing,
  output logic [31:0] rate,
  output logic [31:0] delay,
  output logic        tracking,
  output logic        rejected,
  output logic        seeded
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
  logic [6:0]         warm_up_count;     // hops since the engine reset or a reference gap, held at 64
  logic               warm;
  logic signed [23:0] measured_q16;      // D << 8
  logic [3:0]         alpha_held;
  logic [4:0]         rate_shift;        // 24 - BETA
  logic signed [34:0] delay_work;        // difference, innovation, then the delay increment
  logic signed [34:0] rate_work;         // rate decrement, then the new rate before its limit
  logic [4:0]         beta_limited;
  logic [7:0]         rejected_count;    // consecutive rejected hops
  logic [7:0]         reacquire_hops;    // H
  logic               reacquire_due;
  logic [22:0]        innovation_sixteenths; // e >>> 12, in 1/16 hop
  logic               gate_on;
  logic               above_gate;
  logic               below_gate;
  logic               reject;
  logic               gap;
  logic               hop_begin;
  logic               taken;
  logic               seed;
  logic               count_nonzero;
  logic               tracking_kept;

  // CLOCK GATE
  // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
  // edge, so a reset that is low from time zero reaches these flops through the clock instead.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | done | (state != IDLE) | gap | (tracking & reacquire_due) | !engine_reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign beta_limited = (beta < 5'd8) ? 5'd8 : ((beta > 5'd24) ? 5'd24 : beta);
  assign warm = warm_up_count[6];

  // GATE AND REACQUIRE
  // G is GATE x 4096, so |e| > G is decided on e's bits above bit 11. A negative e is compared as ~e = -e - 1,
  // which avoids a negation. The count stays at or below H, at most 128, so it never wraps.
  assign gate_on = (gate != 4'd0);
  assign innovation_sixteenths = delay_work[34:12];
  assign above_gate = !delay_work[34]
                      && ((innovation_sixteenths > 23'(gate))
                          || ((innovation_sixteenths == 23'(gate)) && (delay_work[11:0] != 12'd0)));
  assign below_gate = delay_work[34] && (~innovation_sixteenths >= 23'(gate));
  assign reject = gate_on && (above_gate || below_gate);
  assign reacquire_hops = (reacquire == 4'd0) ? 8'd128 : {1'b0, reacquire, 3'd0};
  assign reacquire_due = (rejected_count >= reacquire_hops);
  assign gap = gate_on && (fifo_recentre || ref_missing);
  assign hop_begin = (state == IDLE) && start;
  assign taken = measurement_valid && track && warm;
  assign seed = hop_begin && taken && !tracking_kept;

  // GATE 0
  // Tracking low with a nonzero count is a seed after rejected hops, made due or pending: the engine reset, a
  // gap and a seed all clear the count. While the hop copy of GATE is 0 such a seed is dropped: the next-state
  // logic reads tracking as kept high, so tracking is set again at the next clocked edge and a measurement
  // then updates as in release 1.1. The count clears at every edge while the copy is 0, and a count of at least
  // H no longer clears tracking. The clock gate and the TRACKING output read the register itself.
  assign count_nonzero = (rejected_count != 8'd0);
  assign tracking_kept = tracking || (!gate_on && count_nonzero);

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
      tracking <= tracking_kept;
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
            end else if (!tracking_kept) begin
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
          if (reject) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= SHIFT;
          end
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

      // A reference gap restarts the warm-up. A gap, or a count of at least H, clears tracking while the
      // tracker is idle, so that the next measurement seeds the delay through the first-measurement path and
      // the delay register keeps release 1.1's logic.
      if (gap) begin
        warm_up_count <= '0;
        tracking <= 1'b0;
      end else if (reacquire_due && gate_on && (state == IDLE) && !start) begin
        tracking <= 1'b0;
      end
    end
  end

  // REJECTED COUNT
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      rejected_count <= '0;
    end else if (gap || seed || !gate_on) begin
      rejected_count <= '0;
    end else if (state == LIMIT) begin
      rejected_count <= reject ? rejected_count + 8'd1 : 8'd0;
    end
  end

  // MEASUREMENT FLAGS
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      rejected <= 1'b0;
      seeded <= 1'b0;
    end else if (hop_begin) begin
      rejected <= 1'b0;
      seeded <= seed;
    end else if (state == LIMIT) begin
      rejected <= reject;
    end
  end

endmodule
