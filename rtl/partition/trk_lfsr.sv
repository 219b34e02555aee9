// Code LFSR

module trk_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] taps,
  input  logic [13:0] output_mask,
  input  logic [13:0] init,
  input  logic [13:0] length,
  input  logic        load,
  input  logic        advance,
  output logic        chip
);

  logic [13:0] state;
  logic [13:0] count;
  logic [13:0] count_plus;
  logic        reload;

  assign chip = ^(state & output_mask);

  // A length of 0 never matches, so the counter then runs modulo 2**14.
  assign count_plus = count + 14'd1;
  assign reload     = (length != 14'd0) && (count_plus == length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 14'd0;
      count <= 14'd0;
    end else if (load || (advance && reload)) begin
      state <= init;
      count <= 14'd0;
    end else if (advance) begin
      state <= {state[12:0], ^(state & taps)};
      count <= count_plus;
    end
  end

endmodule
