module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        pin_rst_n,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [23:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // frame reset
  // spi_cs_n high resets the frame without any spi_sclk edge. In test only the pin resets it, so
  // that scan controls the reset of every flop.
  logic frame_rst_n;

  assign frame_rst_n = pin_rst_n & (test_mode | ~spi_cs_n);

  // acknowledge from the core
  logic acknowledge_sync;
  logic answered;

  synchronizer u_acknowledge_sync (
    .clk   (spi_sclk),
    .rst_n (pin_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign answered = acknowledge_sync == request_toggle;

  // frame shift and bit count
  logic [6:0]  bit_count;
  logic [31:0] shift;
  logic [7:0]  command;
  logic [15:0] address;
  logic        command_write;
  logic        command_read;
  logic        load_read_data;
  logic        sending;

  assign command = {shift[6:0], spi_mosi};
  assign address = {shift[14:0], spi_mosi};
  assign load_read_data = (bit_count == 7'd31) & command_read & answered;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      sending <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_count != 7'd64) begin
        bit_count <= bit_count + 7'd1;
      end

      if (load_read_data) begin
        shift <= {read_data[30:0], spi_mosi};
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end

      if (bit_count == 7'd7) begin
        command_write <= command == COMMAND_WRITE;
        command_read <= command == COMMAND_READ;
      end

      // read data on bits 33 to 64
      if (bit_count == 7'd31) begin
        sending <= load_read_data;
      end else if (bit_count == 7'd62) begin
        sending <= 1'b0;
      end

      if (load_read_data) begin
        spi_miso <= read_data[31];
      end else begin
        spi_miso <= sending & shift[31];
      end
    end
  end

  // request holding register
  // The address is taken at bit 24 for a write as well. The core took the previous request within
  // a few core cycles of its last bit, long before the next frame reaches bit 24.
  always_ff @(posedge spi_sclk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      if (bit_count == 7'd23 && (command_read || command_write)) begin
        request_address <= address;
      end

      if (bit_count == 7'd23 && command_read) begin
        request_toggle <= ~request_toggle;
        request_write <= 1'b0;
      end

      if (bit_count == 7'd63 && command_write) begin
        request_toggle <= ~request_toggle;
        request_write <= 1'b1;
        request_data <= {shift[22:0], spi_mosi};
      end
    end
  end

endmodule
