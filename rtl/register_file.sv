// Host registers, flags, soft resets and host access to the coefficient and window memories.
module register_file (
  input  logic        clk,
  input  logic        reset_n,               // chip reset, clk domain

  // host accesses from spi_port
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_read_valid,
  output logic [31:0] host_read_data,

  // engine settings, copied at hop_start except run
  output logic        run,
  output logic        adapt,
  output logic        track,
  output logic [15:0] mu,
  output logic [31:0] delta,
  output logic [4:0]  alpha,
  output logic [4:0]  beta,
  output logic [3:0]  gate,
  output logic [3:0]  reacquire,
  output logic [31:0] peak_min,

  output logic        engine_soft_reset,
  output logic        tdm_soft_reset,
  output logic        i2s_soft_reset,

  // coefficient memory through ref_resampler
  output logic        host_coef_enable,
  output logic        host_coef_write,
  output logic [9:0]  host_coef_address,
  output logic [31:0] host_coef_write_data,
  input  logic [31:0] host_coef_read_data,

  // window memory through filterbank
  output logic        host_window_enable,
  output logic        host_window_write,
  output logic [7:0]  host_window_address,
  output logic [15:0] host_window_write_data,
  input  logic [15:0] host_window_read_data,

  output logic        gpio_irq,
  output logic [3:0]  gpio_status,

  // engine state
  input  logic        hop_start,
  input  logic        busy,
  input  logic        sweeping,
  input  logic        ref_present,
  input  logic        tracking,
  input  logic        hop_toggle,
  input  logic [31:0] hop_count,
  input  logic [31:0] hop_cycles,
  input  logic [31:0] rate,
  input  logic [31:0] delay,
  input  logic [15:0] fifo_fill,
  input  logic [5:0]  peak_lag,
  input  logic        lag_valid,
  input  logic        measurement_rejected,
  input  logic        measurement_seeded,
  input  logic [3:0]  longest_loop,          // error loop at the tap macro pins

  // flag events, one cycle each
  input  logic        fifo_recentre,
  input  logic        ref_missing,
  input  logic        hop_overrun,
  input  logic        tx_underrun
);

  // ID: bits 31:8 name the design, bits 7:0 are the revision from the revision cells (interface specification,
  // section ID of each release).
  localparam logic [23:0] DESIGN_ID = 24'h424100;
  localparam logic [7:0] REVISION = 8'h05;
  localparam logic [6:0] SOFT_RESET_LAST = 7'd95;
  localparam logic [3:0] GATE_RESET = 4'd4;
  localparam logic [3:0] REACQUIRE_RESET = 4'd13;

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CTRL = 5'h01;
  localparam logic [4:0] ADDRESS_SOFT_RESET = 5'h02;
  localparam logic [4:0] ADDRESS_STATUS = 5'h03;
  localparam logic [4:0] ADDRESS_FLAGS = 5'h04;
  localparam logic [4:0] ADDRESS_IRQ_MASK = 5'h05;
  localparam logic [4:0] ADDRESS_MU = 5'h06;
  localparam logic [4:0] ADDRESS_DELTA = 5'h07;
  localparam logic [4:0] ADDRESS_TRACK_GAINS = 5'h08;
  localparam logic [4:0] ADDRESS_PEAK_MIN = 5'h09;
  localparam logic [4:0] ADDRESS_HOP_COUNT = 5'h0A;
  localparam logic [4:0] ADDRESS_HOP_CYCLES = 5'h0B;
  localparam logic [4:0] ADDRESS_RATE = 5'h0C;
  localparam logic [4:0] ADDRESS_DELAY = 5'h0D;
  localparam logic [4:0] ADDRESS_FIFO = 5'h0E;
  localparam logic [4:0] ADDRESS_LAG = 5'h0F;
  localparam logic [4:0] ADDRESS_LOOP = 5'h10;

  // ADDRESS DECODE
  logic register_space;
  logic coef_space;
  logic window_space;
  logic memory_allowed;
  logic register_write;
  logic memory_access;
  logic access_dropped;

  assign register_space = (host_address[15:5] == 11'h000) && (host_address[4:0] <= ADDRESS_LOOP);
  assign coef_space = (host_address[15:10] == 6'b000100);
  assign window_space = (host_address[15:8] == 8'h20);
  assign memory_allowed = ~run & ~busy & ~sweeping & ~engine_soft_reset;
  assign register_write = host_request & host_write & register_space;
  assign memory_access = host_request & (coef_space | window_space) & memory_allowed;
  assign access_dropped = host_request & (coef_space | window_space) & ~memory_allowed;

  // CONTROL REGISTERS
  logic [4:0]  irq_mask;
  logic [15:0] mu_register;
  logic [31:0] delta_register;
  logic [3:0]  alpha_register;
  logic [4:0]  beta_register;
  logic [3:0]  gate_register;
  logic [3:0]  reacquire_register;
  logic [31:0] peak_min_register;
  logic        adapt_register;
  logic        track_register;
  logic [4:0]  beta_written;

  // BETA is stored within 8 to 24
  always_comb begin
    if (host_write_data[12:8] < 5'd8) begin
      beta_written = 5'd8;
    end else if (host_write_data[12:8] > 5'd24) begin
      beta_written = 5'd24;
    end else begin
      beta_written = host_write_data[12:8];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
      adapt_register <= 1'b1;
      track_register <= 1'b1;
    end else if (register_write && (host_address[4:0] == ADDRESS_CTRL)) begin
      run <= host_write_data[0];
      adapt_register <= host_write_data[1];
      track_register <= host_write_data[2];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_mask <= 5'd0;
    end else if (register_write && (host_address[4:0] == ADDRESS_IRQ_MASK)) begin
      irq_mask <= host_write_data[4:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mu_register <= 16'h2000;
    end else if (register_write && (host_address[4:0] == ADDRESS_MU)) begin
      mu_register <= host_write_data[15:0];
    end
  end

  // a DELTA of 0 is stored as 1
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delta_register <= 32'h00000800;
    end else if (register_write && (host_address[4:0] == ADDRESS_DELTA)) begin
      delta_register <= (host_write_data == 32'd0) ? 32'd1 : host_write_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alpha_register <= 4'd8;
      beta_register <= 5'd17;
    end else if (register_write && (host_address[4:0] == ADDRESS_TRACK_GAINS)) begin
      alpha_register <= host_write_data[3:0];
      beta_register <= beta_written;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_register <= GATE_RESET;
      reacquire_register <= REACQUIRE_RESET;
    end else if (register_write && (host_address[4:0] == ADDRESS_TRACK_GAINS)) begin
      gate_register <= host_write_data[19:16];
      reacquire_register <= host_write_data[23:20];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      peak_min_register <= 32'h00001000;
    end else if (register_write && (host_address[4:0] == ADDRESS_PEAK_MIN)) begin
      peak_min_register <= host_write_data;
    end
  end

  // HOP COPIES
  // A write in the cycle of hop_start takes effect from the next hop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      adapt <= 1'b1;
      track <= 1'b1;
      mu <= 16'h2000;
      delta <= 32'h00000800;
      alpha <= 5'd8;
      beta <= 5'd17;
      peak_min <= 32'h00001000;
    end else if (hop_start) begin
      adapt <= adapt_register;
      track <= track_register;
      mu <= mu_register;
      delta <= delta_register;
      alpha <= {1'b0, alpha_register};
      beta <= beta_register;
      peak_min <= peak_min_register;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate <= GATE_RESET;
      reacquire <= REACQUIRE_RESET;
    end else if (hop_start) begin
      gate <= gate_register;
      reacquire <= reacquire_register;
    end
  end

  // SOFT RESETS
  // Each runs for 96 cycles from the write. A write of 1 while one is in
  // progress starts its 96 cycles again.
  logic [2:0] soft_reset_start;
  logic [6:0] engine_count;
  logic [6:0] tdm_count;
  logic [6:0] i2s_count;

  assign soft_reset_start = {3{register_write && (host_address[4:0] == ADDRESS_SOFT_RESET)}}
                            & host_write_data[2:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      engine_soft_reset <= 1'b0;
      engine_count <= 7'd0;
    end else if (soft_reset_start[0]) begin
      engine_soft_reset <= 1'b1;
      engine_count <= SOFT_RESET_LAST;
    end else if (engine_soft_reset) begin
      engine_soft_reset <= (engine_count != 7'd0);
      engine_count <= engine_count - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tdm_soft_reset <= 1'b0;
      tdm_count <= 7'd0;
    end else if (soft_reset_start[1]) begin
      tdm_soft_reset <= 1'b1;
      tdm_count <= SOFT_RESET_LAST;
    end else if (tdm_soft_reset) begin
      tdm_soft_reset <= (tdm_count != 7'd0);
      tdm_count <= tdm_count - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      i2s_soft_reset <= 1'b0;
      i2s_count <= 7'd0;
    end else if (soft_reset_start[2]) begin
      i2s_soft_reset <= 1'b1;
      i2s_count <= SOFT_RESET_LAST;
    end else if (i2s_soft_reset) begin
      i2s_soft_reset <= (i2s_count != 7'd0);
      i2s_count <= i2s_count - 7'd1;
    end
  end

  // FLAGS
  // A flag event wins over a write that clears the same flag.
  logic [4:0] flags;
  logic [4:0] flag_events;
  logic [4:0] flag_clear;

  assign flag_events = {tx_underrun, hop_overrun, ref_missing, fifo_recentre, access_dropped};
  assign flag_clear = (register_write && (host_address[4:0] == ADDRESS_FLAGS)) ? host_write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // recentre count, saturating
  logic [15:0] recentre_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      recentre_count <= 16'd0;
    end else if (engine_soft_reset) begin
      recentre_count <= 16'd0;
    end else if (fifo_recentre && (recentre_count != 16'hFFFF)) begin
      recentre_count <= recentre_count + 16'd1;
    end
  end

  // GPIO
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gpio_irq <= 1'b0;
      gpio_status <= 4'd0;
    end else begin
      gpio_irq <= |(flags & irq_mask);
      gpio_status <= {hop_toggle, ref_present, tracking, busy};
    end
  end

  // MEMORY REQUESTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_coef_enable <= 1'b0;
      host_coef_write <= 1'b0;
      host_coef_address <= 10'd0;
      host_coef_write_data <= 32'd0;
    end else begin
      host_coef_enable <= memory_access & coef_space;
      host_coef_write <= memory_access & coef_space & host_write;
      host_coef_address <= (memory_access & coef_space) ? host_address[9:0] : 10'd0;
      host_coef_write_data <= (memory_access & coef_space & host_write) ? host_write_data : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_window_enable <= 1'b0;
      host_window_write <= 1'b0;
      host_window_address <= 8'd0;
      host_window_write_data <= 16'd0;
    end else begin
      host_window_enable <= memory_access & window_space;
      host_window_write <= memory_access & window_space & host_write;
      host_window_address <= (memory_access & window_space) ? host_address[7:0] : 8'd0;
      host_window_write_data <= (memory_access & window_space & host_write) ? host_write_data[15:0] : 16'd0;
    end
  end

  // REVISION
  logic [7:0] revision;

  revision_cells #(.REVISION(REVISION)) u_revision (.revision(revision));

  // MEMORY READ DATA
  // Stage 0 drives the read, the macro takes it at stage 1, and its data is
  // registered at stage 2 with no logic in front.
  logic [2:0]  memory_read_stage;
  logic        memory_read_window;
  logic [31:0] coef_read_register;
  logic [15:0] window_read_register;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_read_stage <= 3'd0;
      memory_read_window <= 1'b0;
    end else begin
      memory_read_stage <= {memory_read_stage[1:0], memory_access & ~host_write};
      if (memory_access) begin
        memory_read_window <= window_space;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_read_register <= 32'd0;
      window_read_register <= 16'd0;
    end else begin
      coef_read_register <= host_coef_read_data;
      window_read_register <= host_window_read_data;
    end
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    case (host_address[4:0])
      ADDRESS_ID: register_value = {DESIGN_ID, revision};
      ADDRESS_CTRL: register_value = {29'd0, track_register, adapt_register, run};
      ADDRESS_SOFT_RESET: register_value = {29'd0, i2s_soft_reset, tdm_soft_reset, engine_soft_reset};
      ADDRESS_STATUS: register_value = {27'd0, hop_toggle, tracking, ref_present, sweeping, busy};
      ADDRESS_FLAGS: register_value = {27'd0, flags};
      ADDRESS_IRQ_MASK: register_value = {27'd0, irq_mask};
      ADDRESS_MU: register_value = {16'd0, mu_register};
      ADDRESS_DELTA: register_value = delta_register;
      ADDRESS_TRACK_GAINS: register_value = {8'd0, reacquire_register, gate_register, 3'd0, beta_register, 4'd0,
                                             alpha_register};
      ADDRESS_PEAK_MIN: register_value = peak_min_register;
      ADDRESS_HOP_COUNT: register_value = hop_count;
      ADDRESS_HOP_CYCLES: register_value = hop_cycles;
      ADDRESS_RATE: register_value = rate;
      ADDRESS_DELAY: register_value = delay;
      ADDRESS_FIFO: register_value = {recentre_count, fifo_fill};
      ADDRESS_LAG: register_value = {21'd0, measurement_seeded, measurement_rejected, lag_valid, 2'd0, peak_lag};
      ADDRESS_LOOP: register_value = {28'd0, longest_loop};
    endcase
  end

  // READ ANSWER
  // Registers answer in one cycle, memories in four. Unmapped addresses and
  // refused memory reads answer zero in one cycle.
  logic immediate_read;

  assign immediate_read = host_request & ~host_write & ~memory_access;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_read_valid <= 1'b0;
      host_read_data <= 32'd0;
    end else if (immediate_read) begin
      host_read_valid <= 1'b1;
      host_read_data <= register_space ? register_value : 32'd0;
    end else if (memory_read_stage[2]) begin
      host_read_valid <= 1'b1;
      host_read_data <= memory_read_window ? {16'd0, window_read_register} : coef_read_register;
    end else begin
      host_read_valid <= 1'b0;
    end
  end

endmodule
