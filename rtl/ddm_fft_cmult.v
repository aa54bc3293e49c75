// General twiddle multiplier of the FFT, between stages 3 and 4: one complex
// multiplier, pipelined over two registers, built from three real products.
//
// pos is the time position (0..31) of the element now on x. Its coefficient
// w = W32^e, e = bitrev2(pos[4:3]) * pos[2:0], has the components
//   w_re = floor(2^14 * cos(2 pi e / 32) + 1/2)
//   w_im = floor(-2^14 * sin(2 pi e / 32) + 1/2)
// The table gives w_re, w_im - w_re and w_re + w_im. The result is
//   re = (x_re * w_re - x_im * w_im + 2^13) >>> 14
//   im = (x_re * w_im + x_im * w_re + 2^13) >>> 14
// clamped to 16 bits (clamp is 1 when that happens), formed from
//   k1 = w_re * (x_re + x_im), k2 = x_re * (w_im - w_re), k3 = x_im * (w_re + w_im)
// as re = k1 - k3 and im = k1 + k2, which are the same integers.
//
// Register A holds x, x_re + x_im and the coefficient; register B the three
// products; the sums, the rounding and the clamp follow register B without a
// register, so an element on x leaves on y two cycles later.
module ddm_fft_cmult (
  input  wire        clk,
  input  wire [4:0]  pos,
  input  wire [15:0] x_re,
  input  wire [15:0] x_im,
  output wire [15:0] y_re,
  output wire [15:0] y_im,
  output wire        clamp
);

  localparam signed [31:0] ROUND = 32'sd8192;

  // Coefficient table {w_re, w_im - w_re, w_re + w_im} by time position.
  reg [49:0] coef;

  always @(*) begin
    case (pos)
      5'd9:  coef = {16'sd15137, -17'sd21407, 17'sd8867};  // e = 2: w = (15137, -6270)
      5'd10: coef = {16'sd11585, -17'sd23170, 17'sd0};  // e = 4: w = (11585, -11585)
      5'd11: coef = {16'sd6270, -17'sd21407, -17'sd8867};  // e = 6: w = (6270, -15137)
      5'd12: coef = {16'sd0, -17'sd16384, -17'sd16384};  // e = 8: w = (0, -16384)
      5'd13: coef = {-16'sd6270, -17'sd8867, -17'sd21407};  // e = 10: w = (-6270, -15137)
      5'd14: coef = {-16'sd11585, 17'sd0, -17'sd23170};  // e = 12: w = (-11585, -11585)
      5'd15: coef = {-16'sd15137, 17'sd8867, -17'sd21407};  // e = 14: w = (-15137, -6270)
      5'd17: coef = {16'sd16069, -17'sd19265, 17'sd12873};  // e = 1: w = (16069, -3196)
      5'd18: coef = {16'sd15137, -17'sd21407, 17'sd8867};  // e = 2: w = (15137, -6270)
      5'd19: coef = {16'sd13623, -17'sd22725, 17'sd4521};  // e = 3: w = (13623, -9102)
      5'd20: coef = {16'sd11585, -17'sd23170, 17'sd0};  // e = 4: w = (11585, -11585)
      5'd21: coef = {16'sd9102, -17'sd22725, -17'sd4521};  // e = 5: w = (9102, -13623)
      5'd22: coef = {16'sd6270, -17'sd21407, -17'sd8867};  // e = 6: w = (6270, -15137)
      5'd23: coef = {16'sd3196, -17'sd19265, -17'sd12873};  // e = 7: w = (3196, -16069)
      5'd25: coef = {16'sd13623, -17'sd22725, 17'sd4521};  // e = 3: w = (13623, -9102)
      5'd26: coef = {16'sd6270, -17'sd21407, -17'sd8867};  // e = 6: w = (6270, -15137)
      5'd27: coef = {-16'sd3196, -17'sd12873, -17'sd19265};  // e = 9: w = (-3196, -16069)
      5'd28: coef = {-16'sd11585, 17'sd0, -17'sd23170};  // e = 12: w = (-11585, -11585)
      5'd29: coef = {-16'sd16069, 17'sd12873, -17'sd19265};  // e = 15: w = (-16069, -3196)
      5'd30: coef = {-16'sd15137, 17'sd21407, -17'sd8867};  // e = 18: w = (-15137, 6270)
      5'd31: coef = {-16'sd9102, 17'sd22725, 17'sd4521};  // e = 21: w = (-9102, 13623)
      default: coef = {16'sd16384, -17'sd16384, 17'sd16384};  // e = 0: w = (16384, 0), positions 0 to 8, 16 and 24
    endcase
  end

  // Register A.
  wire signed [15:0] xs_re = x_re;
  wire signed [15:0] xs_im = x_im;
  wire signed [16:0] x_sum = xs_re + xs_im;

  reg signed [15:0] a_re;
  reg signed [15:0] a_im;
  reg signed [16:0] a_sum;
  reg signed [15:0] w_re;
  reg signed [16:0] w_dif;
  reg signed [16:0] w_sum;

  always @(posedge clk) begin
    a_re <= xs_re;
    a_im <= xs_im;
    a_sum <= x_sum;
    w_re <= coef[49:34];
    w_dif <= coef[33:17];
    w_sum <= coef[16:0];
  end

  // Register B. |w_re| <= 16384, |x_re + x_im| <= 65536 and |w_im - w_re|,
  // |w_re + w_im| <= 23170 for every coefficient: each product lies in
  // [-2^30, 2^30 - 1] and fits 31 bits.
  wire signed [32:0] k1_full = w_re * a_sum;
  wire signed [32:0] k2_full = a_re * w_dif;
  wire signed [32:0] k3_full = a_im * w_sum;

  reg signed [30:0] k1;
  reg signed [30:0] k2;
  reg signed [30:0] k3;

  always @(posedge clk) begin
    k1 <= k1_full[30:0];
    k2 <= k2_full[30:0];
    k3 <= k3_full[30:0];
  end

  // Sums and rounding. |re|, |im| <= 32768 * 23170 < 2^30, so the rounded
  // quotient fits 17 bits.
  wire signed [31:0] sum_re = k1 - k3 + ROUND;
  wire signed [31:0] sum_im = k1 + k2 + ROUND;
  wire               clamp_re;
  wire               clamp_im;

  ddm_fft_clamp u_clamp_re (.in(sum_re[30:14]), .out(y_re), .clamp(clamp_re));
  ddm_fft_clamp u_clamp_im (.in(sum_im[30:14]), .out(y_im), .clamp(clamp_im));

  assign clamp = clamp_re | clamp_im;

endmodule
