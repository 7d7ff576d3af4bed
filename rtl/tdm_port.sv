// TDM8 microphone port with its bit clock and clk halves.
module tdm_port (
  input  logic        clk,
  input  logic        reset_n,         // chip reset and not the TDM soft reset
  input  logic        test_mode,
  input  logic        bit_clk,
  input  logic        mic_fsync,
  input  logic        mic_sdin,
  output logic        mic_sdout,
  output logic        rx_valid,
  output logic [63:0] rx_samples,
  input  logic        tx_load,
  input  logic [79:0] tx_samples,
  output logic        tx_underrun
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
  logic       clk_ready;
  logic       bit_ready;
  logic       clk_ready_seen;
  logic       bit_ready_seen;
  logic       rx_request;
  logic       rx_request_seen;
  logic       rx_acknowledge;
  logic       rx_acknowledge_seen;
  logic       tx_request;
  logic       tx_request_seen;
  logic       tx_acknowledge;
  logic       tx_acknowledge_seen;
  logic       underrun_toggle;
  logic       underrun_seen;
  logic       underrun_acknowledge;
  logic [63:0] rx_hold;
  logic [79:0] tx_hold;

  sync_2ff u_clk_ready_sync (
    .clk      (bit_clk),
    .reset_n  (bit_reset_n),
    .data_in  (clk_ready),
    .data_out (clk_ready_seen)
  );

  sync_2ff u_rx_acknowledge_sync (
    .clk      (bit_clk),
    .reset_n  (bit_reset_n),
    .data_in  (rx_acknowledge),
    .data_out (rx_acknowledge_seen)
  );

  sync_2ff u_tx_request_sync (
    .clk      (bit_clk),
    .reset_n  (bit_reset_n),
    .data_in  (tx_request),
    .data_out (tx_request_seen)
  );

  sync_2ff u_bit_ready_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (bit_ready),
    .data_out (bit_ready_seen)
  );

  sync_2ff u_rx_request_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (rx_request),
    .data_out (rx_request_seen)
  );

  sync_2ff u_tx_acknowledge_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (tx_acknowledge),
    .data_out (tx_acknowledge_seen)
  );

  sync_2ff u_underrun_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (underrun_toggle),
    .data_out (underrun_seen)
  );

  // BIT CLOCK HALF: RELEASE
  // The acknowledge of the transmit crossing is reloaded for three edges after
  // the release, until the request synchronizer shows the clk half's toggle.
  // Only then is bit_ready shown to the clk half, which may then send.
  logic [2:0] bit_release;

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      bit_release <= 3'b000;
    end else begin
      bit_release <= {bit_release[1:0], 1'b1};
    end
  end

  assign bit_ready = bit_release[2];

  // BIT CLOCK HALF: FRAME COUNT
  logic       frame_active;
  logic [7:0] bit_index;                 // bit sampled by the next rising edge
  logic       frame_start;
  logic       receive_bit;
  logic       receive_done;
  logic       send_bit;
  logic       send_next;

  assign frame_start = mic_fsync;
  assign receive_bit = frame_active & ~mic_fsync & ~bit_index[7] & ~bit_index[4];
  assign receive_done = frame_active & ~mic_fsync & (bit_index == 8'd127);
  assign send_bit = frame_active & ~bit_index[4] & (bit_index[7:5] < 3'd5);
  assign send_next = send_bit & ~mic_fsync;

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      frame_active <= 1'b0;
      bit_index <= 8'd0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      bit_index <= 8'd0;
    end else if (frame_active) begin
      frame_active <= (bit_index != 8'd255);
      bit_index <= bit_index + 8'd1;
    end
  end

  // BIT CLOCK HALF: RECEIVE
  logic [63:0] rx_shift;
  logic        rx_busy;
  logic        rx_send;

  assign rx_busy = rx_request ^ rx_acknowledge_seen;
  assign rx_send = receive_done & ~rx_busy & clk_ready_seen;

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      rx_shift <= 64'd0;
    end else if (receive_bit) begin
      rx_shift <= {rx_shift[62:0], mic_sdin};
    end
  end

  // slot 0 arrives first, so it ends in the top bits of the shift register
  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      rx_hold <= 64'd0;
      rx_request <= 1'b0;
    end else if (rx_send) begin
      rx_hold <= {rx_shift[15:0], rx_shift[31:16], rx_shift[47:32], rx_shift[63:48]};
      rx_request <= ~rx_request;
    end
  end

  // BIT CLOCK HALF: TRANSMIT
  // expect_load marks a frame handed to clk, whose successor must have its
  // samples by the next frame sync. load_allowed marks the one frame sync at
  // which a waiting set may be loaded: the first after a hand-over, or the
  // first after a reset. A set waiting at any other frame sync or at a
  // hand-over missed its frame and is dropped, so no set goes out late and
  // the fresh set for the next frame is not refused.
  logic        tx_pending;
  logic        expect_load;
  logic        load_allowed;
  logic        underrun;
  logic [79:0] tx_shift;

  assign tx_pending = bit_ready & (tx_request_seen ^ tx_acknowledge);
  assign underrun = frame_start & expect_load & ~tx_pending;

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      tx_acknowledge <= 1'b0;
    end else if (!bit_ready) begin
      tx_acknowledge <= tx_request_seen;
    end else if (tx_pending && (frame_start || rx_send)) begin
      tx_acknowledge <= tx_request_seen;
    end
  end

  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      expect_load <= 1'b0;
      load_allowed <= 1'b1;
      underrun_toggle <= 1'b0;
    end else begin
      if (rx_send) begin
        expect_load <= 1'b1;
        load_allowed <= 1'b1;
      end else if (frame_start) begin
        expect_load <= 1'b0;
        load_allowed <= 1'b0;
      end
      if (underrun) begin
        underrun_toggle <= ~underrun_toggle;
      end
    end
  end

  // slot 0 goes first, so it is loaded into the top bits
  always_ff @(posedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      tx_shift <= 80'd0;
    end else if (frame_start && tx_pending && load_allowed) begin
      tx_shift <= {tx_hold[15:0], tx_hold[31:16], tx_hold[47:32], tx_hold[63:48], tx_hold[79:64]};
    end else if (frame_start) begin
      tx_shift <= 80'd0;
    end else if (send_next) begin
      tx_shift <= {tx_shift[78:0], 1'b0};
    end
  end

  // output changes on the falling edge
  always_ff @(negedge bit_clk or negedge bit_reset_n) begin
    if (!bit_reset_n) begin
      mic_sdout <= 1'b0;
    end else begin
      mic_sdout <= send_bit & tx_shift[79];
    end
  end

  // CLK HALF: RELEASE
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
  // Acknowledges follow the synchronized toggles on every edge. Before
  // clk_ready that reload discards what the synchronizers show after a reset.
  logic rx_arrived;
  logic underrun_arrived;

  assign rx_arrived = clk_ready & (rx_request_seen ^ rx_acknowledge);
  assign underrun_arrived = clk_ready & (underrun_seen ^ underrun_acknowledge);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      rx_acknowledge <= 1'b0;
      underrun_acknowledge <= 1'b0;
      rx_valid <= 1'b0;
      tx_underrun <= 1'b0;
    end else begin
      rx_acknowledge <= rx_request_seen;
      underrun_acknowledge <= underrun_seen;
      rx_valid <= rx_arrived;
      tx_underrun <= underrun_arrived;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      rx_samples <= 64'd0;
    end else if (rx_arrived) begin
      rx_samples <= rx_hold;
    end
  end

  // CLK HALF: TRANSMIT
  // A load waits in tx_hold until the bit clock half is ready, and is refused
  // while the previous one is still crossing.
  logic tx_busy;
  logic tx_accept;
  logic tx_waiting;
  logic tx_start;

  assign tx_busy = tx_request ^ tx_acknowledge_seen;
  assign tx_accept = tx_load & ~tx_busy;
  assign tx_start = tx_waiting & ~tx_busy & bit_ready_seen;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      tx_hold <= 80'd0;
    end else if (tx_accept) begin
      tx_hold <= tx_samples;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      tx_waiting <= 1'b0;
      tx_request <= 1'b0;
    end else begin
      tx_waiting <= (tx_accept | tx_waiting) & ~tx_start;
      if (tx_start) begin
        tx_request <= ~tx_request;
      end
    end
  end

endmodule
