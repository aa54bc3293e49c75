// Position counter of the FFT pipeline at one point (tap) of the data path.
// start is the frame start pulse delayed to this tap: it marks the element at
// position 0 of a frame. pos is the position (0..31) of the element now at the tap,
// and active is 1 while that element belongs to a frame (positions 0..31 after a
// start). Between frames the count runs on modulo 32, so the last frame's results
// leave the pipeline on time whatever follows it.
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
