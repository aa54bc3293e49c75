// ----------------------------------------------------------------------------
// rtl/ddm_fft_stage.v: one radix-2 delay feedback stage of the FFT
// ----------------------------------------------------------------------------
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

  // delay line, head on top
  reg  [W-1:0]  line;
  wire [31:0]   line_in;
  wire [W+31:0] line_shifted = {line, line_in};
  wire signed [17:0] a_re = {{2{line[W-17]}}, line[W-17:W-32]};
  wire signed [17:0] a_im = {{2{line[W-1]}}, line[W-1:W-16]};

  // second operand, -j exchange
  wire [15:0]        b_re_16 = minus_j ? x_im : x_re;
  wire [15:0]        b_im_16 = minus_j ? x_re : x_im;
  wire signed [17:0] b_re = {{2{b_re_16[15]}}, b_re_16};
  wire signed [17:0] b_im = {{2{b_im_16[15]}}, b_im_16};

  // rounded sums, 18 bits
  wire signed [17:0] sum_re = a_re + b_re + 18'sd1;
  wire signed [17:0] dif_re = a_re - b_re + 18'sd1;
  wire signed [17:0] add_im = a_im + b_im + 18'sd1;
  wire signed [17:0] sub_im = a_im - b_im + 18'sd1;

  // Halving. Only a halved subtraction can reach 32768, clamped to 32767; the
  // halved additions always fit 16 bits.
  wire [16:0] dif_re_r = dif_re[17:1];
  wire [16:0] sub_im_r = sub_im[17:1];
  wire        dif_re_c = dif_re_r[15] & ~dif_re_r[16];
  wire        sub_im_c = sub_im_r[15] & ~sub_im_r[16];
  wire [15:0] sum_re_h = sum_re[16:1];
  wire [15:0] add_im_h = add_im[16:1];
  wire [15:0] dif_re_h = {dif_re_r[16], dif_re_r[14:0] | {15{dif_re_c}}};
  wire [15:0] sub_im_h = {sub_im_r[16], sub_im_r[14:0] | {15{sub_im_c}}};

  // -j swaps the imaginary results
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
