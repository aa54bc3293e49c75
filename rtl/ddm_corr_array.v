// ----------------------------------------------------------------------------
// rtl/ddm_corr_array.v: correlator array: delay line, broadcast copies, lags
// ----------------------------------------------------------------------------
module ddm_corr_array #(
  parameter LAGS = 64
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire signed [4:0] w_i,
  input  wire signed [4:0] w_q,
  input  wire        [1:0] s1_c,
  input  wire              s2_first,
  input  wire              s2_dump,
  output reg               dump_valid,
  output reg         [4:0] dump_lag,
  output wire       [31:0] dump_a,
  output wire       [31:0] dump_b,
  output reg               acc_sat
);

  localparam GROUPS = LAGS / 8;

  // Replica delay line. It has no reset: the first run starts at sample 4,096
  // or later, when every tap holds a sample's code.
  reg [1:0]        s2_c;
  reg [2*LAGS-1:0] code_line;

  always @(posedge clk) begin
    s2_c <= s1_c;
    code_line <= {code_line[2*LAGS-3:0], s2_c};
  end

  // three times the wiped sample
  wire signed [6:0] w_i_ext;
  wire signed [6:0] w_q_ext;
  wire signed [6:0] w3_i;
  wire signed [6:0] w3_q;

  assign w_i_ext = {{2{w_i[4]}}, w_i};
  assign w_q_ext = {{2{w_q[4]}}, w_q};
  assign w3_i = w_i_ext + (w_i_ext <<< 1);
  assign w3_q = w_q_ext + (w_q_ext <<< 1);

  // dump chain control
  wire shift_en;

  assign shift_en = dump_valid & (dump_lag != 5'd31);

  wire [32*LAGS-1:0] dump_word;
  wire [LAGS-1:0]    lag_clamp;
  wire               dump_load;
  reg  [GROUPS-1:0]  sat_grp;

  genvar g;
  genvar j;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      // S3 copy, kept apart
      reg signed [4:0] w_i_bc;
      reg signed [6:0] w3_i_bc;
      reg signed [4:0] w_q_bc;
      reg signed [6:0] w3_q_bc;
      reg              first_bc;
      reg              dump_bc;
      // S4 flags of the group
      reg              first_s4;
      reg              dump_s4;
      wire             dump_en;
      wire             dump_gclk;

      always @(posedge clk) begin
        w_i_bc <= w_i;
        w3_i_bc <= w3_i;
        w_q_bc <= w_q;
        w3_q_bc <= w3_q;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_bc <= 1'b0;
          dump_bc <= 1'b0;
          first_s4 <= 1'b0;
          dump_s4 <= 1'b0;
        end else begin
          first_bc <= s2_first;
          dump_bc <= s2_dump;
          first_s4 <= first_bc;
          dump_s4 <= dump_bc;
        end
      end

      // dump start from group 0
      if (g == 0) begin : g_load
        assign dump_load = dump_s4;
      end

      // dump register clock gate
      assign dump_en = dump_s4 | shift_en;

      ddm_clock_gate u_dump_gate (
        .clk     (clk),
        .en      (dump_en),
        .test_en (scan_en),
        .gclk    (dump_gclk)
      );

      for (j = 0; j < 8; j = j + 1) begin : g_lag
        localparam K = 8 * g + j;
        wire [31:0] shift_in;

        // chain tails: lags 31, LAGS-1
        if (K == 31 || K == LAGS - 1) begin : g_tail
          assign shift_in = 32'd0;
        end else begin : g_link
          assign shift_in = dump_word[32*(K+1) +: 32];
        end

        ddm_lag u_lag (
          .clk      (clk),
          .gclk     (dump_gclk),
`ifdef DDM_LP
          .scan_en  (scan_en),
`endif
          .w_i      (w_i_bc),
          .w3_i     (w3_i_bc),
          .w_q      (w_q_bc),
          .w3_q     (w3_q_bc),
          .code     (code_line[2*K +: 2]),
          .first    (first_s4),
          .dump     (dump_s4),
          .shift_in (shift_in),
          .dump_out (dump_word[32*K +: 32]),
          .clamp    (lag_clamp[K])
        );
      end

      // clamp OR, first level
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sat_grp[g] <= 1'b0;
        end else begin
          sat_grp[g] <= |lag_clamp[8*g +: 8];
        end
      end
    end
  endgenerate

  // clamp OR, second level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sat <= 1'b0;
    end else begin
      acc_sat <= |sat_grp;
    end
  end

  // dump sequence, 32 cycles
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_lag <= 5'd0;
    end else if (dump_load) begin
      dump_valid <= 1'b1;
      dump_lag <= 5'd0;
    end else if (dump_valid) begin
      dump_valid <= (dump_lag != 5'd31);
      dump_lag <= dump_lag + 5'd1;
    end
  end

  // chain heads: lags 0, 32
  assign dump_a = dump_word[31:0];
  assign dump_b = dump_word[32*32 +: 32];

endmodule
