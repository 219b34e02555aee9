// Output pad

module trk_pad_out (
  input  logic from_core,
  output wire  pad
);

  // The pad ring supplies are joined by the layout's global connections.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );
  /* verilator lint_on PINMISSING */

endmodule
