// Stage S1 of the sample pipeline: registers the front end's I/Q samples and the
// code replica next to the input pins. All three are sign-magnitude (bit 1 sign,
// 1 = negative; bit 0 magnitude, 0 = 1, 1 = 3). Pure data pipeline: no reset.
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
