// ----------------------------------------------------------------------------
// rtl/ddm_ctm.v: corner-turn memory control
// ----------------------------------------------------------------------------
// Stepping lp (define DDM_LP) has stepping m2's function (doc/plan.rst, section 16).
`ifdef DDM_LP
`ifndef DDM_M2
`define DDM_M2
`endif
`endif
module ddm_ctm #(
  parameter LAGS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
`ifdef DDM_LP
  input  wire        scan_en,
`endif
  // dump chains and write target
  input  wire        dump_valid,
  input  wire [4:0]  dump_lag,
  input  wire [31:0] dump_a,
  input  wire [31:0] dump_b,
  input  wire [4:0]  wr_sub,
  input  wire        wr_bank,
  output reg         bank_closed,
  // drain job
  input  wire        job_start,
  input  wire        job_read,
  input  wire        job_bank,
  input  wire        job_done,
  output wire        drain_idle,
  output reg         abandon,
  output reg         ab_valid,
  output reg  [5:0]  ab_lag,
  // pipeline enable and FFT input
  input  wire        afull,
  output reg         pipe_en,
  output reg         fft_in_start,
  output wire [15:0] fft_in_re,
  output wire [15:0] fft_in_im,
  output reg  [7:0]  fft_in_tag,
  // CT0 pins
  output wire        ct0_men,
  output wire        ct0_wen,
  output wire        ct0_ren,
  output wire [8:0]  ct0_addr,
  output wire [63:0] ct0_din,
  output wire [63:0] ct0_bm,
  input  wire [63:0] ct0_dout,
  // CT1 pins
  output wire        ct1_men,
  output wire        ct1_wen,
  output wire        ct1_ren,
  output wire [8:0]  ct1_addr,
  output wire [63:0] ct1_din,
  output wire [63:0] ct1_bm,
  input  wire [63:0] ct1_dout,
  // CT2 pins
  output wire        ct2_men,
  output wire        ct2_wen,
  output wire        ct2_ren,
  output wire [8:0]  ct2_addr,
  output wire [63:0] ct2_din,
  output wire [63:0] ct2_bm,
  input  wire [63:0] ct2_dout,
  // CT3 pins
  output wire        ct3_men,
  output wire        ct3_wen,
  output wire        ct3_ren,
  output wire [8:0]  ct3_addr,
  output wire [63:0] ct3_din,
  output wire [63:0] ct3_bm,
  input  wire [63:0] ct3_dout
);

  localparam integer LAST_LAG_I = LAGS - 1;
  localparam integer LAGB_I = LAGS - 32;
  localparam [5:0] LAST_LAG = LAST_LAG_I[5:0];
  localparam [5:0] LAGB = LAGB_I[5:0];
  localparam [6:0] LAG_COUNT = {1'b0, LAST_LAG} + 7'd1;
  localparam [2:0] INIT_FRAMES = 3'd4;

  // job and read state
  reg        job_active;
  reg        pf_pend;
  reg        pf_a;
  reg        pf_b;
  reg        first_ready;
  reg  [5:0] lag_rd;
  reg  [3:0] j_rd;
  reg        rd_done;
  // feed state
  reg  [2:0] init_cnt;
  reg  [4:0] fc;
  reg  [6:0] lag_fd;
  reg        tail_sent;
  reg        fr_valid;
  reg        fr_hi;
  reg  [1:0] msel;
  reg        zero_w;
  // macro input and capture registers
  reg  [3:0]  men_r;
  reg  [3:0]  wen_r;
  reg  [3:0]  ren_r;
  reg  [8:0]  addr_r [0:3];
  reg  [31:0] din_a_r;
  reg  [31:0] din_b_r;
  reg         bm_lo_r;
  reg         bm_hi_r;
  reg  [63:0] cap [0:3];
  wire [63:0] dout [0:3];

  assign dout[0] = ct0_dout;
  assign dout[1] = ct1_dout;
  assign dout[2] = ct2_dout;
  assign dout[3] = ct3_dout;

  // frame position, enable decision
  wire [4:0] fc_nx = pipe_en ? (fc + 5'd1) : fc;
  wire       next_p0 = ~fc_nx[0];
  wire       new_frame = (fc_nx == 5'd0);
  wire       abandon_now = job_active & job_read & ~rd_done & dump_valid & (wr_bank == job_bank);
  wire       frame_rdy = first_ready | pf_b;
  wire       nf_valid = job_active & job_read & ~ab_valid & ~abandon_now & frame_rdy & (lag_fd < LAG_COUNT);
  wire       nf_tail = job_active & (ab_valid | abandon_now) & ~tail_sent;
  wire       feed_ok = ~job_read | frame_rdy | ab_valid | abandon_now;
  wire       want = (fc_nx != 5'd0) | (job_active & feed_ok) | (init_cnt != 3'd0);
  wire       pipe_en_d = (pipe_en & ~fc[0]) | (want & ~afull);
  wire       slot_go = pipe_en_d & next_p0;
  wire       slot_valid = new_frame ? nf_valid : (fr_valid & ~ab_valid & ~abandon_now);
  wire       slot_data = slot_go & slot_valid;
  wire       rd_go = slot_data & ~rd_done;
  wire       pf_go = pf_pend & ~abandon_now;
  wire       rd_any = rd_go | pf_go;
  wire [8:0] rd_addr = {lag_rd[4:0], j_rd[0], j_rd[1], j_rd[2], j_rd[3]};
  wire [1:0] rd_macro = {job_bank, lag_rd[5]};
  wire       rd_last = (lag_rd == LAST_LAG) & (j_rd == 4'd15);
  wire       slot_hi = new_frame ? lag_fd[5] : fr_hi;
`ifdef DDM_M2

  // Split lag from the feed (stepping m2, erratum E1). The read runs one word ahead,
  // so from the read of a lag's word 15 to the slot that takes it (j_rd 0 past lag 0)
  // the lag still being fed is lag_rd - 1.
  wire       ab_back = (j_rd == 4'd0) & (lag_rd != 6'd0);
  wire [5:0] ab_split = lag_rd - {5'd0, ab_back};
`endif

  assign drain_idle = ~job_active & (init_cnt == 3'd0);

`ifdef DDM_LP
  // drain job and reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      pf_pend <= 1'b0;
      pf_a <= 1'b0;
      pf_b <= 1'b0;
      first_ready <= 1'b0;
      abandon <= 1'b0;
      bank_closed <= 1'b0;
    end else begin
      abandon <= abandon_now;
      bank_closed <= dump_valid & (dump_lag == 5'd31) & (wr_sub == 5'd31);
      pf_a <= pf_go;
      pf_b <= pf_a;
      if (pf_b) begin
        first_ready <= 1'b1;
      end
      if (job_start) begin
        job_active <= 1'b1;
        pf_pend <= job_read;
        first_ready <= 1'b0;
      end else begin
        if (job_done) begin
          job_active <= 1'b0;
        end
        if (pf_pend) begin
          pf_pend <= 1'b0;
        end
      end
    end
  end

  // read word index
  wire word_en = job_start | (rd_any & ~abandon_now);
  wire word_gclk;

  ddm_clock_gate u_cg_word (
    .clk     (clk),
    .en      (word_en),
    .test_en (scan_en),
    .gclk    (word_gclk)
  );

  always @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      j_rd <= 4'd0;
    end else if (job_start) begin
      j_rd <= 4'd0;
    end else begin
      j_rd <= j_rd + 4'd1;
    end
  end

  // read lag, abandon record
  wire read_en = job_start | abandon_now | (rd_any & (j_rd == 4'd15));
  wire read_gclk;

  ddm_clock_gate u_cg_read (
    .clk     (clk),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lag_rd <= 6'd0;
      rd_done <= 1'b1;
      ab_valid <= 1'b0;
      ab_lag <= 6'd0;
    end else if (job_start) begin
      lag_rd <= 6'd0;
      rd_done <= ~job_read;
      ab_valid <= ~job_read;
      ab_lag <= 6'd0;
    end else if (abandon_now) begin
      ab_valid <= 1'b1;
      ab_lag <= ab_split;
      rd_done <= 1'b1;
    end else begin
      // Otherwise the gate opened for the read of word 15.
      lag_rd <= lag_rd + 6'd1;
      if (rd_last) begin
        rd_done <= 1'b1;
      end
    end
  end

  // feed: enable, word source
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_en <= 1'b0;
      fft_in_start <= 1'b0;
      msel <= 2'd0;
      zero_w <= 1'b1;
    end else begin
      pipe_en <= pipe_en_d;
      fft_in_start <= slot_go & new_frame;
      if (slot_go) begin
        msel <= {job_bank, slot_hi};
        zero_w <= ~slot_data;
      end
    end
  end

  // frame position
  wire fc_gclk;

  ddm_clock_gate u_cg_fc (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .gclk    (fc_gclk)
  );

  always @(posedge fc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fc <= 5'd0;
    end else begin
      fc <= fc + 5'd1;
    end
  end

  // frames and tags
  wire frame_go = slot_go & new_frame;
  wire frame_en = job_start | frame_go;
  wire frame_gclk;

  ddm_clock_gate u_cg_frame (
    .clk     (clk),
    .en      (frame_en),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n) begin
      init_cnt <= INIT_FRAMES;
      lag_fd <= 7'd0;
      tail_sent <= 1'b0;
      fr_valid <= 1'b0;
      fr_hi <= 1'b0;
      fft_in_tag <= 8'd0;
    end else begin
      if (frame_go) begin
        if (init_cnt != 3'd0) begin
          init_cnt <= init_cnt - 3'd1;
        end
        fr_valid <= nf_valid;
        fr_hi <= lag_fd[5];
        if (nf_valid) begin
          fft_in_tag <= {(lag_fd[5:0] == LAST_LAG), 1'b1, lag_fd[5:0]};
        end else begin
          fft_in_tag <= {nf_tail, 1'b0, 6'd0};
        end
      end
      // Without job_start the gate opened for frame_go.
      if (job_start) begin
        lag_fd <= 7'd0;
        tail_sent <= 1'b0;
      end else begin
        if (nf_valid) begin
          lag_fd <= lag_fd + 7'd1;
        end
        if (nf_tail | (nf_valid & (lag_fd[5:0] == LAST_LAG))) begin
          tail_sent <= 1'b1;
        end
      end
    end
  end
`else
  // drain job and reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      pf_pend <= 1'b0;
      pf_a <= 1'b0;
      pf_b <= 1'b0;
      first_ready <= 1'b0;
      lag_rd <= 6'd0;
      j_rd <= 4'd0;
      rd_done <= 1'b1;
      ab_valid <= 1'b0;
      ab_lag <= 6'd0;
      abandon <= 1'b0;
      bank_closed <= 1'b0;
    end else begin
      abandon <= abandon_now;
      bank_closed <= dump_valid & (dump_lag == 5'd31) & (wr_sub == 5'd31);
      pf_a <= pf_go;
      pf_b <= pf_a;
      if (pf_b) begin
        first_ready <= 1'b1;
      end
      if (job_start) begin
        job_active <= 1'b1;
        pf_pend <= job_read;
        first_ready <= 1'b0;
        lag_rd <= 6'd0;
        j_rd <= 4'd0;
        rd_done <= ~job_read;
        ab_valid <= ~job_read;
        ab_lag <= 6'd0;
      end else begin
        if (job_done) begin
          job_active <= 1'b0;
        end
        if (pf_pend) begin
          pf_pend <= 1'b0;
        end
        if (abandon_now) begin
          ab_valid <= 1'b1;
`ifdef DDM_M2
          ab_lag <= ab_split;
`else
          ab_lag <= lag_rd;
`endif
          rd_done <= 1'b1;
        end else if (rd_any) begin
          j_rd <= j_rd + 4'd1;
          if (j_rd == 4'd15) begin
            lag_rd <= lag_rd + 6'd1;
          end
          if (rd_last) begin
            rd_done <= 1'b1;
          end
        end
      end
    end
  end

  // feed: frames, tags, word source
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_en <= 1'b0;
      init_cnt <= INIT_FRAMES;
      fc <= 5'd0;
      lag_fd <= 7'd0;
      tail_sent <= 1'b0;
      fr_valid <= 1'b0;
      fr_hi <= 1'b0;
      fft_in_start <= 1'b0;
      fft_in_tag <= 8'd0;
      msel <= 2'd0;
      zero_w <= 1'b1;
    end else begin
      pipe_en <= pipe_en_d;
      if (pipe_en) begin
        fc <= fc + 5'd1;
      end
      fft_in_start <= slot_go & new_frame;
      if (slot_go & new_frame & (init_cnt != 3'd0)) begin
        init_cnt <= init_cnt - 3'd1;
      end
      if (slot_go & new_frame) begin
        fr_valid <= nf_valid;
        fr_hi <= lag_fd[5];
        if (nf_valid) begin
          fft_in_tag <= {(lag_fd[5:0] == LAST_LAG), 1'b1, lag_fd[5:0]};
        end else begin
          fft_in_tag <= {nf_tail, 1'b0, 6'd0};
        end
      end
      if (job_start) begin
        lag_fd <= 7'd0;
        tail_sent <= 1'b0;
      end else if (slot_go & new_frame) begin
        if (nf_valid) begin
          lag_fd <= lag_fd + 7'd1;
        end
        if (nf_tail | (nf_valid & (lag_fd[5:0] == LAST_LAG))) begin
          tail_sent <= 1'b1;
        end
      end
      if (slot_go) begin
        msel <= {job_bank, slot_hi};
        zero_w <= ~slot_data;
      end
    end
  end
`endif

  // FFT input, low half first
  wire [63:0] word_fd = cap[msel];
  wire [31:0] half_fd = fc[0] ? word_fd[63:32] : word_fd[31:0];

  assign fft_in_re = zero_w ? 16'd0 : half_fd[15:0];
  assign fft_in_im = zero_w ? 16'd0 : half_fd[31:16];

  // macro registers, one set each
  wire [3:0] wr_v;
  wire [3:0] rd_v;

  assign wr_v[0] = dump_valid & ~wr_bank;
  assign wr_v[1] = dump_valid & ~wr_bank & ({1'b0, dump_lag} < LAGB);
  assign wr_v[2] = dump_valid & wr_bank;
  assign wr_v[3] = dump_valid & wr_bank & ({1'b0, dump_lag} < LAGB);
  assign rd_v[0] = rd_any & (rd_macro == 2'd0);
  assign rd_v[1] = rd_any & (rd_macro == 2'd1);
  assign rd_v[2] = rd_any & (rd_macro == 2'd2);
  assign rd_v[3] = rd_any & (rd_macro == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_r <= 4'd0;
      wen_r <= 4'd0;
      ren_r <= 4'd0;
    end else begin
      men_r <= wr_v | rd_v;
      wen_r <= wr_v;
      ren_r <= rd_v;
    end
  end

  // address, data and capture registers
  integer k;
  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (wr_v[k]) begin
        addr_r[k] <= {dump_lag, wr_sub[3:0]};
      end else begin
        addr_r[k] <= rd_addr;
      end
      cap[k] <= dout[k];
    end
    din_a_r <= dump_a;
    din_b_r <= dump_b;
    bm_lo_r <= ~wr_sub[4];
    bm_hi_r <= wr_sub[4];
  end

  // single-port rule, writes first
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((wr_v & rd_v) == 4'd0);
    end
  end

  // macro pins
  assign ct0_men = men_r[0];
  assign ct0_wen = wen_r[0];
  assign ct0_ren = ren_r[0];
  assign ct0_addr = addr_r[0];
  assign ct0_din = {din_a_r, din_a_r};
  assign ct0_bm = {{32{bm_hi_r}}, {32{bm_lo_r}}};
  assign ct1_men = men_r[1];
  assign ct1_wen = wen_r[1];
  assign ct1_ren = ren_r[1];
  assign ct1_addr = addr_r[1];
  assign ct1_din = {din_b_r, din_b_r};
  assign ct1_bm = {{32{bm_hi_r}}, {32{bm_lo_r}}};
  assign ct2_men = men_r[2];
  assign ct2_wen = wen_r[2];
  assign ct2_ren = ren_r[2];
  assign ct2_addr = addr_r[2];
  assign ct2_din = {din_a_r, din_a_r};
  assign ct2_bm = {{32{bm_hi_r}}, {32{bm_lo_r}}};
  assign ct3_men = men_r[3];
  assign ct3_wen = wen_r[3];
  assign ct3_ren = ren_r[3];
  assign ct3_addr = addr_r[3];
  assign ct3_din = {din_b_r, din_b_r};
  assign ct3_bm = {{32{bm_hi_r}}, {32{bm_lo_r}}};

endmodule
