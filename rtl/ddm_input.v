// ----------------------------------------------------------------------------
// rtl/ddm_input.v: stage S1: sample and replica input registers
// ----------------------------------------------------------------------------
module ddm_input (
  input  wire       clk,
  input  wire [1:0] fe_i,
  input  wire [1:0] fe_q,
  input  wire [1:0] cr_code,
  output reg  [1:0] s1_i,
  output reg  [1:0] s1_q,
  output reg  [1:0] s1_c
);

  always @(posedge clk) begin
    s1_i <= fe_i;
    s1_q <= fe_q;
    s1_c <= cr_code;
  end

endmodule
