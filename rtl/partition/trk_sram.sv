// Code memory wrapper

module trk_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] dout
);

  logic bist_en_q;
  logic bist_en_last;
  logic bist_switch;
  logic macro_men;
  logic macro_bist_men;

  // register the BIST select beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_en_last <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_en_last <= bist_en_q;
    end
  end

  // The macro allows no access at the last edge before A_BIST_EN changes
  // and the first edge after it, so both enables are held low across the
  // change whatever the channel or the controller requests.
  assign bist_switch    = (bist_en != bist_en_q) || (bist_en_q != bist_en_last);
  assign macro_men      = men && !bist_switch;
  assign macro_bist_men = bist_men && !bist_switch;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
