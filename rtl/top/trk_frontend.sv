// Front end read side

module trk_frontend (
  input  logic            clk_core,
  input  logic            rst_n,

  input  logic [3:0]      fifo_level,
  input  logic            fifo_empty,
  input  logic [23:0]     fifo_data,
  input  logic            fifo_overflow,
  output logic            fifo_read,

  output logic [3:0][2:0] sample,
  output logic [1:0]      sample_phase,
  output logic            sample_valid,

  output logic            overflow,
  output logic            underflow,
  output logic            running
);

  logic        started;
  logic        second;
  logic        fetch;
  logic        have_word;
  logic [23:0] word;
  logic [1:0]  phase;

  // bring the write side's overflow flag over
  trk_sync_bit u_overflow_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (fifo_overflow),
    .q     (overflow)
  );

  // take one word in every second cycle once started
  assign fetch     = started & ~underflow & ~second;
  assign fifo_read = fetch & ~fifo_empty;
  assign running   = started & ~underflow;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      second    <= 1'b0;
      underflow <= 1'b0;
      have_word <= 1'b0;
      word      <= 24'd0;
    end else begin
      if (!started && fifo_level >= 4'd4) begin
        started <= 1'b1;
      end
      if (started) begin
        second <= ~second;
      end
      if (fetch) begin
        have_word <= ~fifo_empty;
        if (fifo_empty) begin
          underflow <= 1'b1;
        end
      end
      if (fifo_read) begin
        word <= fifo_data;
      end
    end
  end

  // present sample 0 of the word after its fetch cycle, then sample 1
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_phase <= 2'd0;
      sample_valid <= 1'b0;
      phase        <= 2'd0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        sample[a] <= second ? word[a * 6 +: 3] : word[a * 6 + 3 +: 3];
      end
      sample_phase <= phase;
      sample_valid <= have_word;
      if (have_word) begin
        phase <= phase + 2'd1;
      end
    end
  end

endmodule
