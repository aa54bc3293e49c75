// Constant rotation by W8 = (1 - j) / sqrt(2) between stages 2 and 3 of the FFT.
//
// With rotate at 1 the element is multiplied by the constant C8 = 11585
// (round(2^14 / sqrt(2))):
//   re = ((x_re + x_im) * C8 + 2^13) >>> 14
//   im = ((x_im - x_re) * C8 + 2^13) >>> 14
// With rotate at 0 the element passes unchanged. Each 17-bit result is clamped to
// 16 bits at the output; clamp is 1 when that is needed.
//
// Only positions 5 and 7 of every 8 are rotated, so two rotated elements never
// follow each other, and one constant multiplier serves both parts: the real part
// while the element is in register A, the imaginary part while it is in register
// B. Every element leaves three cycles after it enters.
module ddm_fft_rot8 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rotate,
  input  wire [15:0] x_re,
  input  wire [15:0] x_im,
  output wire [15:0] y_re,
  output wire [15:0] y_im,
  output wire        clamp
);

  localparam signed [16:0] C8 = 17'sd11585;
  localparam signed [31:0] ROUND = 32'sd8192;

  wire signed [15:0] xs_re = x_re;
  wire signed [15:0] xs_im = x_im;
  wire signed [16:0] sum_u = xs_re + xs_im;
  wire signed [16:0] sum_v = xs_im - xs_re;

  reg  [16:0] a_re;
  reg  [16:0] a_im;
  reg         a_rot;
  reg  [16:0] b_re;
  reg  [16:0] b_im;
  reg         b_rot;
  reg  [16:0] c_re;
  reg  [16:0] c_im;

  // The shared multiplier: |mul_in| <= 65536, so the product stays below 2^30
  // and the rounded quotient fits 17 bits.
  wire signed [16:0] mul_in = b_rot ? b_im : a_re;
  wire signed [31:0] prod = mul_in * C8 + ROUND;
  wire        [16:0] mul_out = prod[30:14];

  // Rotation flags of the elements in registers A and B.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rot <= 1'b0;
      b_rot <= 1'b0;
    end else begin
      a_rot <= rotate;
      b_rot <= a_rot;
    end
  end

  always @(posedge clk) begin
    // Register A: the sum and difference of a rotated element, or the element.
    a_re <= rotate ? sum_u : {x_re[15], x_re};
    a_im <= rotate ? sum_v : {x_im[15], x_im};
    // Register B: the real part is complete.
    b_re <= a_rot ? mul_out : a_re;
    b_im <= a_im;
    // Register C: the imaginary part is complete.
    c_re <= b_re;
    c_im <= b_rot ? mul_out : b_im;
  end

  wire clamp_re;
  wire clamp_im;

  ddm_fft_clamp u_clamp_re (.in(c_re), .out(y_re), .clamp(clamp_re));
  ddm_fft_clamp u_clamp_im (.in(c_im), .out(y_im), .clamp(clamp_im));

  assign clamp = clamp_re | clamp_im;

endmodule
