// Clock gate wrapper: the kit's latch-based integrated clock gate with a test enable.
// gclk follows clk while en (latched while clk is low) or test_en is 1.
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
