// Reset synchronizer

module trk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_q;

  // assert asynchronously, release after two clock edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_q    <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q    <= sync_meta;
    end
  end

  // Take the reset straight from the pad in test mode for scan. The bypass
  // is a kit multiplexer so that it stays a distinct cell on the reset path.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
