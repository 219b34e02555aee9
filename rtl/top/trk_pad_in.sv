// Input pad

module trk_pad_in (
  input  wire  pad,
  output logic to_core
);

  // The pad ring supplies are joined by the layout's global connections.
  // The cell declares its pad pin inout although an input pad never drives
  // it, so the lint check on that connection is waived here.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (to_core)
  );
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
