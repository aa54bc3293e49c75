// ----------------------------------------------------------------------------
// rtl/ddm_clock_gate.v: wrapper of the kit's integrated clock gate
// ----------------------------------------------------------------------------
module ddm_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
