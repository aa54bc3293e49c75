// -----------------------------------------------------------------------------
// tests/unit/back/tb_fft_standin.v: stand-in for ddm_fft in the back-end test
// -----------------------------------------------------------------------------
// A delay of LATENCY enabled cycles with no transform: bin b of a frame is the
// frame's input sample b; sat pulses for an input real part of 32767.
module tb_fft_standin #(
  parameter LATENCY = 64,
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
  output wire          out_start,
  output wire [15:0]   out_re,
  output wire [15:0]   out_im,
  output wire [TW-1:0] out_tag,
  output reg           sat
);

  wire gclk;
  reg  [TW+32:0] stage [0:LATENCY-1];
  integer i;

  ddm_clock_gate u_cg (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    stage[0] <= {in_start, in_tag, in_im, in_re};
    for (i = 1; i < LATENCY; i = i + 1) begin
      stage[i] <= stage[i-1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat <= 1'b0;
    end else begin
      sat <= en & (in_re == 16'h7FFF);
    end
  end

  assign out_start = stage[LATENCY-1][TW+32];
  assign out_tag = stage[LATENCY-1][TW+31:32];
  assign out_im = stage[LATENCY-1][31:16];
  assign out_re = stage[LATENCY-1][15:0];

endmodule
