// ----------------------------------------------------------------------------
// rtl/ddm_fft_pos.v: position counter at one FFT tap
// ----------------------------------------------------------------------------
module ddm_fft_pos (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start,
  output wire [4:0] pos,
  output wire       active
);

  reg [4:0] count;
  reg       running;

  assign pos = start ? 5'd0 : count;
  assign active = start | running;

  // count modulo 32
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      running <= 1'b0;
    end else begin
      count <= pos + 5'd1;
      running <= active & (pos != 5'd31);
    end
  end

endmodule
