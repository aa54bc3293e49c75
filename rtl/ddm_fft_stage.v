// One radix-2 decimation-in-time stage of the single-path delay feedback FFT.
//
// The delay line holds DELAY complex values. While bfly is 0 the first operand of a
// pair enters the line and the stage outputs the value leaving the line (the
// difference of the previous pair). While bfly is 1 the second operand x meets the
// first operand a leaving the line: the stage outputs the scaled sum and writes the
// scaled difference into the line. With minus_j at 1 the second operand is rotated
// by -j exactly before the butterfly: x' = (x_im, -x_re). Every result is
// sat16((a + x' + 1) >> 1) or sat16((a - x' + 1) >> 1), per component; clamp
// flags a clamp of the pair now computed. The output is registered: an element
// leaves the stage DELAY + 1 cycles after it enters.
module ddm_fft_stage #(
  parameter DELAY = 1
) (
  input  wire        clk,
  input  wire        bfly,
  input  wire        minus_j,
  input  wire [15:0] x_re,
  input  wire [15:0] x_im,
  output reg  [15:0] y_re,
  output reg  [15:0] y_im,
  output wire        clamp
);

  localparam W = 32 * DELAY;

  // Delay line: a shift register of DELAY words {im, re}; the newest word is in
  // bits 31:0, the oldest (the head) in bits W-1:W-32.
  reg  [W-1:0]  line;
  wire [31:0]   line_in;
  wire [W+31:0] line_shifted = {line, line_in};
  wire signed [17:0] a_re = {{2{line[W-17]}}, line[W-17:W-32]};
  wire signed [17:0] a_im = {{2{line[W-1]}}, line[W-1:W-16]};

  // Operands, sign-extended to 18 bits: b_re takes part in the real results,
  // b_im in the imaginary ones.
  wire [15:0]        b_re_16 = minus_j ? x_im : x_re;
  wire [15:0]        b_im_16 = minus_j ? x_re : x_im;
  wire signed [17:0] b_re = {{2{b_re_16[15]}}, b_re_16};
  wire signed [17:0] b_im = {{2{b_im_16[15]}}, b_im_16};

  // Sums with the rounding constant: 18 bits hold every result exactly.
  wire signed [17:0] sum_re = a_re + b_re + 18'sd1;
  wire signed [17:0] dif_re = a_re - b_re + 18'sd1;
  wire signed [17:0] add_im = a_im + b_im + 18'sd1;
  wire signed [17:0] sub_im = a_im - b_im + 18'sd1;

  // Halving: the result is bits 17:1. The additions (sum_re, add_im) lie in
  // [-65535, 65535] and halve into 16 bits. The subtractions (dif_re, sub_im) lie
  // in [-65535, 65536]: their half exceeds 16 bits only at 32768, which is clamped
  // to 32767. No other clamp can occur in a butterfly.
  wire [16:0] dif_re_r = dif_re[17:1];
  wire [16:0] sub_im_r = sub_im[17:1];
  wire        dif_re_c = dif_re_r[15] & ~dif_re_r[16];
  wire        sub_im_c = sub_im_r[15] & ~sub_im_r[16];
  wire [15:0] sum_re_h = sum_re[16:1];
  wire [15:0] add_im_h = add_im[16:1];
  wire [15:0] dif_re_h = {dif_re_r[16], dif_re_r[14:0] | {15{dif_re_c}}};
  wire [15:0] sub_im_h = {sub_im_r[16], sub_im_r[14:0] | {15{sub_im_c}}};

  // With minus_j the imaginary part of a + x' is a_im - x_re, and that of a - x'
  // is a_im + x_re.
  wire [15:0] sum_im_h = minus_j ? sub_im_h : add_im_h;
  wire [15:0] dif_im_h = minus_j ? add_im_h : sub_im_h;

  assign clamp = bfly & (dif_re_c | sub_im_c);
  assign line_in = bfly ? {dif_im_h, dif_re_h} : {x_im, x_re};

  always @(posedge clk) begin
    line <= line_shifted[W-1:0];
    y_re <= bfly ? sum_re_h : a_re[15:0];
    y_im <= bfly ? sum_im_h : a_im[15:0];
  end

endmodule
