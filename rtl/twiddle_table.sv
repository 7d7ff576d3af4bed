// Cosine and sine twiddles of the filterbank, 32767 * cos(pi * a / 64) rounded.
module twiddle_table (
  input  logic [6:0]        index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [6:0]  sine_index;
  logic [5:0]  cosine_fold;
  logic [5:0]  sine_fold;
  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  // QUARTER WAVE
  // The rounded table is exactly symmetric, so one quarter (a = 0 to 32) serves every index.
  function automatic logic [14:0] quarter(input logic [5:0] position);
    case (position)
      6'd0:    quarter = 15'd32767;
      6'd1:    quarter = 15'd32728;
      6'd2:    quarter = 15'd32609;
      6'd3:    quarter = 15'd32412;
      6'd4:    quarter = 15'd32137;
      6'd5:    quarter = 15'd31785;
      6'd6:    quarter = 15'd31356;
      6'd7:    quarter = 15'd30852;
      6'd8:    quarter = 15'd30273;
      6'd9:    quarter = 15'd29621;
      6'd10:   quarter = 15'd28898;
      6'd11:   quarter = 15'd28105;
      6'd12:   quarter = 15'd27245;
      6'd13:   quarter = 15'd26319;
      6'd14:   quarter = 15'd25329;
      6'd15:   quarter = 15'd24279;
      6'd16:   quarter = 15'd23170;
      6'd17:   quarter = 15'd22005;
      6'd18:   quarter = 15'd20787;
      6'd19:   quarter = 15'd19519;
      6'd20:   quarter = 15'd18204;
      6'd21:   quarter = 15'd16846;
      6'd22:   quarter = 15'd15446;
      6'd23:   quarter = 15'd14010;
      6'd24:   quarter = 15'd12539;
      6'd25:   quarter = 15'd11039;
      6'd26:   quarter = 15'd9512;
      6'd27:   quarter = 15'd7962;
      6'd28:   quarter = 15'd6393;
      6'd29:   quarter = 15'd4808;
      6'd30:   quarter = 15'd3212;
      6'd31:   quarter = 15'd1608;
      default: quarter = 15'd0;
    endcase
  endfunction

  // FOLD
  // sin(pi * a / 64) = cos(pi * (a - 32) / 64)
  assign sine_index = index - 7'd32;

  assign cosine_fold = index[5] ? 6'd32 - {1'b0, index[4:0]} : {1'b0, index[4:0]};
  assign sine_fold = sine_index[5] ? 6'd32 - {1'b0, sine_index[4:0]} : {1'b0, sine_index[4:0]};

  assign cosine_negative = index[6] ^ index[5];
  assign sine_negative = sine_index[6] ^ sine_index[5];

  assign cosine_magnitude = {1'b0, quarter(cosine_fold)};
  assign sine_magnitude = {1'b0, quarter(sine_fold)};

  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign sine = sine_negative ? -sine_magnitude : sine_magnitude;

endmodule
