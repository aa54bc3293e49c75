// ----------------------------------------------------------------------------
// rtl/ddm_fft_clamp.v: clamp of a 17-bit value to 16 bits
// ----------------------------------------------------------------------------
module ddm_fft_clamp (
  input  wire [16:0] in,
  output wire [15:0] out,
  output wire        clamp
);

  assign clamp = in[16] ^ in[15];
  assign out = clamp ? {in[16], {15{~in[16]}}} : in[15:0];

endmodule
