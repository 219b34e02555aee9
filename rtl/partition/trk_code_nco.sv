// Code NCO

module trk_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        advance,
  input  logic [29:0] step,
  output logic [31:0] phase,
  output logic        chip_carry,
  output logic        quarter_tick,
  output logic        half_chip
);

  logic [32:0] sum;

  assign sum = {1'b0, phase} + {3'b000, step};

  // accumulate the phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (start) begin
      phase <= 32'd0;
    end else if (advance) begin
      phase <= sum[31:0];
    end
  end

  // The carry, the tick and the half-chip bit of each slot are registered,
  // so the code generator acts on them one cycle behind the phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_carry   <= 1'b0;
      quarter_tick <= 1'b0;
      half_chip    <= 1'b0;
    end else begin
      chip_carry   <= advance && sum[32];
      quarter_tick <= advance && (sum[31:30] != phase[31:30]);
      half_chip    <= phase[31];
    end
  end

endmodule
