// I2S reference port: left channel samples handed from the bit clock to clk.
module i2s_port (
  input  logic        clk,
  input  logic        reset_n,         // chip reset and not the I2S soft reset
  input  logic        test_mode,
  input  logic        bit_clk,
  input  logic        ref_lrclk,
  input  logic        ref_sdin,
  output logic        sample_valid,
  output logic [15:0] sample
);

  // RESETS
  logic clk_reset_n;
  logic bit_reset_n;

  assign clk_reset_n = reset_n | test_mode;

  reset_sync u_bit_reset_sync (
    .clk         (bit_clk),
    .reset_n_in  (reset_n),
    .test_mode   (test_mode),
    .reset_n_out (bit_reset_n)
  );

  // CROSSINGS
  logic        clk_ready;
  logic        clk_ready_seen;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [15:0] hold;

  sync_2ff u_clk_ready_sync (
    .clk      (bit_clk),
    .reset_n  (bit_reset_n),
    .data_in  (clk_ready),
    .data_out (clk_ready_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (bit_clk),
    .reset_n  (bit_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // BIT CLOCK HALF: WORD ALIGNMENT
  // lrclk_previous resets low, so a port released in the middle of a left
  // word waits for the next fall of ref_lrclk.
  logic       lrclk_previous;
  logic       receiving;
  logic [3:0] bit_count;
  logic       word_start;
  logic       word_done;

  assign word_start = lrclk_previous & ~ref_lrclk;
  assign word_done = receiving & (bit_count == 4'd15);

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      lrclk_previous <= 1'b0;
      receiving <= 1'b0;
      bit_count <= 4'd0;
    end else begin
      lrclk_previous <= ref_lrclk;
      if (word_start) begin
        receiving <= 1'b1;
        bit_count <= 4'd0;
      end else if (receiving) begin
        receiving <= ~word_done;
        bit_count <= bit_count + 4'd1;
      end
    end
  end

  // BIT CLOCK HALF: SHIFT AND SEND
  logic [14:0] shift;
  logic        busy;
  logic        send;

  assign busy = request ^ acknowledge_seen;
  assign send = word_done & ~busy & clk_ready_seen;

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      shift <= 15'd0;
    end else if (receiving) begin
      shift <= {shift[13:0], ref_sdin};
    end
  end

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      hold <= 16'd0;
      request <= 1'b0;
    end else if (send) begin
      hold <= {shift, ref_sdin};
      request <= ~request;
    end
  end

  // CLK HALF: RELEASE
  // The acknowledge follows the synchronized request on every edge, so for
  // three edges after the release it only reloads. clk_ready then tells the
  // bit clock half that it may send.
  logic [2:0] clk_release;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      clk_release <= 3'b000;
    end else begin
      clk_release <= {clk_release[1:0], 1'b1};
    end
  end

  assign clk_ready = clk_release[2];

  // CLK HALF: RECEIVE
  logic arrived;

  assign arrived = clk_ready & (request_seen ^ acknowledge);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      acknowledge <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      sample_valid <= arrived;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      sample <= 16'd0;
    end else if (arrived) begin
      sample <= hold;
    end
  end

endmodule
