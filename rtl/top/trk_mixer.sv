// Quarter-rate mixer

module trk_mixer (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic [3:0][2:0] sample,
  input  logic [1:0]      sample_phase,
  input  logic            sample_valid,
  output logic [3:0][3:0] mixed,
  output logic            imaginary,
  output logic            mixed_valid
);

  // Each antenna's value is real for even n and imaginary for odd n, so one
  // signed word per antenna and one common flag carry the complex sample.
  logic       negate;
  logic [3:0] value [4];

  assign negate = sample_phase[1] ^ sample_phase[0];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      value[a] = {sample[a][2], sample[a]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mixed       <= '0;
      imaginary   <= 1'b0;
      mixed_valid <= 1'b0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        mixed[a] <= negate ? 4'd0 - value[a] : value[a];
      end
      imaginary   <= sample_phase[0];
      mixed_valid <= sample_valid;
    end
  end

endmodule
