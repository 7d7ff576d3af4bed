// Reference FIFO check, 64-phase polyphase resampler and slot-4 copy.
module ref_resampler (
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
  input  logic [15:0] write_count,
  input  logic [31:0] rate,
  input  logic        host_coef_enable,
  input  logic        host_coef_write,
  input  logic [9:0]  host_coef_address,
  input  logic [31:0] host_coef_write_data,
  output logic [31:0] host_coef_read_data,
  output logic [15:0] fifo_fill,
  output logic        fifo_recentre,
  output logic        ref_missing
);

  localparam logic [9:0]  FIFO_BASE = 10'h160;
  localparam logic [9:0]  SLOT4_BASE = 10'h2A0;   // transmit half 0, sample 64
  localparam logic [15:0] FIFO_CENTRE = 16'd56;
  localparam logic [5:0]  COPY_LAST = 6'd17;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    DECIDE,
    COPY,
    ZERO,
    PRIME,
    TAPS,
    SUM,
    WRITE,
    FINISH
  } state_t;

  state_t             state;
  logic               gated_clk;
  logic [5:0]         step;
  logic [3:0]         output_index;
  logic               mask_low;
  logic               mask_high;

  // FIFO state
  logic [15:0]        write_held;
  logic [24:0]        phase_step;          // s, below 2**25
  logic [15:0]        position_integer;    // P
  logic [23:0]        position_fraction;
  logic               fraction_carry;
  logic [15:0]        write_previous;
  logic               first_checked;
  logic               recentre_pending;
  logic               missing_hop;
  logic [15:0]        arrived;
  logic [15:0]        recentre_position;
  logic signed [15:0] fill;

  // taps and the sequential multiplier
  logic [4:0]         tap;
  logic [4:0]         cycle;
  logic [4:0]         read_tap;
  logic [6:0]         tap_position;
  logic               sample_high;         // half of the word read for the next tap
  logic               coef_high;
  logic [31:0]        frames_data;
  logic [31:0]        coef_data;
  logic signed [15:0] multiplicand;        // coefficient
  logic signed [16:0] product_high;        // {high, low} holds the sample, then the product
  logic [15:0]        product_low;
  logic signed [17:0] product_addend;
  logic signed [17:0] product_sum;
  logic signed [36:0] product;
  logic signed [36:0] accumulator;
  logic [15:0]        resampled;

  // coefficient memory
  logic               coef_enable;
  logic [9:0]         coef_address;
  logic               engine_owns_coef;
  logic [31:0]        coef_read_data;

  // CLOCK GATE
  // The clock also runs during the engine reset. The simulator applies an asynchronous reset only on an
  // edge, so a reset that is low from time zero reaches these flops through the clock instead.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | done | (state != IDLE) | host_coef_enable | !engine_reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // COEFFICIENT MEMORY
  // The host reaches the macro only while the engine is idle, so the engine takes the pins while busy.
  assign engine_owns_coef = (state != IDLE);

  sram_sp_1024x32 u_coef (
    .clk        (gated_clk),
    .enable     (engine_owns_coef ? coef_enable : host_coef_enable),
    .write      (engine_owns_coef ? 1'b0 : host_coef_write),
    .address    (engine_owns_coef ? coef_address : host_coef_address),
    .write_data (host_coef_write_data),
    .bit_mask   (32'hFFFFFFFF),
    .read_data  (coef_read_data)
  );

  assign host_coef_read_data = coef_read_data;
  assign frames_bit_mask = {{16{mask_high}}, {16{mask_low}}};
  assign fifo_fill = fill;

  // READ DATA REGISTERS
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_data <= '0;
      coef_data <= '0;
    end else begin
      frames_data <= frames_read_data;
      coef_data <= coef_read_data;
    end
  end

  // TAP ADDRESS
  assign read_tap = (state == PRIME) ? 5'd0 : tap + 5'd1;
  assign tap_position = position_integer[6:0] + 7'd97 + {2'b00, read_tap};

  // MULTIPLY STEP: coefficient times sample, LSB first; the sample's sign bit weighs -2**15
  always_comb begin
    if (!product_low[0]) begin
      product_addend = '0;
    end else if (cycle == 5'd16) begin
      product_addend = -18'(multiplicand);
    end else begin
      product_addend = 18'(multiplicand);
    end
  end

  assign product_sum = 18'(product_high) + product_addend;
  assign product = 37'(signed'({product_high, product_low}));

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      state <= IDLE;
      step <= '0;
      output_index <= '0;
      done <= 1'b0;
      fifo_recentre <= 1'b0;
      ref_missing <= 1'b0;
      write_held <= '0;
      phase_step <= '0;
      position_integer <= 16'hFFC8;
      position_fraction <= '0;
      fraction_carry <= 1'b0;
      write_previous <= '0;
      first_checked <= 1'b0;
      recentre_pending <= 1'b0;
      missing_hop <= 1'b0;
      arrived <= '0;
      recentre_position <= '0;
      fill <= '0;
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      coef_enable <= 1'b0;
      coef_address <= '0;
      tap <= '0;
      cycle <= '0;
      sample_high <= 1'b0;
      coef_high <= 1'b0;
      multiplicand <= '0;
      product_high <= '0;
      product_low <= '0;
      accumulator <= '0;
    end else begin
      done <= 1'b0;
      fifo_recentre <= 1'b0;
      ref_missing <= 1'b0;
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      coef_enable <= 1'b0;
      coef_address <= '0;

      case (state)
        IDLE: begin
          if (start) begin
            write_held <= write_count;
            // s = 2**24 + (r >>> 16) needs no adder
            phase_step <= {~rate[31], {8{rate[31]}}, rate[31:16]};
            state <= CHECK;
          end
        end

        CHECK: begin
          arrived <= write_held - write_previous;
          fill <= write_held - position_integer;
          recentre_position <= write_held - FIFO_CENTRE;
          state <= DECIDE;
        end

        DECIDE: begin
          write_previous <= write_held;
          first_checked <= 1'b1;
          if (first_checked && (arrived < 16'd8)) begin
            missing_hop <= 1'b1;
            ref_missing <= 1'b1;
            recentre_pending <= 1'b1;
            position_integer <= recentre_position;
            position_fraction <= '0;
          end else begin
            missing_hop <= 1'b0;
            recentre_pending <= 1'b0;
            if ((fill < 16'sd24) || (fill > 16'sd88) || recentre_pending) begin
              fifo_recentre <= 1'b1;
              position_integer <= recentre_position;
              position_fraction <= '0;
            end
          end
          step <= '0;
          state <= COPY;
        end

        // slot 4: the oldest hop of the reference frame into the transmit half
        COPY: begin
          if (!step[0] && (step < 6'd16)) begin
            frames_enable <= 1'b1;
            frames_address <= {4'b0000, 3'(hop[2:0] + 3'd1), step[3:1]};
          end
          if (step[0] && (step >= 6'd3)) begin
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= SLOT4_BASE + (hop[0] ? 10'd40 : 10'd0) + {7'd0, 3'(step[4:1] - 4'd1)};
            frames_write_data <= frames_data;
            mask_low <= 1'b1;
            mask_high <= 1'b1;
          end
          if (step == COPY_LAST) begin
            step <= '0;
            output_index <= '0;
            state <= missing_hop ? ZERO : PRIME;
          end else begin
            step <= step + 6'd1;
          end
        end

        ZERO: begin
          frames_enable <= 1'b1;
          frames_write <= 1'b1;
          frames_address <= {4'b0000, hop[2:0], step[2:0]};
          mask_low <= 1'b1;
          mask_high <= 1'b1;
          if (step == 6'd7) begin
            state <= FINISH;
          end
          step <= step + 6'd1;
        end

        // read tap 0, whose data is registered three cycles later; the sum starts at the rounding constant
        PRIME: begin
          accumulator <= 37'sd16384;
          product_high <= '0;
          product_low <= '0;
          if (step == 6'd0) begin
            frames_enable <= 1'b1;
            frames_address <= FIFO_BASE + {4'd0, tap_position[6:1]};
            coef_enable <= 1'b1;
            coef_address <= {position_fraction[23:18], 4'd0};
            sample_high <= tap_position[0];
            coef_high <= 1'b0;
          end
          if (step == 6'd2) begin
            tap <= '0;
            cycle <= '0;
            state <= TAPS;
          end
          step <= step + 6'd1;
        end

        // 17 cycles a tap: load the multiplier and add the last product, then 16 multiply steps, with the
        // next tap's reads issued in the first of them
        TAPS: begin
          cycle <= cycle + 5'd1;
          if (cycle == 5'd0) begin
            multiplicand <= coef_high ? coef_data[31:16] : coef_data[15:0];
            product_high <= '0;
            product_low <= sample_high ? frames_data[31:16] : frames_data[15:0];
            accumulator <= accumulator + product;
          end else begin
            product_high <= product_sum[17:1];
            product_low <= {product_sum[0], product_low[15:1]};
          end
          if ((cycle == 5'd1) && (tap != 5'd31)) begin
            frames_enable <= 1'b1;
            frames_address <= FIFO_BASE + {4'd0, tap_position[6:1]};
            coef_enable <= 1'b1;
            coef_address <= {position_fraction[23:18], read_tap[4:1]};
            sample_high <= tap_position[0];
            coef_high <= read_tap[0];
          end

          // advance p by s in two halves, once the last tap has been read
          if ((tap == 5'd31) && (cycle == 5'd2)) begin
            {fraction_carry, position_fraction} <= {1'b0, position_fraction} + {1'b0, phase_step[23:0]};
          end
          if ((tap == 5'd31) && (cycle == 5'd3)) begin
            position_integer <= position_integer + {15'd0, phase_step[24]} + {15'd0, fraction_carry};
          end

          if (cycle == 5'd16) begin
            cycle <= '0;
            tap <= tap + 5'd1;
            if (tap == 5'd31) begin
              state <= SUM;
            end
          end
        end

        SUM: begin
          accumulator <= accumulator + product;
          state <= WRITE;
        end

        WRITE: begin
          frames_enable <= 1'b1;
          frames_write <= 1'b1;
          frames_address <= {4'b0000, hop[2:0], output_index[3:1]};
          frames_write_data <= {resampled, resampled};
          mask_low <= !output_index[0];
          mask_high <= output_index[0];
          step <= '0;
          output_index <= output_index + 4'd1;
          state <= (output_index == 4'd15) ? FINISH : PRIME;
        end

        // the last write is at the macro pins in this cycle
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SATURATE
  always_comb begin
    if (accumulator[36:30] == {7{accumulator[36]}}) begin
      resampled = accumulator[30:15];
    end else if (accumulator[36]) begin
      resampled = 16'h8000;
    end else begin
      resampled = 16'h7FFF;
    end
  end

endmodule
