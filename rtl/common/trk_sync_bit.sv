// Two-flop synchronizer

module trk_sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_q    <= 1'b0;
    end else begin
      sync_meta <= d;
      sync_q    <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule
