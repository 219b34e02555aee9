// Carrier NCO and wipe-off

module trk_carrier_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              advance,
  input  logic [31:0]       step,
  input  logic              sample_valid,
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  output logic [31:0]       phase,
  output logic              wipe_valid,
  output logic signed [7:0] wipe_i,
  output logic signed [7:0] wipe_q
);

  // code the table magnitudes
  localparam logic [1:0] SIZE_1 = 2'd0;
  localparam logic [1:0] SIZE_4 = 2'd1;
  localparam logic [1:0] SIZE_6 = 2'd2;
  localparam logic [1:0] SIZE_7 = 2'd3;

  logic signed [6:0] wide_i;
  logic signed [6:0] wide_q;
  logic signed [6:0] sample_i_x6;
  logic signed [6:0] sample_i_x7;
  logic signed [6:0] sample_q_x6;
  logic signed [6:0] sample_q_x7;
  logic [3:0]        index;
  logic [1:0]        cos_size;
  logic [1:0]        sin_size;
  logic              cos_negative;
  logic              sin_negative;
  logic signed [7:0] i_cos;
  logic signed [7:0] q_sin;
  logic signed [7:0] q_cos;
  logic signed [7:0] i_sin;
  logic signed [7:0] wipe_i_next;
  logic signed [7:0] wipe_q_next;

  // accumulate the phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (start) begin
      phase <= 32'd0;
    end else if (advance) begin
      phase <= phase + step;
    end
  end

  // form the multiples by 6 and 7
  assign wide_i      = 7'(sample_i);
  assign wide_q      = 7'(sample_q);
  assign sample_i_x6 = (wide_i <<< 2) + (wide_i <<< 1);
  assign sample_i_x7 = (wide_i <<< 3) - wide_i;
  assign sample_q_x6 = (wide_q <<< 2) + (wide_q <<< 1);
  assign sample_q_x7 = (wide_q <<< 3) - wide_q;

  // look up 7 cos and 7 sin of 2 pi (i + 0.5) / 16, rounded
  assign index = phase[31:28];

  always_comb begin
    case (index)
      4'd0:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_7, 1'b0, SIZE_1};
      4'd1:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_6, 1'b0, SIZE_4};
      4'd2:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_4, 1'b0, SIZE_6};
      4'd3:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_1, 1'b0, SIZE_7};
      4'd4:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_1, 1'b0, SIZE_7};
      4'd5:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_4, 1'b0, SIZE_6};
      4'd6:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_6, 1'b0, SIZE_4};
      4'd7:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_7, 1'b0, SIZE_1};
      4'd8:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_7, 1'b1, SIZE_1};
      4'd9:    {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_6, 1'b1, SIZE_4};
      4'd10:   {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_4, 1'b1, SIZE_6};
      4'd11:   {cos_negative, cos_size, sin_negative, sin_size} = {1'b1, SIZE_1, 1'b1, SIZE_7};
      4'd12:   {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_1, 1'b1, SIZE_7};
      4'd13:   {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_4, 1'b1, SIZE_6};
      4'd14:   {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_6, 1'b1, SIZE_4};
      default: {cos_negative, cos_size, sin_negative, sin_size} = {1'b0, SIZE_7, 1'b1, SIZE_1};
    endcase
  end

  // select the magnitude products
  function automatic logic signed [7:0] product(
    input logic [1:0]        size,
    input logic signed [3:0] x1,
    input logic signed [6:0] x6,
    input logic signed [6:0] x7
  );
    case (size)
      SIZE_1:  product = 8'(x1);
      SIZE_4:  product = 8'(x1) <<< 2;
      SIZE_6:  product = 8'(x6);
      default: product = 8'(x7);
    endcase
  endfunction

  assign i_cos = product(cos_size, sample_i, sample_i_x6, sample_i_x7);
  assign q_sin = product(sin_size, sample_q, sample_q_x6, sample_q_x7);
  assign q_cos = product(cos_size, sample_q, sample_q_x6, sample_q_x7);
  assign i_sin = product(sin_size, sample_i, sample_i_x6, sample_i_x7);

  // Wipe off the carrier. Each negative term is inverted, and its carry is
  // added in the same sum.
  assign wipe_i_next = (i_cos ^ {8{cos_negative}}) + (q_sin ^ {8{sin_negative}})
                     + 8'(cos_negative) + 8'(sin_negative);
  assign wipe_q_next = (q_cos ^ {8{cos_negative}}) + (i_sin ^ {8{!sin_negative}})
                     + 8'(cos_negative) + 8'(!sin_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_valid <= 1'b0;
      wipe_i     <= 8'sd0;
      wipe_q     <= 8'sd0;
    end else begin
      wipe_valid <= sample_valid;
      wipe_i     <= wipe_i_next;
      wipe_q     <= wipe_q_next;
    end
  end

endmodule
