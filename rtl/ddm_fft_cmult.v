// ----------------------------------------------------------------------------
// rtl/ddm_fft_cmult.v: general twiddle multiplier of the FFT
// ----------------------------------------------------------------------------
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

  // coefficients by position (doc/fft.rst)
  reg [49:0] coef;

  always @(*) begin
    case (pos)
      5'd9:  coef = {16'sd15137, -17'sd21407, 17'sd8867};
      5'd10: coef = {16'sd11585, -17'sd23170, 17'sd0};
      5'd11: coef = {16'sd6270, -17'sd21407, -17'sd8867};
      5'd12: coef = {16'sd0, -17'sd16384, -17'sd16384};
      5'd13: coef = {-16'sd6270, -17'sd8867, -17'sd21407};
      5'd14: coef = {-16'sd11585, 17'sd0, -17'sd23170};
      5'd15: coef = {-16'sd15137, 17'sd8867, -17'sd21407};
      5'd17: coef = {16'sd16069, -17'sd19265, 17'sd12873};
      5'd18: coef = {16'sd15137, -17'sd21407, 17'sd8867};
      5'd19: coef = {16'sd13623, -17'sd22725, 17'sd4521};
      5'd20: coef = {16'sd11585, -17'sd23170, 17'sd0};
      5'd21: coef = {16'sd9102, -17'sd22725, -17'sd4521};
      5'd22: coef = {16'sd6270, -17'sd21407, -17'sd8867};
      5'd23: coef = {16'sd3196, -17'sd19265, -17'sd12873};
      5'd25: coef = {16'sd13623, -17'sd22725, 17'sd4521};
      5'd26: coef = {16'sd6270, -17'sd21407, -17'sd8867};
      5'd27: coef = {-16'sd3196, -17'sd12873, -17'sd19265};
      5'd28: coef = {-16'sd11585, 17'sd0, -17'sd23170};
      5'd29: coef = {-16'sd16069, 17'sd12873, -17'sd19265};
      5'd30: coef = {-16'sd15137, 17'sd21407, -17'sd8867};
      5'd31: coef = {-16'sd9102, 17'sd22725, 17'sd4521};
      default: coef = {16'sd16384, -17'sd16384, 17'sd16384};
    endcase
  end

  // register A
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

  // Register B. Every product lies in [-2^30, 2^30 - 1], so 31 bits hold it
  // (doc/units.rst, section 6).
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

  // sums, rounding and clamp
  wire signed [31:0] sum_re = k1 - k3 + ROUND;
  wire signed [31:0] sum_im = k1 + k2 + ROUND;
  wire               clamp_re;
  wire               clamp_im;

  ddm_fft_clamp u_clamp_re (.in(sum_re[30:14]), .out(y_re), .clamp(clamp_re));
  ddm_fft_clamp u_clamp_im (.in(sum_im[30:14]), .out(y_im), .clamp(clamp_im));

  assign clamp = clamp_re | clamp_im;

endmodule
