// SPI mode 0 host port: frame decode on spi_sclk, register file accesses on clk.
module spi_port (
  input  logic        clk,
  input  logic        reset_n,          // chip reset, clk domain
  input  logic        test_mode,
  input  logic        sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        host_request,     // one clk cycle
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_read_valid,  // one clk cycle, answers a read request
  input  logic [31:0] host_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  localparam logic [2:0] FIELD_COMMAND = 3'd0;
  localparam logic [2:0] FIELD_ADDRESS = 3'd1;
  localparam logic [2:0] FIELD_DUMMY = 3'd2;
  localparam logic [2:0] FIELD_DATA = 3'd3;
  localparam logic [2:0] FIELD_IGNORE = 3'd4;

  // RESETS
  // The shift logic is held in reset while the chip reset is asserted, while
  // spi_cs_n is high, and after the chip reset until clk has seen spi_cs_n
  // high (armed). A frame cut by the chip reset is then ignored to its end.
  logic clk_reset_n;
  logic armed;
  logic word_reset_n;
  logic frame_reset_n;

  assign clk_reset_n = reset_n | test_mode;
  assign word_reset_n = clk_reset_n;
  assign frame_reset_n = (reset_n & armed & ~spi_cs_n) | test_mode;

  assign spi_miso_enable = ~spi_cs_n;

  // CROSSINGS
  logic        chip_select_seen;
  logic        request_toggle;
  logic        request_seen;
  logic        request_acknowledge;
  logic        response_toggle;
  logic        response_seen;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;

  sync_2ff u_chip_select_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (spi_cs_n),
    .data_out (chip_select_seen)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  sync_2ff u_response_sync (
    .clk      (sclk),
    .reset_n  (word_reset_n),
    .data_in  (response_toggle),
    .data_out (response_seen)
  );

  // SCLK: FIELDS
  logic [2:0]  field;
  logic [4:0]  bit_count;
  logic        reading;
  logic [30:0] shift_in;
  logic [31:0] received;
  logic [15:0] address;
  logic        command_end;
  logic        address_end;
  logic        dummy_end;
  logic        word_end;
  logic        fetch;
  logic        store;

  assign received = {shift_in, spi_mosi};
  assign command_end = (field == FIELD_COMMAND) & (bit_count == 5'd7);
  assign address_end = (field == FIELD_ADDRESS) & (bit_count == 5'd15);
  assign dummy_end = (field == FIELD_DUMMY) & (bit_count == 5'd7);
  assign word_end = (field == FIELD_DATA) & (bit_count == 5'd31);
  assign fetch = (address_end & reading) | dummy_end | (word_end & reading);
  assign store = word_end & ~reading;

  always_ff @(posedge sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift_in <= 31'd0;
    end else begin
      shift_in <= received[30:0];
    end
  end

  always_ff @(posedge sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      field <= FIELD_COMMAND;
      bit_count <= 5'd0;
      reading <= 1'b0;
    end else if (command_end) begin
      bit_count <= 5'd0;
      reading <= (received[7:0] == COMMAND_READ);
      if ((received[7:0] == COMMAND_WRITE) || (received[7:0] == COMMAND_READ)) begin
        field <= FIELD_ADDRESS;
      end else begin
        field <= FIELD_IGNORE;
      end
    end else if (address_end) begin
      bit_count <= 5'd0;
      field <= reading ? FIELD_DUMMY : FIELD_DATA;
    end else if (dummy_end) begin
      bit_count <= 5'd0;
      field <= FIELD_DATA;
    end else if (field != FIELD_IGNORE) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // a read runs one word ahead, for the fetch
  always_ff @(posedge sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      address <= 16'd0;
    end else if (address_end && reading) begin
      address <= received[15:0] + 16'd1;
    end else if (address_end) begin
      address <= received[15:0];
    end else if (fetch || store) begin
      address <= address + 16'd1;
    end
  end

  // SCLK: REQUEST
  // These registers are outside the chip select reset, so a word completed
  // just before spi_cs_n rises still reaches clk.
  always_ff @(posedge sclk or negedge word_reset_n) begin
    if (!word_reset_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 16'd0;
      request_data <= 32'd0;
    end else if (address_end && reading) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= received[15:0];
    end else if (fetch) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= address;
    end else if (store) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= address;
      request_data <= received;
    end
  end

  // SCLK: READ DATA
  // The fetched word is taken at the last dummy bit and at the end of every
  // data word. It is ready once the response toggle equals the request toggle.
  logic [31:0] send_shift;
  logic        response_ready;

  assign response_ready = ~(response_seen ^ request_toggle);

  always_ff @(posedge sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      send_shift <= 32'd0;
    end else if (dummy_end || (word_end && reading)) begin
      send_shift <= response_ready ? response_data : 32'd0;
    end else begin
      send_shift <= {send_shift[30:0], 1'b0};
    end
  end

  // output changes on the falling edge
  always_ff @(negedge sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= send_shift[31];
    end
  end

  // CLK: ARMING
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      armed <= 1'b0;
    end else if (chip_select_seen) begin
      armed <= 1'b1;
    end
  end

  // CLK: ACCESS
  // Until armed the acknowledge only reloads from the synchronizer, which
  // discards whatever it shows just after the chip reset.
  logic arrived;
  logic read_outstanding;

  assign arrived = armed & (request_seen ^ request_acknowledge);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      request_acknowledge <= 1'b0;
      host_request <= 1'b0;
    end else begin
      request_acknowledge <= request_seen;
      host_request <= arrived;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      host_write <= 1'b0;
      host_address <= 16'd0;
      host_write_data <= 32'd0;
    end else if (arrived) begin
      host_write <= request_write;
      host_address <= request_address;
      host_write_data <= request_data;
    end
  end

  // CLK: RESPONSE
  // A write is answered when it is taken, a read when its data returns.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      read_outstanding <= 1'b0;
      response_toggle <= 1'b0;
    end else if (arrived && request_write) begin
      response_toggle <= request_seen;
    end else if (arrived) begin
      read_outstanding <= 1'b1;
    end else if (read_outstanding && host_read_valid) begin
      read_outstanding <= 1'b0;
      response_toggle <= request_acknowledge;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      response_data <= 32'd0;
    end else if (read_outstanding && host_read_valid) begin
      response_data <= host_read_data;
    end
  end

endmodule
