// ----------------------------------------------------------------------------
// rtl/ddm_sram.v: wrapper of one 512 x 64 single-port SRAM
// ----------------------------------------------------------------------------
module ddm_sram (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output wire [63:0] dout
);

  // BIST port tied off; A_DLY at 1 as the macro's datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // single-port rule
  always @(posedge clk) begin
    assert (!(men && wen && ren));
  end

endmodule
