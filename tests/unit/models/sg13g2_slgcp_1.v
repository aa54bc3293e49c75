// -----------------------------------------------------------------------------
// tests/unit/models/sg13g2_slgcp_1.v: clock gate cell model for Verilator
// -----------------------------------------------------------------------------
// Latch transparent while CLK is low, on GATE or SCE; GCLK = CLK and the latch.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
