// Odd-stacked DFT filterbank: band analysis of five channels and synthesis of four with overlap-add.
module filterbank (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        test_enable,
  input  logic [31:0] hop,
  input  logic [3:0]  hop_mod9,
  input  logic        start_analysis,
  output logic        done_analysis,
  input  logic        start_synthesis,
  output logic        done_synthesis,
  output logic        frames_enable,
  output logic        frames_write,
  output logic [9:0]  frames_address,
  output logic [31:0] frames_write_data,
  output logic [31:0] frames_bit_mask,
  input  logic [31:0] frames_read_data,
  input  logic        host_window_enable,
  input  logic        host_window_write,
  input  logic [7:0]  host_window_address,
  input  logic [15:0] host_window_write_data,
  output logic [15:0] host_window_read_data
);

  // Analysis runs 80 passes (5 channels x 16 band pairs) of 130 slots. Slots 0 to 127 read the window
  // samples s[j], s[j+64], s[64-j] and s[128-j] for j = 0 to 31 (s[32] and s[96] for j = 0), slots 128
  // and 129 write the two bands of the previous pass. The tail pass only writes.
  localparam int ANALYSIS_PASSES = 80;
  localparam int ANALYSIS_LAST_SLOT = 129;
  localparam int ANALYSIS_TAIL_START = 108;

  // The twiddle products of pair j run 11 cycles after its first window read, once v[j] and v[64-j]
  // are formed, on a second counter that repeats the first. The counter runs one cycle earlier still,
  // because its decode is registered before the twiddle lookup.
  localparam logic [3:0] TWIDDLE_DELAY = 4'd10;

  // Synthesis runs 258 periods (4 microphones x 64 m, plus two to drain) of 36 slots: 32 error reads
  // for z[m], two overlap reads for m - 1 and two writes for m - 2.
  localparam int SYNTHESIS_LAST_PERIOD = 257;
  localparam int SYNTHESIS_LAST_SLOT = 35;

  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  localparam logic [9:0] MICROPHONE_FRAMES = 10'h040;
  localparam logic [9:0] OVERLAP_BUFFERS = 10'h1A0;
  localparam logic [9:0] TRANSMIT_BUFFER = 10'h280;
  localparam logic [9:0] BAND_VALUES = 10'h2D0;
  localparam logic [9:0] ERROR_BANDS = 10'h2F0;

  typedef struct packed {
    logic       window_valid;      // product on the window multiplier
    logic       error_valid;       // error band products (synthesis)
    logic       phase;             // u[m+64] in analysis, g[i+64] in synthesis
    logic       second;            // v[64-j] in analysis
    logic       half;              // sample in bits 31:16 of the word
    logic       overlap_valid;     // overlap-add word read
    logic       first;
    logic       last;
    logic [6:0] twiddle;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] sum;               // {band, imaginary}
    logic       first;
    logic       last;
  } product_t;

  logic               gated_clk;
  logic               clock_enable;

  logic               analysis_running;
  logic               synthesis_running;
  logic               issuing;
  logic [1:0]         drain_count;
  logic [6:0]         pass_count;
  logic [8:0]         period_count;
  logic [7:0]         slot_count;

  logic               twiddle_running;
  logic [3:0]         twiddle_delay;
  logic [6:0]         twiddle_pass;
  logic [7:0]         twiddle_slot;

  logic [2:0]         reference_block;   // (n + 1) mod 8
  logic [3:0]         microphone_block;  // (n + 2) mod 9
  logic [2:0]         overlap_block;     // n mod 7
  logic               transmit_half;     // n mod 2

  logic               next_frames_enable;
  logic               next_frames_write;
  logic [9:0]         next_frames_address;
  logic [31:0]        next_frames_write_data;
  logic [1:0]         next_frames_halves;
  logic               next_window_enable;
  logic [7:0]         next_window_address;
  operation_t         next_operation;
  logic [1:0]         frames_halves;

  logic               window_enable;
  logic [7:0]         window_address;
  logic [15:0]        window_read_data;

  operation_t         operation [8];
  product_t           product_tag [1:4];

  logic [31:0]        frames_word;
  logic [15:0]        window_word;
  logic signed [15:0] window_sample;
  logic signed [15:0] window_coefficient;
  logic signed [31:0] window_product;
  logic signed [16:0] rounded;
  logic signed [16:0] rounded_previous;
  logic signed [17:0] folded;            // v[j], then v[64-j]
  logic signed [17:0] folded_first;      // v[j] beside v[64-j]
  logic signed [18:0] fold_difference;   // v[j] - v[64-j]
  logic signed [18:0] fold_sum;          // v[j] + v[64-j]
  logic signed [15:0] overlap_sample [3:5];
  logic signed [15:0] time_sample;       // z[m]

  logic [6:0]         twiddle_index;
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;
  logic signed [18:0] dft_sample;
  logic signed [15:0] dft_twiddle;
  logic signed [34:0] dft_product;
  logic signed [34:0] product_difference;
  logic signed [39:0] accumulator [4];
  logic signed [25:0] round_value;
  logic [31:0]        band_result [2];

  // HELPERS
  function automatic logic [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -26'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // 8 is 1 mod 7, so the octal digits of the hop number add up to the same remainder.
  function automatic logic [2:0] modulo7(input logic [31:0] value);
    logic [32:0] extended;
    logic [6:0]  digits;
    logic [4:0]  fold;
    logic [3:0]  remainder;
    extended = {1'b0, value};
    digits = '0;
    for (int i = 0; i < 11; i++) begin
      digits = digits + 7'(extended[3 * i +: 3]);
    end
    fold = 5'(digits[2:0]) + 5'(digits[6:3]);
    remainder = 4'(fold[2:0]) + 4'(fold[4:3]);
    modulo7 = (remainder >= 4'd7) ? 3'(remainder - 4'd7) : remainder[2:0];
  endfunction

  function automatic logic [9:0] overlap_address(input logic [1:0] microphone, input logic [2:0] block,
                                                 input logic [6:0] index);
    logic [7:0] position;
    logic [7:0] base;
    position = {1'b0, block, 4'b0000} + {1'b0, index};
    if (position >= 8'd112) begin
      position = position - 8'd112;
    end
    case (microphone)
      2'd0:    base = 8'd0;
      2'd1:    base = 8'd56;
      2'd2:    base = 8'd112;
      default: base = 8'd168;
    endcase
    overlap_address = OVERLAP_BUFFERS + 10'(base) + 10'(position[7:1]);
  endfunction

  // CLOCK GATE
  // The gate also opens during the reset, so that a simulator that applies an
  // asynchronous reset only at an edge still clears the gated flops.
  assign clock_enable = start_analysis | start_synthesis | analysis_running | synthesis_running |
                        done_analysis | done_synthesis | !engine_reset_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // WINDOW MEMORY
  // The host reaches the window only while the engine is stopped, when the engine side is idle.
  sram_sp_256x16 u_window (
    .clk        (clk),
    .enable     (window_enable | host_window_enable),
    .write      (window_enable ? 1'b0 : host_window_write),
    .address    (window_enable ? window_address : host_window_address),
    .write_data (host_window_write_data),
    .bit_mask   (16'hFFFF),
    .read_data  (window_read_data)
  );

  assign host_window_read_data = window_read_data;

  // PHASE CONTROL
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      analysis_running <= 1'b0;
      synthesis_running <= 1'b0;
      issuing <= 1'b0;
      drain_count <= '0;
      pass_count <= '0;
      period_count <= '0;
      slot_count <= '0;
      done_analysis <= 1'b0;
      done_synthesis <= 1'b0;
      reference_block <= '0;
      microphone_block <= '0;
      overlap_block <= '0;
      transmit_half <= 1'b0;
    end else begin
      done_analysis <= 1'b0;
      done_synthesis <= 1'b0;

      if (start_analysis) begin
        analysis_running <= 1'b1;
        issuing <= 1'b1;
        pass_count <= '0;
        slot_count <= '0;
        reference_block <= hop[2:0] + 3'd1;
        microphone_block <= (hop_mod9 >= 4'd7) ? hop_mod9 - 4'd7 : hop_mod9 + 4'd2;
      end else if (start_synthesis) begin
        synthesis_running <= 1'b1;
        issuing <= 1'b1;
        period_count <= '0;
        slot_count <= '0;
        overlap_block <= modulo7(hop);
        transmit_half <= hop[0];
      end else if (issuing && analysis_running) begin
        if (slot_count == 8'(ANALYSIS_LAST_SLOT)) begin
          if (pass_count == 7'(ANALYSIS_PASSES)) begin
            issuing <= 1'b0;
            drain_count <= DRAIN_CYCLES;
          end else begin
            pass_count <= pass_count + 7'd1;
            slot_count <= (pass_count == 7'(ANALYSIS_PASSES - 1)) ? 8'(ANALYSIS_TAIL_START) : 8'd0;
          end
        end else begin
          slot_count <= slot_count + 8'd1;
        end
      end else if (issuing && synthesis_running) begin
        if (slot_count == 8'(SYNTHESIS_LAST_SLOT)) begin
          slot_count <= '0;
          if (period_count == 9'(SYNTHESIS_LAST_PERIOD)) begin
            issuing <= 1'b0;
            drain_count <= DRAIN_CYCLES;
          end else begin
            period_count <= period_count + 9'd1;
          end
        end else begin
          slot_count <= slot_count + 8'd1;
        end
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
        if (drain_count == 2'd1) begin
          analysis_running <= 1'b0;
          synthesis_running <= 1'b0;
          done_analysis <= analysis_running;
          done_synthesis <= synthesis_running;
        end
      end
    end
  end

  // TWIDDLE COUNTER
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      twiddle_running <= 1'b0;
      twiddle_delay <= '0;
      twiddle_pass <= '0;
      twiddle_slot <= '0;
    end else begin
      if (start_analysis) begin
        twiddle_delay <= TWIDDLE_DELAY;
      end else if (twiddle_delay != 4'd0) begin
        twiddle_delay <= twiddle_delay - 4'd1;
        if (twiddle_delay == 4'd1) begin
          twiddle_running <= 1'b1;
          twiddle_pass <= '0;
          twiddle_slot <= '0;
        end
      end else if (twiddle_running) begin
        if (twiddle_slot == 8'(ANALYSIS_LAST_SLOT)) begin
          twiddle_slot <= '0;
          twiddle_pass <= twiddle_pass + 7'd1;
          if (twiddle_pass == 7'(ANALYSIS_PASSES - 1)) begin
            twiddle_running <= 1'b0;
          end
        end else begin
          twiddle_slot <= twiddle_slot + 8'd1;
        end
      end
    end
  end

  // ISSUE DECODE
  logic [2:0]  analysis_channel;
  logic [4:0]  analysis_pair;
  logic [5:0]  analysis_m;
  logic [6:0]  analysis_index;
  logic [6:0]  reference_position;
  logic [7:0]  microphone_sum;
  logic [7:0]  microphone_position;
  logic [9:0]  microphone_base;
  logic [6:0]  previous_pass;

  logic [5:0]  synthesis_m;
  logic [1:0]  synthesis_microphone;
  logic [5:0]  synthesis_odd;
  logic [11:0] synthesis_twiddle;
  logic [8:0]  read_period;
  logic [8:0]  write_period;
  logic [6:0]  overlap_index;
  logic [6:0]  write_index;

  // window sample of slot 4j + q: m = j, 64 - j (32 for j = 0), plus 64 for odd q
  assign analysis_channel = pass_count[6:4];
  assign analysis_pair = slot_count[6:2];
  assign analysis_m = !slot_count[1] ? {1'b0, analysis_pair} :
                      (analysis_pair == 5'd0) ? 6'd32 : 6'd0 - {1'b0, analysis_pair};
  assign analysis_index = {slot_count[0], analysis_m};
  assign reference_position = {reference_block, 4'b0000} + analysis_index;
  assign microphone_sum = {microphone_block, 4'b0000} + {1'b0, analysis_index};
  assign microphone_position = (microphone_sum >= 8'd144) ? microphone_sum - 8'd144 : microphone_sum;
  assign previous_pass = pass_count - 7'd1;

  always_comb begin
    case (analysis_channel)
      3'd1:    microphone_base = MICROPHONE_FRAMES;
      3'd2:    microphone_base = MICROPHONE_FRAMES + 10'd72;
      3'd3:    microphone_base = MICROPHONE_FRAMES + 10'd144;
      default: microphone_base = MICROPHONE_FRAMES + 10'd216;
    endcase
  end

  assign synthesis_m = period_count[5:0];
  assign synthesis_microphone = period_count[7:6];
  assign synthesis_odd = {slot_count[4:0], 1'b1};
  assign synthesis_twiddle = synthesis_odd * synthesis_m;
  assign read_period = period_count - 9'd1;
  assign write_period = period_count - 9'd2;
  assign overlap_index = {slot_count[0], read_period[5:0]};
  assign write_index = (slot_count[0] == 1'b0) ? {1'b0, write_period[5:0]} :
                       (write_period[5:0] < 6'd48) ? {1'b1, write_period[5:0]} :
                       7'(write_period[5:0] - 6'd48);

  always_comb begin
    next_frames_enable = 1'b0;
    next_frames_write = 1'b0;
    next_frames_address = '0;
    next_frames_write_data = '0;
    next_frames_halves = 2'b00;
    next_window_enable = 1'b0;
    next_window_address = '0;
    next_operation = '0;

    if (issuing && analysis_running) begin
      if (pass_count != 7'(ANALYSIS_PASSES) && !slot_count[7]) begin
        next_frames_enable = 1'b1;
        if (analysis_channel == 3'd0) begin
          next_frames_address = {4'b0000, reference_position[6:1]};
        end else begin
          next_frames_address = microphone_base + 10'(microphone_position[7:1]);
        end
        next_window_enable = 1'b1;
        next_window_address = {1'b0, analysis_index};
        next_operation.window_valid = 1'b1;
        next_operation.phase = slot_count[0];
        next_operation.second = slot_count[1];
        next_operation.half = analysis_index[0];
        next_operation.first = (analysis_pair == 5'd0);
      end else if (slot_count[7] && pass_count != 7'd0) begin
        // bands of the previous pass
        next_frames_enable = 1'b1;
        next_frames_write = 1'b1;
        next_frames_address = BAND_VALUES + {2'b00, previous_pass, slot_count[0]};
        next_frames_write_data = band_result[slot_count[0]];
        next_frames_halves = 2'b11;
      end
    end

    if (issuing && synthesis_running) begin
      if (slot_count < 8'd32 && !period_count[8]) begin
        // error band k for z[m]
        next_frames_enable = 1'b1;
        next_frames_address = ERROR_BANDS + {3'b000, synthesis_microphone, slot_count[4:0]};
        next_operation.error_valid = 1'b1;
        next_operation.first = (slot_count[4:0] == 5'd0);
        next_operation.last = (slot_count[4:0] == 5'd31);
        next_operation.twiddle = synthesis_twiddle[6:0];
      end else if ((slot_count == 8'd32 || slot_count == 8'd33) && period_count != 9'd0 &&
                   period_count <= 9'd256) begin
        // g[i] of m - 1 with its overlap word; o[i+64] is not read for m - 1 >= 48
        next_operation.window_valid = 1'b1;
        next_operation.phase = slot_count[0];
        next_operation.half = overlap_index[0];
        next_window_enable = 1'b1;
        next_window_address = {1'b1, overlap_index};
        if (!(slot_count[0] && read_period[5:0] >= 6'd48)) begin
          next_frames_enable = 1'b1;
          next_frames_address = overlap_address(read_period[7:6], overlap_block, overlap_index);
          next_operation.overlap_valid = 1'b1;
        end
      end else if ((slot_count == 8'd34 || slot_count == 8'd35) && period_count >= 9'd2) begin
        // results of m - 2: out[m] or o[m], then o[m+64] or the new o[m+64-112]
        next_frames_enable = 1'b1;
        next_frames_write = 1'b1;
        next_frames_write_data = {band_result[slot_count[0]][15:0], band_result[slot_count[0]][15:0]};
        next_frames_halves = {write_index[0], !write_index[0]};
        if (slot_count[0] == 1'b0 && write_period[5:0] < 6'd16) begin
          next_frames_address = TRANSMIT_BUFFER + (transmit_half ? 10'd40 : 10'd0) +
                                {5'b00000, write_period[7:6], write_period[3:1]};
        end else begin
          next_frames_address = overlap_address(write_period[7:6], overlap_block, write_index);
        end
      end
    end
  end

  // ISSUE REGISTERS
  assign frames_bit_mask = {{16{frames_halves[1]}}, {16{frames_halves[0]}}};

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_enable <= 1'b0;
      frames_write <= 1'b0;
      frames_address <= '0;
      frames_write_data <= '0;
      frames_halves <= '0;
      window_enable <= 1'b0;
      window_address <= '0;
      for (int i = 0; i < 8; i++) begin
        operation[i] <= '0;
      end
    end else begin
      frames_enable <= next_frames_enable;
      frames_write <= next_frames_write;
      frames_address <= next_frames_address;
      frames_write_data <= next_frames_write_data;
      frames_halves <= next_frames_halves;
      window_enable <= next_window_enable;
      window_address <= next_window_address;
      operation[0] <= next_operation;
      for (int i = 1; i < 8; i++) begin
        operation[i] <= operation[i - 1];
      end
    end
  end

  // READ REGISTERS
  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_word <= '0;
      window_word <= '0;
    end else begin
      frames_word <= frames_read_data;
      window_word <= window_read_data;
    end
  end

  // WINDOW MULTIPLIER
  // Analysis: u[i] = rnd(s[i] ha[i], 15), then v[m] = u[m] - u[m+64] and the sum and difference of
  // v[j] and v[64-j].
  // Synthesis: E.im Ts for the error reads, g[i] = rnd(z hs[i], 15) and g[i+64] = rnd(-z hs[i+64], 15)
  // for the overlap reads, where rnd(-p, 15) is formed as (~p + 2^14 + 1) >>> 15.
  logic               negate_product;
  logic signed [31:0] rounding_operand;
  logic signed [31:0] rounding_sum;
  logic signed [25:0] overlap_sum;

  assign negate_product = synthesis_running & operation[4].phase;
  assign rounding_operand = negate_product ? ~window_product : window_product;
  assign rounding_sum = rounding_operand + (negate_product ? 32'sd16385 : 32'sd16384);
  assign overlap_sum = 26'(overlap_sample[5]) + 26'(rounded);

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      window_sample <= '0;
      window_coefficient <= '0;
      window_product <= '0;
      rounded <= '0;
      rounded_previous <= '0;
      folded <= '0;
      folded_first <= '0;
      fold_difference <= '0;
      fold_sum <= '0;
      for (int i = 3; i <= 5; i++) begin
        overlap_sample[i] <= '0;
      end
    end else begin
      if (analysis_running) begin
        window_sample <= operation[2].half ? frames_word[31:16] : frames_word[15:0];
        window_coefficient <= window_word;
      end else if (operation[2].window_valid) begin
        window_sample <= time_sample;
        window_coefficient <= window_word;
      end else begin
        window_sample <= frames_word[31:16];
        window_coefficient <= twiddle_sine;
      end
      window_product <= window_sample * window_coefficient;
      rounded <= rounding_sum[31:15];
      rounded_previous <= rounded;

      if (!operation[2].overlap_valid) begin
        overlap_sample[3] <= '0;
      end else begin
        overlap_sample[3] <= operation[2].half ? frames_word[31:16] : frames_word[15:0];
      end
      overlap_sample[4] <= overlap_sample[3];
      overlap_sample[5] <= overlap_sample[4];

      if (analysis_running && operation[5].window_valid && operation[5].phase) begin
        folded <= 18'(rounded_previous) - 18'(rounded);
        if (operation[5].second) begin
          folded_first <= folded;
        end
      end

      // pair j = 0 holds v[0] and v[32], whose twiddles are Tc[0] and Ts[32 (2k + 1)]
      if (operation[6].window_valid && operation[6].phase && operation[6].second) begin
        fold_difference <= 19'(folded_first) - (operation[6].first ? 19'sd0 : 19'(folded));
        fold_sum <= (operation[6].first ? 19'sd0 : 19'(folded_first)) + 19'(folded);
      end
    end
  end

  // TWIDDLE MULTIPLIER
  // Analysis: (v[j] - v[64-j]) Tc[a] and (v[j] + v[64-j]) Ts[a] of bands 2p and 2p + 1 in turn, with
  // a = (2k + 1) j mod 128. Synthesis: E.re Tc[a].
  logic [1:0]  twiddle_sum;
  logic [4:0]  twiddle_pair;
  logic [4:0]  twiddle_band;
  logic [11:0] analysis_twiddle;
  product_t    twiddle_tag;
  logic [6:0]  analysis_index_next;
  logic [6:0]  analysis_twiddle_index;

  assign twiddle_sum = twiddle_slot[1:0];
  assign twiddle_pair = twiddle_slot[6:2];
  assign twiddle_band = {twiddle_pass[3:0], twiddle_sum[1]};
  assign analysis_twiddle = {1'b0, twiddle_band, 1'b1} * {1'b0, twiddle_pair};
  assign analysis_index_next = (twiddle_sum[0] && twiddle_pair == 5'd0) ? {twiddle_band[0], 6'b100000} :
                               analysis_twiddle[6:0];

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      twiddle_tag <= '0;
      analysis_twiddle_index <= '0;
    end else begin
      twiddle_tag.valid <= twiddle_running && !twiddle_slot[7];
      twiddle_tag.sum <= twiddle_sum;
      twiddle_tag.first <= (twiddle_pair == 5'd0);
      twiddle_tag.last <= (twiddle_pair == 5'd31);
      analysis_twiddle_index <= analysis_index_next;
    end
  end

  assign twiddle_index = analysis_running ? analysis_twiddle_index : operation[2].twiddle;

  twiddle_table u_twiddle_table (
    .index  (twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      dft_sample <= '0;
      dft_twiddle <= '0;
      dft_product <= '0;
      product_difference <= '0;
      for (int i = 1; i <= 4; i++) begin
        product_tag[i] <= '0;
      end
    end else begin
      if (analysis_running) begin
        dft_sample <= twiddle_tag.sum[0] ? fold_sum : fold_difference;
        dft_twiddle <= twiddle_tag.sum[0] ? twiddle_sine : twiddle_cosine;
        product_tag[1] <= twiddle_tag;
      end else begin
        dft_sample <= 19'(signed'(frames_word[15:0]));
        dft_twiddle <= twiddle_cosine;
        product_tag[1] <= '0;
      end
      dft_product <= dft_sample * dft_twiddle;
      product_difference <= dft_product - 35'(window_product);
      for (int i = 2; i <= 4; i++) begin
        product_tag[i] <= product_tag[i - 1];
      end
    end
  end

  // ACCUMULATORS
  // Analysis sums the four products of a pair into four sums in turn ({band, imaginary}: Tc products
  // add, Ts products subtract). The sums sit in a ring that turns every cycle, so the sum of the next
  // product is always at position 0 and the one just formed at position 3, without a selection.
  // Synthesis sums E.re Tc - E.im Ts in position 3 alone.
  logic               accumulate;
  logic               accumulate_first;
  logic signed [39:0] accumulate_base;
  logic signed [39:0] accumulate_term;

  assign accumulate = analysis_running ? product_tag[2].valid : operation[5].error_valid;
  assign accumulate_first = analysis_running ? product_tag[2].first : operation[5].first;
  assign accumulate_base = accumulate_first ? 40'sd0 : analysis_running ? accumulator[0] : accumulator[3];
  assign accumulate_term = !analysis_running ? 40'(product_difference) :
                           product_tag[2].sum[0] ? -40'(dft_product) : 40'(dft_product);

  always_ff @(posedge gated_clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      for (int i = 0; i < 4; i++) begin
        accumulator[i] <= '0;
      end
      round_value <= '0;
      time_sample <= '0;
      band_result[0] <= '0;
      band_result[1] <= '0;
    end else begin
      if (analysis_running) begin
        accumulator[0] <= accumulator[1];
        accumulator[1] <= accumulator[2];
        accumulator[2] <= accumulator[3];
        accumulator[3] <= accumulate ? accumulate_base + accumulate_term : accumulator[0];
      end else if (accumulate) begin
        accumulator[3] <= accumulate_base + accumulate_term;
      end

      // rnd(x, 20) in analysis and rnd(x, 15) in synthesis
      if (analysis_running) begin
        round_value <= 26'(signed'(accumulator[3][39:20])) + 26'(accumulator[3][19]);
      end else begin
        round_value <= 26'(signed'(accumulator[3][39:15])) + 26'(accumulator[3][14]);
      end

      if (product_tag[4].valid && product_tag[4].last) begin
        if (product_tag[4].sum[0]) begin
          band_result[product_tag[4].sum[1]][31:16] <= saturate16(round_value);
        end else begin
          band_result[product_tag[4].sum[1]][15:0] <= saturate16(round_value);
        end
      end
      if (synthesis_running && operation[7].error_valid && operation[7].last) begin
        time_sample <= saturate16(round_value);
      end
      if (synthesis_running && operation[5].window_valid) begin
        band_result[operation[5].phase] <= {16'h0000, saturate16(overlap_sum)};
      end
    end
  end

endmodule
