// -----------------------------------------------------------------------------
// tests/unit/back/tb_power_standin.v: stand-in for ddm_power in the back-end test
// -----------------------------------------------------------------------------
// (re*re + im*im) >> pshift, computed in the first of LATENCY enabled stages.
module tb_power_standin #(
  parameter LATENCY = 3,
  parameter TW = 8
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          en,
  input  wire          in_start,
  input  wire [15:0]   in_re,
  input  wire [15:0]   in_im,
  input  wire [TW-1:0] in_tag,
  input  wire [4:0]    pshift,
  output wire          out_start,
  output wire [31:0]   out_p,
  output wire [TW-1:0] out_tag
);

  wire        gclk;
  wire [31:0] re2 = $signed(in_re) * $signed(in_re);
  wire [31:0] im2 = $signed(in_im) * $signed(in_im);
  wire [31:0] p = (re2 + im2) >> pshift;
  reg  [TW+32:0] stage [0:LATENCY-1];
  integer i;

  ddm_clock_gate u_cg (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    stage[0] <= {in_start, in_tag, p};
    for (i = 1; i < LATENCY; i = i + 1) begin
      stage[i] <= stage[i-1];
    end
  end

  assign out_start = stage[LATENCY-1][TW+32];
  assign out_tag = stage[LATENCY-1][TW+31:32];
  assign out_p = stage[LATENCY-1][31:0];

endmodule
