// Wrapper of one 512 x 64 single-port SRAM of the kit (RM_IHPSG13_1P_512x64_c2_bm_bist).
// The BIST port is unused and tied off; A_DLY is tied to 1 as the macro's datasheet asks.
// A read (men, ren) gives the word on dout after the clock edge; dout holds it until the
// next read. A write (men, wen) writes the bits selected by bm.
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

  // The single-port rule: no access both writes and reads.
  always @(posedge clk) begin
    assert (!(men && wen && ren));
  end

endmodule
