// SPI slave

module trk_spi_slave (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] response_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  logic [6:0]  bit_index;
  logic [30:0] shift;
  logic [31:0] incoming;
  logic        frame_write;
  logic        frame_read;
  logic [15:0] frame_address;
  logic        read_issued;
  logic        read_valid;
  logic [31:0] read_shift;

  logic        ack_sync;
  logic        outstanding;
  logic        read_point;
  logic        write_point;
  logic        accept;

  // bring the core's acknowledge toggle over
  trk_sync_bit u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The last bit of a field is taken straight from spi_mosi, so a field is
  // complete on the edge that samples it.
  assign incoming    = {shift, spi_mosi};
  assign outstanding = request_toggle != ack_sync;
  assign read_point  = frame_read & (bit_index == 7'd23);
  assign write_point = frame_write & (bit_index == 7'd55);
  assign accept      = (read_point | write_point) & ~outstanding;
  assign read_valid  = read_issued & ~outstanding;

  // frame logic, cleared while spi_cs_n is high
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_index     <= 7'd0;
      shift         <= 31'd0;
      frame_write   <= 1'b0;
      frame_read    <= 1'b0;
      frame_address <= 16'd0;
      read_issued   <= 1'b0;
      read_shift    <= 32'd0;
      spi_miso      <= 1'b0;
    end else begin
      if (bit_index != 7'd64) begin
        bit_index <= bit_index + 7'd1;
      end
      shift <= incoming[30:0];

      if (bit_index == 7'd7) begin
        frame_write <= incoming[7:0] == COMMAND_WRITE;
        frame_read  <= incoming[7:0] == COMMAND_READ;
      end
      if (bit_index == 7'd23) begin
        frame_address <= incoming[15:0];
      end
      if (read_point) begin
        read_issued <= ~outstanding;
      end

      // launch VALID on edge 30 and the data MSB first after it
      if (frame_read && bit_index == 7'd30) begin
        spi_miso   <= read_valid;
        read_shift <= read_valid ? response_rdata : 32'd0;
      end else begin
        spi_miso   <= read_shift[31];
        read_shift <= {read_shift[30:0], 1'b0};
      end
    end
  end

  // Handshake registers are cleared by the chip reset alone, so a frame
  // that ends early leaves a request in flight undisturbed.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 16'd0;
      request_wdata   <= 32'd0;
    end else if (accept) begin
      request_toggle  <= ~request_toggle;
      request_write   <= write_point;
      request_address <= read_point ? incoming[15:0] : frame_address;
      if (write_point) begin
        request_wdata <= incoming;
      end
    end
  end

endmodule
