// Sample capture

module trk_sample_capture (
  input  logic        clk_sample,
  input  logic        rst_n,
  input  logic [23:0] sample_data,
  output logic [23:0] word,
  output logic        word_valid
);

  // capture every edge once out of reset
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      word       <= 24'd0;
      word_valid <= 1'b0;
    end else begin
      word       <= sample_data;
      word_valid <= 1'b1;
    end
  end

endmodule
