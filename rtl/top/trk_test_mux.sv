// Test mode output selector

module trk_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  // A kit multiplexer keeps this a single glitch-free cell, because the host
  // samples these pins asynchronously.
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
