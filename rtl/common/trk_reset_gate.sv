// Soft reset gate

module trk_reset_gate (
  input  logic rst_n,
  input  logic soft_reset,
  input  logic test_mode,
  output logic rst_out_n
);

  logic soft_reset_n;
  logic gated_n;

  // Build the gate from kit cells to keep synthesis from merging the reset
  // path into the flops' logic or moving it across the test bypass.
  sg13g2_inv_1 u_invert (
    .A (soft_reset),
    .Y (soft_reset_n)
  );

  sg13g2_and2_1 u_gate (
    .A (rst_n),
    .B (soft_reset_n),
    .X (gated_n)
  );

  sg13g2_mux2_1 u_bypass (
    .A0 (gated_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
