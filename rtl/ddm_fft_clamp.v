// Clamp of a 17-bit two's complement value to 16 bits: values above 32767 give
// 32767, values below -32768 give -32768, and clamp is 1 when either happens.
module ddm_fft_clamp (
  input  wire [16:0] in,
  output wire [15:0] out,
  output wire        clamp
);

  assign clamp = in[16] ^ in[15];
  assign out = clamp ? {in[16], {15{~in[16]}}} : in[15:0];

endmodule
