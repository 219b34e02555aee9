// Supply pad

module trk_pad_supply #(
  parameter string KIND = "vdd"
);

  // The pins are joined by the layout's global connections, so nothing in
  // the netlist reads these pads and each one is kept by attribute.
  /* verilator lint_off PINMISSING */
  if (KIND == "vdd") begin : g_pad
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : g_pad
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_pad
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "iovss") begin : g_pad
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end
  /* verilator lint_on PINMISSING */

endmodule
