// Correlator array: the replica delay line, the S3 broadcast copies (one set per
// group of 8 lags), LAGS lags (ddm_lag), the two dump chains and their control,
// and the accumulator clamp flag.
//
// Timing of one sample. Cycle n is the clock cycle in which sample n is held in S1
// (the edge that starts cycle n captured it from the pins). c(n) is its code value.
//
//   cycle   register             holds
//   n       S1 s1_c              c(n)               (ddm_input; the sample itself too)
//   n+1     S2 w_i, w_q          w(n)               (ddm_wipe)
//   n+1     S2 s2_c              c(n)               (this module: the code beside w)
//   n+1     s2_first, s2_dump    flags of sample n  (inputs, aligned with S2)
//   n+2     S3 *_bc (per group)  w(n), 3w(n), flags of sample n
//   n+2     code_line tap k      c(n-k)             (tap k holds c(t-2-k) in cycle t)
//   n+3     S4 p_i, p_q (lag k)  w(n) * c(n-k)      (ddm_lag, from its group's S3 copy
//                                                     and delay-line tap k)
//   n+3     S4 first_s4, dump_s4 flags of sample n  (per group)
//   n+4     S5 acc_i, acc_q      sum up to sample n (ddm_lag)
//
// The delay line: s2_c takes s1_c; code_line tap 0 takes s2_c; tap k takes tap k-1.
// Every register shifts every cycle. Lag k uses tap k, so in cycle n+2, when its
// group's S3 copy holds w(n), it sees c(n-k): its S4 product is w(n) * c(n-k).
// The line has no reset: the first run starts at sample 4,096 or later, so every
// tap holds a sample's code by then.
//
// Dump. For a sample n with s2_dump = 1, dump_s4 is 1 in cycle n+3, and the edge
// that ends cycle n+3 loads every dump register with {acc_q, acc_i} as it stands in
// cycle n+3: the sum of the sub-block that ends with sample n-1. From cycle n+4 to
// cycle n+35 dump_valid is 1 and dump_lag counts 0 to 31; the chains shift one lag
// towards their heads at the end of each of these cycles but the last, so that
// dump_a shows lag dump_lag (chain A, lags 0 to 31) and dump_b shows lag
// 32 + dump_lag (chain B, lags 32 to LAGS-1; don't care for dump_lag >= LAGS-32).
// Each group's dump registers run on their own clock gate, enabled only for the
// load and the shifts.
//
// Clamp flag. An add of sample n that clamps (I or Q of any lag) sets its group's
// sat_grp in cycle n+4 and acc_sat in cycle n+5.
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

  // Code at S2 and the replica delay line, LAGS taps of 2 bits.
  reg [1:0]        s2_c;
  reg [2*LAGS-1:0] code_line;

  always @(posedge clk) begin
    s2_c <= s1_c;
    code_line <= {code_line[2*LAGS-3:0], s2_c};
  end

  // Three times the wiped sample, formed once before the broadcast.
  wire signed [6:0] w_i_ext;
  wire signed [6:0] w_q_ext;
  wire signed [6:0] w3_i;
  wire signed [6:0] w3_q;

  assign w_i_ext = {{2{w_i[4]}}, w_i};
  assign w_q_ext = {{2{w_q[4]}}, w_q};
  assign w3_i = w_i_ext + (w_i_ext <<< 1);
  assign w3_q = w_q_ext + (w_q_ext <<< 1);

  // Dump chain control.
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
      // S3 broadcast copy of this group, kept apart from the other groups' copies.
      reg signed [4:0] w_i_bc;
      reg signed [6:0] w3_i_bc;
      reg signed [4:0] w_q_bc;
      reg signed [6:0] w3_q_bc;
      reg              first_bc;
      reg              dump_bc;
      // S4 flags of this group, aligned with the lags' products.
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

      // Group 0's S4 dump flag also starts the dump sequence.
      if (g == 0) begin : g_load
        assign dump_load = dump_s4;
      end

      // Clock gate of this group's dump registers: on for the load and the shifts.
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

        // Lag 31 is the tail of chain A and lag LAGS-1 the tail of chain B.
        if (K == 31 || K == LAGS - 1) begin : g_tail
          assign shift_in = 32'd0;
        end else begin : g_link
          assign shift_in = dump_word[32*(K+1) +: 32];
        end

        ddm_lag u_lag (
          .clk      (clk),
          .gclk     (dump_gclk),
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

      // First level of the clamp OR tree: the group's 8 lags.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sat_grp[g] <= 1'b0;
        end else begin
          sat_grp[g] <= |lag_clamp[8*g +: 8];
        end
      end
    end
  endgenerate

  // Second level of the clamp OR tree: over the groups.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sat <= 1'b0;
    end else begin
      acc_sat <= |sat_grp;
    end
  end

  // Dump sequence: the load is taken from group 0's S4 flag, then 32 cycles of
  // dump_valid with dump_lag counting 0 to 31.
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

  // Chain heads: lag 0 and lag 32.
  assign dump_a = dump_word[31:0];
  assign dump_b = dump_word[32*32 +: 32];

endmodule
