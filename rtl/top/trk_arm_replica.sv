// Arm replica registers

module trk_arm_replica (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [31:0] beam_data_in,
  input  logic        beam_valid_in,
  input  logic        epoch_strobe_in,
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        epoch_strobe
);

  // Every partition has its own copy beside its pins. The copies are equal,
  // so they carry keep to stop synthesis from merging them.
  (* keep *) logic [31:0] beam_data_q;
  (* keep *) logic        beam_valid_q;
  (* keep *) logic        epoch_strobe_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beam_data_q    <= 32'd0;
      beam_valid_q   <= 1'b0;
      epoch_strobe_q <= 1'b0;
    end else begin
      beam_data_q    <= beam_data_in;
      beam_valid_q   <= beam_valid_in;
      epoch_strobe_q <= epoch_strobe_in;
    end
  end

  assign beam_data    = beam_data_q;
  assign beam_valid   = beam_valid_q;
  assign epoch_strobe = epoch_strobe_q;

endmodule
