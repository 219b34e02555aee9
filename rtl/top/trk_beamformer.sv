// Beamformer

module trk_beamformer (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic [3:0][3:0]   mixed,
  input  logic              imaginary,
  input  logic              mixed_valid,
  input  logic [15:0][15:0] weight,
  input  logic [15:0]       beam_shift,
  output logic [31:0]       beam_data,
  output logic              beam_valid
);

  logic signed [10:0] product_real [16];
  logic signed [10:0] product_imag [16];
  logic               imaginary_1;
  logic               valid_1;

  logic signed [12:0] total_real [4];
  logic signed [12:0] total_imag [4];
  logic signed [12:0] sum_real [4];
  logic signed [12:0] sum_imag [4];
  logic [15:0]        half_2 [4];
  logic [3:0]         shift_2 [4];
  logic               imaginary_2;
  logic               valid_2;

  logic [15:0]        operand_i [4];
  logic [15:0]        operand_q [4];
  logic [15:0]        half_3 [4];
  logic [3:0]         shift_3 [4];
  logic               carry_3;
  logic               valid_3;

  logic signed [15:0] rounded_i [4];
  logic signed [15:0] rounded_q [4];
  logic [3:0]         shift_4 [4];
  logic               valid_4;

  logic signed [15:0] shifted_i [4];
  logic signed [15:0] shifted_q [4];
  logic [3:0]         limited_i [4];
  logic [3:0]         limited_q [4];

  // multiply both weight parts by the antenna value (weight 4k+a)
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 16; w++) begin
        product_real[w] <= 11'sd0;
        product_imag[w] <= 11'sd0;
      end
      imaginary_1 <= 1'b0;
      valid_1     <= 1'b0;
    end else begin
      for (int w = 0; w < 16; w++) begin
        product_real[w] <= signed'(weight[w][15:8]) * signed'(mixed[w % 4]);
        product_imag[w] <= signed'(weight[w][7:0]) * signed'(mixed[w % 4]);
      end
      imaginary_1 <= imaginary;
      valid_1     <= mixed_valid;
    end
  end

  // sum the antennas of each beam for both weight parts
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total_real[k] = 13'sd0;
      total_imag[k] = 13'sd0;
      for (int a = 0; a < 4; a++) begin
        total_real[k] = total_real[k] + 13'(product_real[4 * k + a]);
        total_imag[k] = total_imag[k] + 13'(product_imag[4 * k + a]);
      end
    end
  end

  // The shift and its rounding term travel with the sample, so a write to
  // BEAM_SHIFT never splits one sample between two settings.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sum_real[k] <= 13'sd0;
        sum_imag[k] <= 13'sd0;
        half_2[k]   <= 16'd0;
        shift_2[k]  <= 4'd0;
      end
      imaginary_2 <= 1'b0;
      valid_2     <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sum_real[k] <= total_real[k];
        sum_imag[k] <= total_imag[k];
        half_2[k]   <= (beam_shift[4 * k +: 4] == 4'd0) ? 16'd0 : 16'd1 << (beam_shift[4 * k +: 4] - 4'd1);
        shift_2[k]  <= beam_shift[4 * k +: 4];
      end
      imaginary_2 <= imaginary_1;
      valid_2     <= valid_1;
    end
  end

  // pick the parts for I and Q
  // A real sample m = (v, 0) gives I = sum(wr * v) and Q = sum(wi * v). An
  // imaginary one, m = (0, v), gives I = -sum(wi * v) and Q = sum(wr * v).
  // The negation is an inversion here and a carry input in the next stage.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        operand_i[k] <= 16'd0;
        operand_q[k] <= 16'd0;
        half_3[k]    <= 16'd0;
        shift_3[k]   <= 4'd0;
      end
      carry_3 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        operand_i[k] <= imaginary_2 ? ~16'(sum_imag[k]) : 16'(sum_real[k]);
        operand_q[k] <= imaginary_2 ? 16'(sum_real[k]) : 16'(sum_imag[k]);
        half_3[k]    <= half_2[k];
        shift_3[k]   <= shift_2[k];
      end
      carry_3 <= imaginary_2;
      valid_3 <= valid_2;
    end
  end

  // round
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        rounded_i[k] <= 16'sd0;
        rounded_q[k] <= 16'sd0;
        shift_4[k]   <= 4'd0;
      end
      valid_4 <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rounded_i[k] <= operand_i[k] + half_3[k] + 16'(carry_3);
        rounded_q[k] <= operand_q[k] + half_3[k];
        shift_4[k]   <= shift_3[k];
      end
      valid_4 <= valid_3;
    end
  end

  // shift and saturate to -7..+7
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted_i[k] = rounded_i[k] >>> shift_4[k];
      shifted_q[k] = rounded_q[k] >>> shift_4[k];

      if (shifted_i[k] > 16'sd7) begin
        limited_i[k] = 4'd7;
      end else if (shifted_i[k] < -16'sd7) begin
        limited_i[k] = 4'(-7);
      end else begin
        limited_i[k] = shifted_i[k][3:0];
      end

      if (shifted_q[k] > 16'sd7) begin
        limited_q[k] = 4'd7;
      end else if (shifted_q[k] < -16'sd7) begin
        limited_q[k] = 4'(-7);
      end else begin
        limited_q[k] = shifted_q[k][3:0];
      end
    end
  end

  // beam bus register, beam k in bits 8k+7:8k with I above Q
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beam_data  <= 32'd0;
      beam_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        beam_data[8 * k +: 8] <= {limited_i[k], limited_q[k]};
      end
      beam_valid <= valid_4;
    end
  end

endmodule
