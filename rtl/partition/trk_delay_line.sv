// Code delay line

module trk_delay_line (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       shift,
  input  logic       code,
  output logic [4:0] taps
);

  logic [8:0] entry;

  // Entries hold logical chips, so 0 stands for +1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 9'd0;
    end else if (clear) begin
      entry <= 9'd0;
    end else if (shift) begin
      entry <= {entry[7:0], code};
    end
  end

  // tap VE, E, P, L and VL
  assign taps = {entry[8], entry[6], entry[4], entry[2], entry[0]};

endmodule
