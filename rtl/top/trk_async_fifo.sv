// Sample FIFO

module trk_async_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write_valid,
  input  logic [23:0] write_data,
  output logic        overflow,

  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        read_enable,
  output logic [23:0] read_data,
  output logic [3:0]  read_level,
  output logic        read_empty
);

  logic [23:0] storage [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write_now;

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_binary_sync;

  // synchronize each pointer bit into the other clock
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    trk_sync_bit u_read_pointer_sync (
      .clk   (clk_write),
      .rst_n (rst_write_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );

    trk_sync_bit u_write_pointer_sync (
      .clk   (clk_read),
      .rst_n (rst_read_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  // write side
  assign write_binary_next = write_binary + 4'd1;
  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_now         = write_valid & ~overflow & ~full;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      overflow     <= 1'b0;
    end else begin
      if (write_valid && !overflow && full) begin
        overflow <= 1'b1;
      end
      if (write_now) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      for (int i = 0; i < 8; i++) begin
        storage[i] <= 24'd0;
      end
    end else if (write_now) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // read side
  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];

  assign read_level       = write_binary_sync - read_binary;
  assign read_empty       = read_gray == write_gray_sync;
  assign read_binary_next = read_binary + 4'd1;

  // The head word was written at least two read clocks before its pointer
  // arrives here, so the read side takes it straight from the array.
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_enable && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
