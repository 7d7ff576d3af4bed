// Smoothed reference band power and normalised step size of every band.
module step_control (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        test_enable,
  input  logic [31:0] hop,
  input  logic [3:0]  hop_mod9,
  input  logic        start,
  output logic        done,
  input  logic [15:0] mu,
  input  logic [31:0] delta,
  output logic        frames_enable,
  output logic        frames_write,
  output logic [9:0]  frames_address,
  output logic [31:0] frames_write_data,
  output logic [31:0] frames_bit_mask,
  input  logic [31:0] frames_read_data
);

  localparam logic [9:0] REFERENCE_BANDS = 10'h2D0;
  localparam logic [9:0] BAND_POWER = 10'h370;
  localparam logic [9:0] STEP_SIZES = 10'h3F0;

  // Steps of one band. Reads go out at READ_BAND and READ_POWER, their data is registered two edges
  // later with no logic in front and taken a cycle after that. Each square takes 16 shift-and-add
  // steps and each of the 16 quotient bits two cycles.
  localparam logic [6:0] READ_BAND = 7'd0;
  localparam logic [6:0] READ_POWER = 7'd1;
  localparam logic [6:0] TAKE_BAND = 7'd3;
  localparam logic [6:0] TAKE_POWER = 7'd4;
  localparam logic [6:0] SQUARE_REAL_FIRST = 7'd5;
  localparam logic [6:0] SQUARE_REAL_LAST = 7'd20;
  localparam logic [6:0] TAKE_REAL = 7'd21;
  localparam logic [6:0] SQUARE_IMAGINARY_FIRST = 7'd22;
  localparam logic [6:0] SQUARE_IMAGINARY_LAST = 7'd37;
  localparam logic [6:0] ADD_SQUARES = 7'd38;
  localparam logic [6:0] DIFFERENCE = 7'd39;
  localparam logic [6:0] SMOOTH = 7'd40;
  localparam logic [6:0] WRITE_POWER = 7'd41;
  localparam logic [6:0] LIMIT = 7'd42;
  localparam logic [6:0] DIVIDE_FIRST = 7'd43;
  localparam logic [6:0] DIVIDE_LAST = 7'd74;
  localparam logic [6:0] WRITE_STEP = 7'd75;
  localparam logic [6:0] BAND_END = 7'd76;

  logic               running;
  logic [4:0]         band;
  logic [6:0]         step;

  logic [31:0]        read_word;
  logic [31:0]        band_value;
  logic [31:0]        power;
  logic signed [15:0] square_operand;
  logic               square_last;
  logic signed [17:0] square_sum;
  logic signed [32:0] band_power;      // pw, then pw - P
  logic [32:0]        denominator;     // P + DELTA
  logic [32:0]        partial;         // x x while squaring, then the division remainder
  logic signed [34:0] trial;
  logic [15:0]        quotient;
  logic               saturated;

  logic signed [32:0] smoothed;
  logic               mask_upper;
  logic               mask_lower;

  assign frames_bit_mask = {{16{mask_upper}}, {16{mask_lower}}};

  // SHIFT-AND-ADD SQUARE
  // x x over the two's complement bits of x: the sign bit, in the last step, subtracts.
  assign square_operand = (step <= TAKE_REAL) ? band_value[15:0] : band_value[31:16];
  assign square_last = (step == SQUARE_REAL_LAST) || (step == SQUARE_IMAGINARY_LAST);
  assign square_sum = !partial[0] ? 18'(signed'(partial[32:16])) :
                      square_last ? 18'(signed'(partial[32:16])) - 18'(square_operand) :
                      18'(signed'(partial[32:16])) + 18'(square_operand);
  assign smoothed = signed'({1'b0, power}) + (band_power >>> 4);

  // SEQUENCE
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      running <= 1'b0;
      band <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        band <= '0;
        step <= READ_BAND;
      end else if (running) begin
        if (step == BAND_END) begin
          step <= READ_BAND;
          band <= band + 5'd1;
          if (band == 5'd31) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          step <= step + 7'd1;
        end
      end
    end
  end

  // PORT A
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_upper <= 1'b0;
      mask_lower <= 1'b0;
    end else begin
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      mask_upper <= 1'b0;
      mask_lower <= 1'b0;
      if (running) begin
        case (step)
          READ_BAND: begin
            frames_enable <= 1'b1;
            frames_address <= REFERENCE_BANDS + 10'(band);
          end
          READ_POWER: begin
            frames_enable <= 1'b1;
            frames_address <= BAND_POWER + 10'(band);
          end
          WRITE_POWER: begin
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= BAND_POWER + 10'(band);
            frames_write_data <= power;
            mask_upper <= 1'b1;
            mask_lower <= 1'b1;
          end
          WRITE_STEP: begin
            frames_enable <= 1'b1;
            frames_write <= 1'b1;
            frames_address <= STEP_SIZES + 10'(band[4:1]);
            frames_write_data <= saturated ? 32'hFFFF_FFFF : {quotient, quotient};
            mask_upper <= band[0];
            mask_lower <= !band[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // POWER AND STEP
  // mu_k = floor(MU 2^19 / (P + DELTA)) is 65535 or more exactly when MU 2^3 >= P + DELTA. Otherwise
  // the dividend's top bits MU 2^3 are already below the denominator and its low 16 bits are zero,
  // so 16 shift-and-subtract steps give the quotient.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      read_word <= '0;
      band_value <= '0;
      power <= '0;
      band_power <= '0;
      denominator <= '0;
      partial <= '0;
      trial <= '0;
      quotient <= '0;
      saturated <= 1'b0;
    end else begin
      read_word <= frames_read_data;
      case (step)
        TAKE_BAND: begin
          band_value <= read_word;
        end
        TAKE_POWER: begin
          power <= read_word;
          partial <= {17'b0, band_value[15:0]};
        end
        TAKE_REAL: begin
          band_power <= {1'b0, partial[31:0]};
          partial <= {17'b0, band_value[31:16]};
        end
        ADD_SQUARES: begin
          band_power <= band_power + signed'({1'b0, partial[31:0]});
        end
        DIFFERENCE: begin
          band_power <= band_power - signed'({1'b0, power});
        end
        SMOOTH: begin
          power <= smoothed[31:0];
        end
        WRITE_POWER: begin
          denominator <= {1'b0, power} + {1'b0, delta};
        end
        LIMIT: begin
          trial <= signed'({16'b0, mu, 3'b000}) - signed'({2'b00, denominator});
          partial <= {14'b0, mu, 3'b000};
          quotient <= '0;
        end
        default: begin
          if ((step >= SQUARE_REAL_FIRST && step <= SQUARE_REAL_LAST) ||
              (step >= SQUARE_IMAGINARY_FIRST && step <= SQUARE_IMAGINARY_LAST)) begin
            partial <= {square_sum, partial[15:1]};
          end
          if (step == DIVIDE_FIRST) begin
            saturated <= !trial[34];
          end
          if (step >= DIVIDE_FIRST && step <= DIVIDE_LAST) begin
            if (step[0] == DIVIDE_FIRST[0]) begin
              trial <= signed'({1'b0, partial, 1'b0}) - signed'({2'b00, denominator});
            end else begin
              if (!trial[34]) begin
                partial <= trial[32:0];
              end else begin
                partial <= {partial[31:0], 1'b0};
              end
              quotient <= {quotient[14:0], !trial[34]};
            end
          end
        end
      endcase
    end
  end

endmodule
