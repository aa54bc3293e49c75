// ----------------------------------------------------------------------------
// rtl/ddm_fft.v: streaming 32-point Doppler FFT
// ----------------------------------------------------------------------------
module ddm_fft #(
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
  output wire          out_start,
  output wire [15:0]   out_re,
  output wire [15:0]   out_im,
  output wire [TW-1:0] out_tag,
  output reg           sat
);

  // start delay taps
  localparam TAP_S1 = 0;
  localparam TAP_S2 = TAP_S1 + 1 + 1;
  localparam TAP_ROT = TAP_S2 + 2 + 1;
  localparam TAP_S3 = TAP_ROT + 3;
  localparam TAP_MUL = TAP_S3 + 4 + 1;
  localparam TAP_S4 = TAP_MUL + 2;
  localparam TAP_S5 = TAP_S4 + 8 + 1;
  localparam LATENCY = TAP_S5 + 16 + 1;
  // tag hand-over tap: LATENCY - 32 to 31 all work
  localparam TAP_TAG = 31;

  wire gclk;

  ddm_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // start delay line
  reg  [LATENCY:1] start_d;
  wire [LATENCY:0] start_tap = {start_d, in_start};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_d <= {LATENCY{1'b0}};
    end else begin
      start_d <= start_tap[LATENCY-1:0];
    end
  end

  assign out_start = start_d[LATENCY];

  // frame tags
  reg [TW-1:0] tag_in;
  reg [TW-1:0] tag_out;

  always @(posedge gclk) begin
    if (in_start) begin
      tag_in <= in_tag;
    end
    if (start_tap[TAP_TAG]) begin
      tag_out <= tag_in;
    end
  end

  assign out_tag = tag_out;

  // position counters
  wire [4:0] pos_s1;
  wire [4:0] pos_s2;
  wire [4:0] pos_rot;
  wire [4:0] pos_s3;
  wire [4:0] pos_mul;
  wire [4:0] pos_s4;
  wire [4:0] pos_s5;
  wire       act_s1;
  wire       act_s2;
  wire       act_s3;
  wire       act_s4;
  wire       act_s5;

  ddm_fft_pos u_pos_s1 (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_S1]), .pos(pos_s1), .active(act_s1));
  ddm_fft_pos u_pos_s2 (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_S2]), .pos(pos_s2), .active(act_s2));
  ddm_fft_pos u_pos_rot (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_ROT]), .pos(pos_rot), .active());
  ddm_fft_pos u_pos_s3 (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_S3]), .pos(pos_s3), .active(act_s3));
  ddm_fft_pos u_pos_mul (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_MUL]), .pos(pos_mul), .active());
  ddm_fft_pos u_pos_s4 (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_S4]), .pos(pos_s4), .active(act_s4));
  ddm_fft_pos u_pos_s5 (.clk(gclk), .rst_n(rst_n), .start(start_tap[TAP_S5]), .pos(pos_s5), .active(act_s5));

  // data path
  wire [15:0] s1_re;
  wire [15:0] s1_im;
  wire [15:0] s2_re;
  wire [15:0] s2_im;
  wire [15:0] rot_re;
  wire [15:0] rot_im;
  wire [15:0] s3_re;
  wire [15:0] s3_im;
  wire [15:0] mul_re;
  wire [15:0] mul_im;
  wire [15:0] s4_re;
  wire [15:0] s4_im;
  wire        s1_clamp;
  wire        s2_clamp;
  wire        rot_clamp;
  wire        s3_clamp;
  wire        mul_clamp;
  wire        s4_clamp;
  wire        s5_clamp;

  // stage 1, pairs (t, t+1)
  ddm_fft_stage #(.DELAY(1)) u_s1 (
    .clk     (gclk),
    .bfly    (pos_s1[0]),
    .minus_j (1'b0),
    .x_re    (in_re),
    .x_im    (in_im),
    .y_re    (s1_re),
    .y_im    (s1_im),
    .clamp   (s1_clamp)
  );

  // stage 2, pairs (t, t+2)
  ddm_fft_stage #(.DELAY(2)) u_s2 (
    .clk     (gclk),
    .bfly    (pos_s2[1]),
    .minus_j (pos_s2[1] & pos_s2[0]),
    .x_re    (s1_re),
    .x_im    (s1_im),
    .y_re    (s2_re),
    .y_im    (s2_im),
    .clamp   (s2_clamp)
  );

  // W8 rotation
  ddm_fft_rot8 u_rot (
    .clk    (gclk),
    .rst_n  (rst_n),
    .rotate (pos_rot[2] & pos_rot[0]),
    .x_re   (s2_re),
    .x_im   (s2_im),
    .y_re   (rot_re),
    .y_im   (rot_im),
    .clamp  (rot_clamp)
  );

  // stage 3, pairs (t, t+4)
  ddm_fft_stage #(.DELAY(4)) u_s3 (
    .clk     (gclk),
    .bfly    (pos_s3[2]),
    .minus_j (pos_s3[2] & pos_s3[1]),
    .x_re    (rot_re),
    .x_im    (rot_im),
    .y_re    (s3_re),
    .y_im    (s3_im),
    .clamp   (s3_clamp)
  );

  // general twiddle
  ddm_fft_cmult u_mul (
    .clk   (gclk),
    .pos   (pos_mul),
    .x_re  (s3_re),
    .x_im  (s3_im),
    .y_re  (mul_re),
    .y_im  (mul_im),
    .clamp (mul_clamp)
  );

  // stage 4, pairs (t, t+8)
  ddm_fft_stage #(.DELAY(8)) u_s4 (
    .clk     (gclk),
    .bfly    (pos_s4[3]),
    .minus_j (1'b0),
    .x_re    (mul_re),
    .x_im    (mul_im),
    .y_re    (s4_re),
    .y_im    (s4_im),
    .clamp   (s4_clamp)
  );

  // stage 5, pairs (t, t+16)
  ddm_fft_stage #(.DELAY(16)) u_s5 (
    .clk     (gclk),
    .bfly    (pos_s5[4]),
    .minus_j (pos_s5[4] & pos_s5[3]),
    .x_re    (s4_re),
    .x_im    (s4_im),
    .y_re    (out_re),
    .y_im    (out_im),
    .clamp   (s5_clamp)
  );

  // Clamp pulse of frame elements only. The W8 rotation and the multiplier
  // clamp at their outputs, so they take the activity of stages 3 and 4.
  wire clamp_any = (s1_clamp & act_s1)
                 | (s2_clamp & act_s2)
                 | (rot_clamp & act_s3)
                 | (s3_clamp & act_s3)
                 | (mul_clamp & act_s4)
                 | (s4_clamp & act_s4)
                 | (s5_clamp & act_s5);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sat <= 1'b0;
    end else begin
      sat <= clamp_any;
    end
  end

endmodule
