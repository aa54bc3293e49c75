// ----------------------------------------------------------------------------
// rtl/ddm_fft_rot8.v: constant W8 rotation of the FFT
// ----------------------------------------------------------------------------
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

  // One multiplier for both parts: rotated positions 5 and 7 are never
  // adjacent. |mul_in| <= 65536, so the rounded quotient fits 17 bits.
  wire signed [16:0] mul_in = b_rot ? b_im : a_re;
  wire signed [31:0] prod = mul_in * C8 + ROUND;
  wire        [16:0] mul_out = prod[30:14];

  // rotation flags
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
    // register A
    a_re <= rotate ? sum_u : {x_re[15], x_re};
    a_im <= rotate ? sum_v : {x_im[15], x_im};
    // register B: real part done
    b_re <= a_rot ? mul_out : a_re;
    b_im <= a_im;
    // register C: imaginary part done
    c_re <= b_re;
    c_im <= b_rot ? mul_out : b_im;
  end

  // output clamps
  wire clamp_re;
  wire clamp_im;

  ddm_fft_clamp u_clamp_re (.in(c_re), .out(y_re), .clamp(clamp_re));
  ddm_fft_clamp u_clamp_im (.in(c_im), .out(y_im), .clamp(clamp_im));

  assign clamp = clamp_re | clamp_im;

endmodule
