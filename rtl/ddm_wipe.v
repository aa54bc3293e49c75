// ----------------------------------------------------------------------------
// rtl/ddm_wipe.v: stage S2: carrier wipe-off
// ----------------------------------------------------------------------------
module ddm_wipe (
  input  wire              clk,
  input  wire        [1:0] s1_i,
  input  wire        [1:0] s1_q,
  input  wire signed [2:0] nco_cos,
  input  wire signed [2:0] nco_sin,
  output reg  signed [4:0] w_i,
  output reg  signed [4:0] w_q
);

  wire signed [2:0] mag_i;
  wire signed [2:0] mag_q;
  wire signed [2:0] val_i;
  wire signed [2:0] val_q;
  wire signed [4:0] i_cos;
  wire signed [4:0] q_sin;
  wire signed [4:0] q_cos;
  wire signed [4:0] i_sin;
  wire signed [4:0] sum_i;
  wire signed [4:0] sum_q;

  // sign-magnitude to two's complement
  assign mag_i = s1_i[0] ? 3'sd3 : 3'sd1;
  assign mag_q = s1_q[0] ? 3'sd3 : 3'sd1;
  assign val_i = s1_i[1] ? -mag_i : mag_i;
  assign val_q = s1_q[1] ? -mag_q : mag_q;

  // four products, -9 to 9
  assign i_cos = val_i * nco_cos;
  assign q_sin = val_q * nco_sin;
  assign q_cos = val_q * nco_cos;
  assign i_sin = val_i * nco_sin;

  assign sum_i = i_cos + q_sin;
  assign sum_q = q_cos - i_sin;

  always @(posedge clk) begin
    w_i <= sum_i;
    w_q <= sum_q;
  end

endmodule
