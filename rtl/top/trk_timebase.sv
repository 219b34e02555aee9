// Epoch timebase

module trk_timebase #(
  parameter logic [23:0] EPOCH_LENGTH_RESET = 24'd151999
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [23:0] epoch_length,
  input  logic        epoch_restart,
  input  logic        irq_enable,
  output logic        epoch_strobe,
  output logic [7:0]  epoch_count,
  output logic        irq,
  output logic        epoch
);

  logic [11:0] count_low;
  logic [11:0] count_high;
  logic        low_zero;
  logic        last;
  logic [2:0]  stretch;

  // The first epoch after reset also lasts EPOCH_LENGTH + 1 cycles, so the
  // counter starts from the register's reset value. A write of the length
  // restarts the count without a strobe, so the next epoch comes
  // EPOCH_LENGTH + 1 cycles after the write.
  // The count runs down in two 12-bit halves, and flags for the cycle in
  // which the low half is zero and for the last cycle of the epoch are set
  // a cycle ahead, so no path carries through all 24 bits.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count_low    <= EPOCH_LENGTH_RESET[11:0];
      count_high   <= EPOCH_LENGTH_RESET[23:12];
      low_zero     <= EPOCH_LENGTH_RESET[11:0] == 12'd0;
      last         <= EPOCH_LENGTH_RESET == 24'd0;
      epoch_strobe <= 1'b0;
      epoch_count  <= 8'd0;
    end else begin
      if (last | epoch_restart) begin
        count_low  <= epoch_length[11:0];
        count_high <= epoch_length[23:12];
        low_zero   <= epoch_length[11:0] == 12'd0;
        last       <= epoch_length == 24'd0;
      end else begin
        count_low <= count_low - 12'd1;
        if (low_zero) begin
          count_high <= count_high - 12'd1;
        end
        low_zero <= count_low == 12'd1;
        last     <= (count_high == 12'd0) & (count_low == 12'd1);
      end
      epoch_strobe <= last & ~epoch_restart;
      if (epoch_strobe) begin
        epoch_count <= epoch_count + 8'd1;
      end
    end
  end

  // hold irq and epoch high for eight cycles from the strobe
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stretch <= 3'd0;
      epoch   <= 1'b0;
      irq     <= 1'b0;
    end else begin
      if (last & ~epoch_restart) begin
        stretch <= 3'd7;
        epoch   <= 1'b1;
        irq     <= irq_enable;
      end else if (stretch != 3'd0) begin
        stretch <= stretch - 3'd1;
        irq     <= irq_enable;
      end else begin
        epoch <= 1'b0;
        irq   <= 1'b0;
      end
    end
  end

endmodule
