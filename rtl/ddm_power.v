// ----------------------------------------------------------------------------
// rtl/ddm_power.v: power of the FFT bins
// ----------------------------------------------------------------------------
module ddm_power #(
  parameter TW = 8
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          en,
  input  wire          scan_en,
  input  wire          in_start,
  input  wire [15:0]   in_re,
  input  wire [15:0]   in_im,
  input  wire [TW-1:0] in_tag,
  input  wire [4:0]    pshift,
  output reg           out_start,
  output reg  [31:0]   out_p,
  output wire [TW-1:0] out_tag
);

  localparam LATENCY = 2;

  wire gclk;

  ddm_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  wire signed [15:0] re = in_re;
  wire signed [15:0] im = in_im;

  // sum of squares at most 2^31
  wire signed [31:0] re_sq = re * re;
  wire signed [31:0] im_sq = im * im;
  wire        [31:0] energy_next = re_sq + im_sq;

  reg          start_1;
  reg [31:0]   energy;
  reg [4:0]    shift;
  reg [TW-1:0] tag;

  // frame start, two stages
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      out_start <= 1'b0;
    end else begin
      start_1 <= in_start;
      out_start <= start_1;
    end
  end

  // frame fields, energy, shift
  always @(posedge gclk) begin
    if (in_start) begin
      shift <= pshift;
      tag <= in_tag;
    end
    energy <= energy_next;
    out_p <= energy >> shift;
  end

  assign out_tag = tag;

endmodule
