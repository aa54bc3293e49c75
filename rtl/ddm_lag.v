// ----------------------------------------------------------------------------
// rtl/ddm_lag.v: one complex lag of the correlator array
// ----------------------------------------------------------------------------
module ddm_lag (
  input  wire              clk,
  input  wire              gclk,
`ifdef DDM_LP
  input  wire              scan_en,
`endif
  input  wire signed [4:0] w_i,
  input  wire signed [6:0] w3_i,
  input  wire signed [4:0] w_q,
  input  wire signed [6:0] w3_q,
  input  wire        [1:0] code,
  input  wire              first,
  input  wire              dump,
  input  wire       [31:0] shift_in,
  output wire       [31:0] dump_out,
  output wire              clamp
);

  localparam signed [15:0] ACC_MAX = 16'sh7fff;
  localparam signed [15:0] ACC_MIN = -16'sh8000;

  // S4 code product
  wire signed [6:0] sel_i;
  wire signed [6:0] sel_q;
  reg  signed [6:0] p_i;
  reg  signed [6:0] p_q;

  assign sel_i = code[0] ? w3_i : {{2{w_i[4]}}, w_i};
  assign sel_q = code[0] ? w3_q : {{2{w_q[4]}}, w_q};

  always @(posedge clk) begin
    p_i <= code[1] ? -sel_i : sel_i;
    p_q <= code[1] ? -sel_q : sel_q;
  end

  // S5 saturating accumulators
  reg  signed [15:0] acc_i;
  reg  signed [15:0] acc_q;
  wire signed [16:0] sum_i;
  wire signed [16:0] sum_q;
  wire               over_i;
  wire               over_q;
  wire signed [15:0] sat_i;
  wire signed [15:0] sat_q;

  assign sum_i = {acc_i[15], acc_i} + {{10{p_i[6]}}, p_i};
  assign sum_q = {acc_q[15], acc_q} + {{10{p_q[6]}}, p_q};

  // overflow: top two bits differ
  assign over_i = sum_i[16] ^ sum_i[15];
  assign over_q = sum_q[16] ^ sum_q[15];

  assign sat_i = over_i ? (sum_i[16] ? ACC_MIN : ACC_MAX) : sum_i[15:0];
  assign sat_q = over_q ? (sum_q[16] ? ACC_MIN : ACC_MAX) : sum_q[15:0];

`ifdef DDM_LP
  // Bits 15:8 change only on a carry or borrow out of bits 7:0 (an overflow comes
  // with one), or on the load at first, so they are clocked only then.
  wire        [8:0] low_i;
  wire        [8:0] low_q;
  wire              upper_en_i;
  wire              upper_en_q;
  wire              upper_gclk_i;
  wire              upper_gclk_q;
  wire signed [15:0] next_i;
  wire signed [15:0] next_q;

  assign low_i = {1'b0, acc_i[7:0]} + {1'b0, p_i[6], p_i};
  assign low_q = {1'b0, acc_q[7:0]} + {1'b0, p_q[6], p_q};
  assign upper_en_i = first | (low_i[8] ^ p_i[6]);
  assign upper_en_q = first | (low_q[8] ^ p_q[6]);

  ddm_clock_gate u_upper_gate_i (
    .clk     (clk),
    .en      (upper_en_i),
    .test_en (scan_en),
    .gclk    (upper_gclk_i)
  );

  ddm_clock_gate u_upper_gate_q (
    .clk     (clk),
    .en      (upper_en_q),
    .test_en (scan_en),
    .gclk    (upper_gclk_q)
  );

  assign next_i = first ? {{9{p_i[6]}}, p_i} : sat_i;
  assign next_q = first ? {{9{p_q[6]}}, p_q} : sat_q;

  always @(posedge clk) begin
    acc_i[7:0] <= next_i[7:0];
    acc_q[7:0] <= next_q[7:0];
  end

  always @(posedge upper_gclk_i) begin
    acc_i[15:8] <= next_i[15:8];
  end

  always @(posedge upper_gclk_q) begin
    acc_q[15:8] <= next_q[15:8];
  end
`else
  always @(posedge clk) begin
    acc_i <= first ? {{9{p_i[6]}}, p_i} : sat_i;
    acc_q <= first ? {{9{p_q[6]}}, p_q} : sat_q;
  end
`endif

  assign clamp = ~first & (over_i | over_q);

  // dump chain stage
  reg [31:0] dump_reg;

  always @(posedge gclk) begin
    dump_reg <= dump ? {acc_q, acc_i} : shift_in;
  end

  assign dump_out = dump_reg;

endmodule
