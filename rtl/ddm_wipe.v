// Stage S2 of the sample pipeline: carrier wipe-off. The S1 sample I + jQ is
// multiplied by the conjugate of the NCO value cos + j sin:
//   w_i = I * cos + Q * sin
//   w_q = Q * cos - I * sin
// I and Q arrive in sign-magnitude (bit 1 sign, bit 0 magnitude: 0 = 1, 1 = 3) and
// take the values -3, -1, 1 and 3. Every table row has |cos| + |sin| = 4, so
// |w| <= 12 and 5 signed bits hold each rail. Pure data pipeline: no reset.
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

  // Sign-magnitude to two's complement.
  assign mag_i = s1_i[0] ? 3'sd3 : 3'sd1;
  assign mag_q = s1_q[0] ? 3'sd3 : 3'sd1;
  assign val_i = s1_i[1] ? -mag_i : mag_i;
  assign val_q = s1_q[1] ? -mag_q : mag_q;

  // Four 3-bit by 3-bit signed products; each lies in -9 .. 9.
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
