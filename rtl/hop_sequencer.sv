// Hop sequencer with the frame and history memories, frame counting, phase control and lane schedule.
module hop_sequencer (
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        run,

  // PHASE HANDSHAKES
  output logic        resample_start,
  input  logic        resample_done,
  output logic        analysis_start,
  input  logic        analysis_done,
  output logic        step_start,
  input  logic        step_done,
  output logic        drift_start,
  input  logic        drift_done,           // tracker done
  output logic        synthesis_start,
  input  logic        synthesis_done,
  output logic [31:0] hop,
  output logic [3:0]  hop_mod9,

  // U_FRAMES PORT A FROM THE PHASE UNITS
  input  logic        resampler_frames_enable,
  input  logic        resampler_frames_write,
  input  logic [9:0]  resampler_frames_address,
  input  logic [31:0] resampler_frames_write_data,
  input  logic [31:0] resampler_frames_bit_mask,
  input  logic        filterbank_frames_enable,
  input  logic        filterbank_frames_write,
  input  logic [9:0]  filterbank_frames_address,
  input  logic [31:0] filterbank_frames_write_data,
  input  logic [31:0] filterbank_frames_bit_mask,
  input  logic        step_frames_enable,
  input  logic        step_frames_write,
  input  logic [9:0]  step_frames_address,
  input  logic [31:0] step_frames_write_data,
  input  logic [31:0] step_frames_bit_mask,
  input  logic        drift_frames_enable,
  input  logic        drift_frames_write,
  input  logic [9:0]  drift_frames_address,
  input  logic [31:0] drift_frames_write_data,
  input  logic [31:0] drift_frames_bit_mask,
  output logic [31:0] frames_read_data,

  // REFERENCE FIFO
  input  logic        decimated_valid,
  input  logic [15:0] decimated_sample,
  output logic [15:0] write_count,          // W at the hop boundary

  // TDM PORT
  input  logic        rx_valid,
  input  logic [63:0] rx_samples,
  output logic        tx_load,
  output logic [79:0] tx_samples,

  // LANES, HISTORY BROADCAST (after the read station)
  output logic        lane_sweep_start,
  output logic        lane_pair_start,
  output logic [3:0]  lane_pair_index,
  output logic        lane_history_valid,
  output logic [63:0] lane_history_data,

  // LANES, BAND PARAMETERS
  output logic        lane0_param_valid,
  output logic [2:0]  lane0_param_stream,
  output logic [31:0] lane0_param_d,
  output logic [15:0] lane0_param_mu,
  output logic        lane1_param_valid,
  output logic [2:0]  lane1_param_stream,
  output logic [31:0] lane1_param_d,
  output logic [15:0] lane1_param_mu,

  // LANES, ERROR RETURN
  input  logic        lane0_error_valid,
  input  logic [2:0]  lane0_error_stream,
  input  logic [4:0]  lane0_error_band,
  input  logic [31:0] lane0_error_value,
  input  logic        lane1_error_valid,
  input  logic [2:0]  lane1_error_stream,
  input  logic [4:0]  lane1_error_band,
  input  logic [31:0] lane1_error_value,

  // STATUS
  output logic        busy,
  output logic        sweeping,
  output logic        hop_start,
  output logic        hop_toggle,
  output logic        ref_present,
  output logic        hop_overrun,
  output logic [31:0] hop_count,
  output logic [31:0] hop_cycles
);

  // U_FRAMES WORD MAP
  localparam logic [9:0] MICROPHONE_FRAMES = 10'h040;
  localparam logic [9:0] FIFO_BASE = 10'h160;
  localparam logic [9:0] TRANSMIT_BASE = 10'h280;
  localparam logic [9:0] REFERENCE_BANDS = 10'h2D0;
  localparam logic [9:0] MICROPHONE_BANDS = 10'h2F0;
  localparam logic [9:0] STEP_SIZES = 10'h3F0;

  // The lanes are told to sweep in the first cycle, and their sweep of 2,048 cycles plus three station
  // cycles must be over before any pair can start, so sweeping is held a little longer than 2,100 cycles.
  localparam logic [11:0] SWEEP_LAST = 12'd2111;

  localparam logic [9:0] PARAMETER_READ_CYCLE = 10'd720;
  localparam logic [9:0] PAIR_LAST_CYCLE = 10'd1023;

  typedef enum logic [3:0] {
    HOP_IDLE,
    HOP_WAIT,
    HOP_RESAMPLE,
    HOP_ANALYSIS,
    HOP_HISTORY,
    HOP_STEP,
    HOP_DRIFT,
    HOP_LANES,
    HOP_SYNTHESIS,
    HOP_END
  } hop_state_t;

  hop_state_t  hop_state;

  // MEMORY PINS
  logic        frames_a_enable;
  logic        frames_a_write;
  logic [9:0]  frames_a_address;
  logic [31:0] frames_a_write_data;
  logic [31:0] frames_a_bit_mask;
  logic [31:0] frames_a_read_data;
  logic [31:0] frames_a_read_register;
  logic        frames_b_enable;
  logic        frames_b_write;
  logic [9:0]  frames_b_address;
  logic [31:0] frames_b_write_data;
  logic [31:0] frames_b_bit_mask;
  logic [31:0] frames_b_read_data;
  logic [31:0] frames_b_read_register;
  logic        history_enable;
  logic        history_write;
  logic [10:0] history_address;
  logic [63:0] history_write_data;
  logic [63:0] history_read_data;

  // SEQUENCER'S OWN PORT A
  logic        own_frames_enable;
  logic        own_frames_write;
  logic [9:0]  own_frames_address;
  logic [31:0] own_frames_write_data;
  logic [31:0] own_frames_bit_mask;

  // SWEEP
  logic [11:0] sweep_counter;
  logic        history_sweeping;
  logic        frames_sweeping;

  // FIFO AND FRAME COUNTING
  logic [15:0] fifo_write_count;
  logic        decimated_pending;
  logic [15:0] decimated_hold;
  logic        collecting;
  logic [3:0]  frame_index;
  logic [31:0] collect_hop;
  logic [31:0] collect_hop_next;
  logic [3:0]  collect_mod9;
  logic        rx_counted;
  logic        tx_read;
  logic        tx_half;
  logic [3:0]  tx_index;
  logic [1:0]  tx_stale;                 // by transmit half
  logic        rx_pending;
  logic [1:0]  rx_microphone;
  logic [63:0] rx_hold;
  logic [3:0]  rx_mod9;
  logic [2:0]  rx_word;
  logic        rx_odd;
  logic        rx_hop_due;
  logic [31:0] rx_due_hop;
  logic [3:0]  rx_due_mod9;
  logic [6:0]  microphone_base;
  logic [15:0] microphone_sample;
  logic        tx_pending;
  logic [2:0]  tx_slot;
  logic [6:0]  tx_base;
  logic [2:0]  tx_word;
  logic        tx_odd;
  logic        tx_tag_valid_0;
  logic        tx_tag_valid_1;
  logic        tx_tag_valid_2;
  logic [2:0]  tx_tag_slot_0;
  logic [2:0]  tx_tag_slot_1;
  logic [2:0]  tx_tag_slot_2;
  logic        port_b_fifo;
  logic        port_b_receive;
  logic        port_b_transmit;

  // HOP CONTROL
  logic        hop_due;
  logic        due_pending;
  logic [31:0] due_hop;
  logic [3:0]  due_mod9;
  logic [15:0] due_write_count;
  logic [15:0] previous_write_count;
  logic [15:0] arrived_count;
  logic [1:0]  wait_counter;
  logic        hop_busy;
  logic [31:0] cycle_counter;
  logic [31:0] hop_count_next;

  // HISTORY PHASE
  logic        history_go;
  logic        history_reading;
  logic [4:0]  history_band;
  logic        history_tag_valid_0;
  logic        history_tag_valid_1;
  logic        history_tag_valid_2;
  logic [4:0]  history_tag_band_0;
  logic [4:0]  history_tag_band_1;
  logic [4:0]  history_tag_band_2;
  logic [31:0] history_low;
  logic        history_finished;

  // LANE PHASE
  logic        lanes_go;
  logic        parameters_reading;
  logic [3:0]  parameter_step;
  logic [3:0]  parameter_pair;
  logic [2:0]  parameter_item;
  logic        parameter_tag_valid_0;
  logic        parameter_tag_valid_1;
  logic        parameter_tag_valid_2;
  logic [3:0]  parameter_tag_step_0;
  logic [3:0]  parameter_tag_step_1;
  logic [3:0]  parameter_tag_step_2;
  logic [2:0]  parameter_tag_item;
  logic [31:0] step_word;
  logic        first_parameters;
  logic        pairs_running;
  logic        pairs_done;
  logic [3:0]  pair_index;
  logic [9:0]  pair_cycle;
  logic [7:0]  error_count;
  logic        lanes_finished;
  logic        station_sweep_start;
  logic        station_pair_start;
  logic [3:0]  station_pair_index;
  logic        station_history_valid;

  // ERROR QUEUES
  logic [39:0] lane0_queue [4];
  logic [39:0] lane1_queue [4];
  logic [2:0]  lane0_write_pointer;
  logic [2:0]  lane0_read_pointer;
  logic [2:0]  lane1_write_pointer;
  logic [2:0]  lane1_read_pointer;
  logic        lane0_queue_ready;
  logic        lane1_queue_ready;
  logic        error_dequeue;
  logic [39:0] error_entry;

  // MEMORIES
  sram_dp_1024x32 u_frames (
    .clk          (clk),
    .a_enable     (frames_a_enable),
    .a_write      (frames_a_write),
    .a_address    (frames_a_address),
    .a_write_data (frames_a_write_data),
    .a_bit_mask   (frames_a_bit_mask),
    .a_read_data  (frames_a_read_data),
    .b_enable     (frames_b_enable),
    .b_write      (frames_b_write),
    .b_address    (frames_b_address),
    .b_write_data (frames_b_write_data),
    .b_bit_mask   (frames_b_bit_mask),
    .b_read_data  (frames_b_read_data)
  );

  sram_sp_2048x64 u_history (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (history_read_data)
  );

  // The control bits enter the station in the cycle in which their history word leaves the macro.
  bus_station #(
    .WIDTH (71)
  ) u_history_read_station (
    .clk      (clk),
    .reset_n  (engine_reset_n),
    .data_in  ({station_sweep_start, station_pair_start, station_pair_index, station_history_valid,
                history_read_data}),
    .data_out ({lane_sweep_start, lane_pair_start, lane_pair_index, lane_history_valid,
                lane_history_data})
  );

  // PORT A
  // Every phase unit holds its port A outputs at zero outside its phase, so an OR merges them.
  assign frames_a_enable = own_frames_enable | resampler_frames_enable | filterbank_frames_enable
                         | step_frames_enable | drift_frames_enable;
  assign frames_a_write = own_frames_write | resampler_frames_write | filterbank_frames_write
                        | step_frames_write | drift_frames_write;
  assign frames_a_address = own_frames_address | resampler_frames_address | filterbank_frames_address
                          | step_frames_address | drift_frames_address;
  assign frames_a_write_data = own_frames_write_data | resampler_frames_write_data
                             | filterbank_frames_write_data | step_frames_write_data
                             | drift_frames_write_data;
  assign frames_a_bit_mask = own_frames_bit_mask | resampler_frames_bit_mask | filterbank_frames_bit_mask
                           | step_frames_bit_mask | drift_frames_bit_mask;
  assign frames_read_data = frames_a_read_data;

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_a_read_register <= '0;
      frames_b_read_register <= '0;
    end else begin
      frames_a_read_register <= frames_a_read_data;
      frames_b_read_register <= frames_b_read_data;
    end
  end

  // ZERO SWEEP
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      sweeping <= 1'b1;
      sweep_counter <= '0;
      station_sweep_start <= 1'b0;
    end else begin
      station_sweep_start <= sweeping && (sweep_counter == 12'd0);
      if (sweeping) begin
        sweep_counter <= sweep_counter + 12'd1;
        if (sweep_counter == SWEEP_LAST) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  assign history_sweeping = sweeping && !sweep_counter[11];
  assign frames_sweeping = sweeping && (sweep_counter[11:9] == 3'd0);

  // FRAME COUNTING
  // A frame is counted when it continues a collection, or starts one while RUN is set after the sweep.
  // The transmit data of the next frame is fetched from the half of the hop that frame will belong to.
  assign rx_counted = collecting || (run && !sweeping);
  assign tx_read = rx_counted && ((frame_index != 4'd15) || run) && !(tx_half ? tx_stale[1] : tx_stale[0]);
  assign tx_half = collect_hop[0] ^ (frame_index == 4'd15);
  assign tx_index = frame_index + 4'd1;

  // A frame that is not counted and a dropped hop make both transmit halves stale, and a stale half is
  // sent as zeros. A half is read again once a hop of its parity has been collected, because a hop still
  // running at the stop writes its half after it.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      tx_stale <= 2'b11;
    end else if (rx_valid && (!rx_counted || ((frame_index == 4'd15) && !run))) begin
      tx_stale <= 2'b11;
    end else if (rx_valid && (frame_index == 4'd15)) begin
      tx_stale <= tx_stale & ~{collect_hop[0], !collect_hop[0]};
    end
  end

  // The hop counters change at most once a frame, so their increments are taken a cycle ahead.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      collect_hop_next <= 32'd1;
      hop_count_next <= 32'd1;
    end else begin
      collect_hop_next <= collect_hop + 32'd1;
      hop_count_next <= hop_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      collecting <= 1'b0;
      frame_index <= '0;
      collect_hop <= '0;
      collect_mod9 <= '0;
    end else if (rx_valid && rx_counted) begin
      if (frame_index == 4'd15) begin
        collecting <= 1'b0;
        frame_index <= '0;
        if (run) begin
          collect_hop <= collect_hop_next;
          collect_mod9 <= (collect_mod9 == 4'd8) ? 4'd0 : collect_mod9 + 4'd1;
        end
      end else begin
        collecting <= 1'b1;
        frame_index <= frame_index + 4'd1;
      end
    end
  end

  // PORT B REQUESTS
  always_comb begin
    case (rx_microphone)
      2'd0:    microphone_base = 7'(MICROPHONE_FRAMES[9:3]);
      2'd1:    microphone_base = 7'(MICROPHONE_FRAMES[9:3] + 7'd9);
      2'd2:    microphone_base = 7'(MICROPHONE_FRAMES[9:3] + 7'd18);
      default: microphone_base = 7'(MICROPHONE_FRAMES[9:3] + 7'd27);
    endcase
  end

  assign microphone_sample = rx_hold[16 * rx_microphone +: 16];

  assign port_b_fifo = decimated_pending && !frames_sweeping;
  assign port_b_receive = rx_pending && !frames_sweeping && !port_b_fifo;
  assign port_b_transmit = tx_pending && !frames_sweeping && !port_b_fifo && !rx_pending;

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      decimated_pending <= 1'b0;
      decimated_hold <= '0;
      fifo_write_count <= '0;
      rx_pending <= 1'b0;
      rx_microphone <= '0;
      rx_hold <= '0;
      rx_mod9 <= '0;
      rx_word <= '0;
      rx_odd <= 1'b0;
      rx_hop_due <= 1'b0;
      rx_due_hop <= '0;
      rx_due_mod9 <= '0;
      tx_pending <= 1'b0;
      tx_slot <= '0;
      tx_base <= '0;
      tx_word <= '0;
      tx_odd <= 1'b0;
      hop_due <= 1'b0;
    end else begin
      hop_due <= 1'b0;

      // decimator
      if (decimated_valid) begin
        decimated_pending <= 1'b1;
        decimated_hold <= decimated_sample;
      end else if (port_b_fifo) begin
        decimated_pending <= 1'b0;
      end
      if (port_b_fifo) begin
        fifo_write_count <= fifo_write_count + 16'd1;
      end

      // microphone receive
      if (rx_valid) begin
        rx_hold <= rx_samples;
        rx_pending <= rx_counted;
        rx_microphone <= '0;
        rx_mod9 <= collect_mod9;
        rx_word <= frame_index[3:1];
        rx_odd <= frame_index[0];
        rx_hop_due <= (frame_index == 4'd15) && run;
        rx_due_hop <= collect_hop;
        rx_due_mod9 <= collect_mod9;
      end else if (port_b_receive) begin
        rx_microphone <= rx_microphone + 2'd1;
        if (rx_microphone == 2'd3) begin
          rx_pending <= 1'b0;
          hop_due <= rx_hop_due;
        end
      end

      // transmit
      if (rx_valid) begin
        tx_pending <= tx_read;
        tx_slot <= '0;
        tx_base <= tx_half ? 7'(TRANSMIT_BASE[9:3] + 7'd5) : 7'(TRANSMIT_BASE[9:3]);
        tx_word <= tx_index[3:1];
        tx_odd <= tx_index[0];
      end else if (port_b_transmit) begin
        tx_slot <= tx_slot + 3'd1;
        if (tx_slot == 3'd4) begin
          tx_pending <= 1'b0;
        end
      end
    end
  end

  // PORT B
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      frames_b_enable <= 1'b0;
      frames_b_write <= 1'b0;
      frames_b_address <= '0;
      frames_b_write_data <= '0;
      frames_b_bit_mask <= '0;
      tx_tag_valid_0 <= 1'b0;
      tx_tag_slot_0 <= '0;
    end else begin
      frames_b_enable <= 1'b0;
      frames_b_write <= 1'b0;
      tx_tag_valid_0 <= 1'b0;
      if (frames_sweeping) begin
        frames_b_enable <= 1'b1;
        frames_b_write <= 1'b1;
        frames_b_address <= {1'b1, sweep_counter[8:0]};
        frames_b_write_data <= '0;
        frames_b_bit_mask <= {32{1'b1}};
      end else if (port_b_fifo) begin
        frames_b_enable <= 1'b1;
        frames_b_write <= 1'b1;
        frames_b_address <= FIFO_BASE + {4'd0, fifo_write_count[6:1]};
        frames_b_write_data <= {decimated_hold, decimated_hold};
        frames_b_bit_mask <= fifo_write_count[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else if (port_b_receive) begin
        frames_b_enable <= 1'b1;
        frames_b_write <= 1'b1;
        frames_b_address <= {microphone_base + {3'd0, rx_mod9}, rx_word};
        frames_b_write_data <= {microphone_sample, microphone_sample};
        frames_b_bit_mask <= rx_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else if (port_b_transmit) begin
        frames_b_enable <= 1'b1;
        frames_b_address <= {tx_base + {4'd0, tx_slot}, tx_word};
        frames_b_bit_mask <= '0;
        tx_tag_valid_0 <= 1'b1;
        tx_tag_slot_0 <= tx_slot;
      end
    end
  end

  // TRANSMIT DATA
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      tx_tag_valid_1 <= 1'b0;
      tx_tag_valid_2 <= 1'b0;
      tx_tag_slot_1 <= '0;
      tx_tag_slot_2 <= '0;
      tx_samples <= '0;
      tx_load <= 1'b0;
    end else begin
      tx_tag_valid_1 <= tx_tag_valid_0;
      tx_tag_valid_2 <= tx_tag_valid_1;
      tx_tag_slot_1 <= tx_tag_slot_0;
      tx_tag_slot_2 <= tx_tag_slot_1;
      tx_load <= 1'b0;
      if (rx_valid && !tx_read) begin
        tx_samples <= '0;
        tx_load <= 1'b1;
      end else if (tx_tag_valid_2) begin
        // Each slot is written through a fixed slice. A variable slice becomes a shift by a negative
        // amount in the netlist, and the simulation of the netlist takes that as no shift.
        for (int slot = 0; slot < 5; slot++) begin
          if (tx_tag_slot_2 == 3'(slot)) begin
            tx_samples[16 * slot +: 16] <= tx_odd ? frames_b_read_register[31:16]
                                                  : frames_b_read_register[15:0];
          end
        end
        tx_load <= (tx_tag_slot_2 == 3'd4);
      end
    end
  end

  // HOP CONTROL
  assign arrived_count = due_write_count - previous_write_count;

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      due_pending <= 1'b0;
      due_hop <= '0;
      due_mod9 <= '0;
      due_write_count <= '0;
      hop_overrun <= 1'b0;
    end else begin
      hop_overrun <= hop_due && (due_pending || (hop_state != HOP_IDLE));
      if (hop_due) begin
        due_pending <= 1'b1;
        due_hop <= rx_due_hop;
        due_mod9 <= rx_due_mod9;
        due_write_count <= fifo_write_count;
      end else if ((hop_state == HOP_IDLE) && !sweeping) begin
        due_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      hop_state <= HOP_IDLE;
      wait_counter <= '0;
      hop_busy <= 1'b0;
      hop_start <= 1'b0;
      hop_toggle <= 1'b0;
      hop <= '0;
      hop_mod9 <= '0;
      write_count <= '0;
      previous_write_count <= '0;
      ref_present <= 1'b0;
      resample_start <= 1'b0;
      analysis_start <= 1'b0;
      step_start <= 1'b0;
      drift_start <= 1'b0;
      synthesis_start <= 1'b0;
      history_go <= 1'b0;
      lanes_go <= 1'b0;
      hop_count <= '0;
      hop_cycles <= '0;
      cycle_counter <= '0;
    end else begin
      hop_start <= 1'b0;
      resample_start <= 1'b0;
      analysis_start <= 1'b0;
      step_start <= 1'b0;
      drift_start <= 1'b0;
      synthesis_start <= 1'b0;
      history_go <= 1'b0;
      lanes_go <= 1'b0;
      if (hop_busy) begin
        cycle_counter <= cycle_counter + 32'd1;
      end
      case (hop_state)
        HOP_IDLE: begin
          if (due_pending && !sweeping) begin
            hop_state <= HOP_WAIT;
            wait_counter <= '0;
            hop_busy <= 1'b1;
            hop_start <= 1'b1;
            hop_toggle <= !hop_toggle;
            hop <= due_hop;
            hop_mod9 <= due_mod9;
            write_count <= due_write_count;
            previous_write_count <= due_write_count;
            ref_present <= (arrived_count[15:3] != 13'd0);
            cycle_counter <= '0;
          end
        end
        // the register file takes its hop copies at hop_start
        HOP_WAIT: begin
          wait_counter <= wait_counter + 2'd1;
          if (wait_counter == 2'd1) begin
            hop_state <= HOP_RESAMPLE;
            resample_start <= 1'b1;
          end
        end
        HOP_RESAMPLE: begin
          if (resample_done) begin
            hop_state <= HOP_ANALYSIS;
            analysis_start <= 1'b1;
          end
        end
        HOP_ANALYSIS: begin
          if (analysis_done) begin
            hop_state <= HOP_HISTORY;
            history_go <= 1'b1;
          end
        end
        HOP_HISTORY: begin
          if (history_finished) begin
            hop_state <= HOP_STEP;
            step_start <= 1'b1;
          end
        end
        HOP_STEP: begin
          if (step_done) begin
            hop_state <= HOP_DRIFT;
            drift_start <= 1'b1;
          end
        end
        HOP_DRIFT: begin
          if (drift_done) begin
            hop_state <= HOP_LANES;
            lanes_go <= 1'b1;
          end
        end
        HOP_LANES: begin
          if (lanes_finished) begin
            hop_state <= HOP_SYNTHESIS;
            synthesis_start <= 1'b1;
          end
        end
        HOP_SYNTHESIS: begin
          if (synthesis_done) begin
            hop_state <= HOP_END;
            hop_busy <= 1'b0;
          end
        end
        HOP_END: begin
          hop_state <= HOP_IDLE;
          hop_count <= hop_count_next;
          hop_cycles <= cycle_counter;
        end
        default: begin
          hop_state <= HOP_IDLE;
        end
      endcase
    end
  end

  assign busy = sweeping | hop_busy;

  // HISTORY PHASE
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      history_reading <= 1'b0;
      history_band <= '0;
      history_tag_valid_1 <= 1'b0;
      history_tag_valid_2 <= 1'b0;
      history_tag_band_1 <= '0;
      history_tag_band_2 <= '0;
      history_low <= '0;
      history_finished <= 1'b0;
    end else begin
      if (history_go) begin
        history_reading <= 1'b1;
        history_band <= '0;
      end else if (history_reading) begin
        history_band <= history_band + 5'd1;
        if (history_band == 5'd31) begin
          history_reading <= 1'b0;
        end
      end
      history_tag_valid_1 <= history_tag_valid_0;
      history_tag_valid_2 <= history_tag_valid_1;
      history_tag_band_1 <= history_tag_band_0;
      history_tag_band_2 <= history_tag_band_1;
      if (history_tag_valid_2 && !history_tag_band_2[0]) begin
        history_low <= frames_a_read_register;
      end
      history_finished <= history_tag_valid_2 && (history_tag_band_2 == 5'd31);
    end
  end

  // U_HISTORY
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_address <= '0;
      history_write_data <= '0;
      station_history_valid <= 1'b0;
    end else begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      station_history_valid <= history_enable && !history_write;
      if (history_sweeping) begin
        history_enable <= 1'b1;
        history_write <= 1'b1;
        history_address <= sweep_counter[10:0];
        history_write_data <= '0;
      end else if (history_tag_valid_2 && history_tag_band_2[0]) begin
        history_enable <= 1'b1;
        history_write <= 1'b1;
        history_address <= {history_tag_band_2[4:1], hop[6:0]};
        history_write_data <= {frames_a_read_register, history_low};
      end else if (pairs_running && (pair_cycle[1:0] == 2'd2)) begin
        history_enable <= 1'b1;
        history_address <= {pair_index, hop[6:0] - pair_cycle[8:2]};
      end
    end
  end

  // LANE PHASE
  // Pair k starts when the band parameters of pair 0 are out, and every 1,024 cycles after that. History
  // sample j is read in cycle 3 + 4j of its pair, and the parameters of pair k + 1 are read from cycle
  // 720, after the errors of pair k have been written back.
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      first_parameters <= 1'b0;
      pairs_running <= 1'b0;
      pairs_done <= 1'b0;
      pair_index <= '0;
      pair_cycle <= '0;
      station_pair_start <= 1'b0;
      station_pair_index <= '0;
      lanes_finished <= 1'b0;
    end else begin
      station_pair_start <= 1'b0;
      lanes_finished <= 1'b0;
      if (lanes_go) begin
        first_parameters <= 1'b1;
        pairs_done <= 1'b0;
      end else if (first_parameters && parameter_tag_valid_2 && (parameter_tag_step_2 == 4'd8)) begin
        first_parameters <= 1'b0;
        pairs_running <= 1'b1;
        pair_index <= '0;
        pair_cycle <= '0;
        station_pair_start <= 1'b1;
        station_pair_index <= '0;
      end else if (pairs_running) begin
        pair_cycle <= pair_cycle + 10'd1;
        if (pair_cycle == PAIR_LAST_CYCLE) begin
          if (pair_index == 4'd15) begin
            pairs_running <= 1'b0;
            pairs_done <= 1'b1;
          end else begin
            pair_index <= pair_index + 4'd1;
            station_pair_start <= 1'b1;
            station_pair_index <= pair_index + 4'd1;
          end
        end
      end else if (pairs_done && (error_count == 8'd128) && !lane0_queue_ready && !lane1_queue_ready) begin
        pairs_done <= 1'b0;
        lanes_finished <= 1'b1;
      end
    end
  end

  // PARAMETER READS
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      parameters_reading <= 1'b0;
      parameter_step <= '0;
      parameter_pair <= '0;
    end else begin
      if (lanes_go) begin
        parameters_reading <= 1'b1;
        parameter_step <= '0;
        parameter_pair <= '0;
      end else if (pairs_running && (pair_cycle == PARAMETER_READ_CYCLE) && (pair_index != 4'd15)) begin
        parameters_reading <= 1'b1;
        parameter_step <= '0;
        parameter_pair <= pair_index + 4'd1;
      end else if (parameters_reading && !error_dequeue) begin
        parameter_step <= parameter_step + 4'd1;
        if (parameter_step == 4'd8) begin
          parameters_reading <= 1'b0;
        end
      end
    end
  end

  // read 0 is the step word of the pair, reads 1 to 8 the d values, alternating between the lanes
  assign parameter_item = 3'(parameter_step - 4'd1);
  assign parameter_tag_item = 3'(parameter_tag_step_2 - 4'd1);

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      parameter_tag_valid_1 <= 1'b0;
      parameter_tag_valid_2 <= 1'b0;
      parameter_tag_step_1 <= '0;
      parameter_tag_step_2 <= '0;
      step_word <= '0;
      lane0_param_valid <= 1'b0;
      lane0_param_stream <= '0;
      lane0_param_d <= '0;
      lane0_param_mu <= '0;
      lane1_param_valid <= 1'b0;
      lane1_param_stream <= '0;
      lane1_param_d <= '0;
      lane1_param_mu <= '0;
    end else begin
      parameter_tag_valid_1 <= parameter_tag_valid_0;
      parameter_tag_valid_2 <= parameter_tag_valid_1;
      parameter_tag_step_1 <= parameter_tag_step_0;
      parameter_tag_step_2 <= parameter_tag_step_1;
      lane0_param_valid <= 1'b0;
      lane1_param_valid <= 1'b0;
      if (parameter_tag_valid_2) begin
        if (parameter_tag_step_2 == 4'd0) begin
          step_word <= frames_a_read_register;
        end else if (!parameter_tag_item[0]) begin
          lane0_param_valid <= 1'b1;
          lane0_param_stream <= {1'b0, parameter_tag_item[2:1]};
          lane0_param_d <= frames_a_read_register;
          lane0_param_mu <= parameter_tag_item[1] ? step_word[31:16] : step_word[15:0];
        end else begin
          lane1_param_valid <= 1'b1;
          lane1_param_stream <= {1'b1, parameter_tag_item[2:1]};
          lane1_param_d <= frames_a_read_register;
          lane1_param_mu <= parameter_tag_item[1] ? step_word[31:16] : step_word[15:0];
        end
      end
    end
  end

  // ERROR QUEUES
  // Both lanes may return an error in the same cycle and port A takes one write a cycle.
  assign lane0_queue_ready = (lane0_write_pointer != lane0_read_pointer);
  assign lane1_queue_ready = (lane1_write_pointer != lane1_read_pointer);
  assign error_dequeue = (hop_state == HOP_LANES) && (lane0_queue_ready || lane1_queue_ready);
  assign error_entry = lane0_queue_ready ? lane0_queue[lane0_read_pointer[1:0]]
                                         : lane1_queue[lane1_read_pointer[1:0]];

  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      for (int i = 0; i < 4; i++) begin
        lane0_queue[i] <= '0;
        lane1_queue[i] <= '0;
      end
      lane0_write_pointer <= '0;
      lane0_read_pointer <= '0;
      lane1_write_pointer <= '0;
      lane1_read_pointer <= '0;
      error_count <= '0;
    end else begin
      if (lane0_error_valid) begin
        lane0_queue[lane0_write_pointer[1:0]] <= {lane0_error_stream, lane0_error_band, lane0_error_value};
        lane0_write_pointer <= lane0_write_pointer + 3'd1;
      end
      if (lane1_error_valid) begin
        lane1_queue[lane1_write_pointer[1:0]] <= {lane1_error_stream, lane1_error_band, lane1_error_value};
        lane1_write_pointer <= lane1_write_pointer + 3'd1;
      end
      if (error_dequeue && lane0_queue_ready) begin
        lane0_read_pointer <= lane0_read_pointer + 3'd1;
      end else if (error_dequeue) begin
        lane1_read_pointer <= lane1_read_pointer + 3'd1;
      end
      if (lanes_go) begin
        error_count <= '0;
      end else if (error_dequeue) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

  // SEQUENCER PORT A
  always_ff @(posedge clk or negedge engine_reset_n) begin
    if (!engine_reset_n) begin
      own_frames_enable <= 1'b0;
      own_frames_write <= 1'b0;
      own_frames_address <= '0;
      own_frames_write_data <= '0;
      own_frames_bit_mask <= '0;
      history_tag_valid_0 <= 1'b0;
      history_tag_band_0 <= '0;
      parameter_tag_valid_0 <= 1'b0;
      parameter_tag_step_0 <= '0;
    end else begin
      own_frames_enable <= 1'b0;
      own_frames_write <= 1'b0;
      own_frames_address <= '0;
      own_frames_write_data <= '0;
      own_frames_bit_mask <= '0;
      history_tag_valid_0 <= 1'b0;
      parameter_tag_valid_0 <= 1'b0;
      if (frames_sweeping) begin
        own_frames_enable <= 1'b1;
        own_frames_write <= 1'b1;
        own_frames_address <= {1'b0, sweep_counter[8:0]};
        own_frames_bit_mask <= {32{1'b1}};
      end else if (history_reading) begin
        own_frames_enable <= 1'b1;
        own_frames_address <= REFERENCE_BANDS + {5'd0, history_band};
        history_tag_valid_0 <= 1'b1;
        history_tag_band_0 <= history_band;
      end else if (error_dequeue) begin
        own_frames_enable <= 1'b1;
        own_frames_write <= 1'b1;
        own_frames_address <= MICROPHONE_BANDS + {3'd0, error_entry[39:38], error_entry[36:32]};
        own_frames_write_data <= error_entry[31:0];
        own_frames_bit_mask <= {32{1'b1}};
      end else if (parameters_reading) begin
        own_frames_enable <= 1'b1;
        if (parameter_step == 4'd0) begin
          own_frames_address <= STEP_SIZES | {6'd0, parameter_pair};
        end else begin
          own_frames_address <= MICROPHONE_BANDS + {3'd0, parameter_item[0], parameter_item[2],
                                                   parameter_pair, parameter_item[1]};
        end
        parameter_tag_valid_0 <= 1'b1;
        parameter_tag_step_0 <= parameter_step;
      end
    end
  end

  // CHECKS
  // only one unit drives port A in any cycle
  always_ff @(posedge clk) begin
    if (engine_reset_n) begin
      assert ($onehot0({own_frames_enable, resampler_frames_enable, filterbank_frames_enable,
                        step_frames_enable, drift_frames_enable}));
    end
  end

endmodule
