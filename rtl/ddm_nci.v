// ----------------------------------------------------------------------------
// rtl/ddm_nci.v: noncoherent bin accumulation and stream source
// ----------------------------------------------------------------------------
module ddm_nci #(
  parameter LAGS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pipe_en,
  // power unit output
  input  wire        pw_start,
  input  wire [31:0] pw_p,
  input  wire [7:0]  pw_tag,
  input  wire        fft_sat,
  // run and job control
  input  wire        run_start,
  input  wire        job_start,
  input  wire        job_first,
  input  wire        job_last,
  input  wire        job_stop,
  input  wire        job_acc_sat,
  input  wire [15:0] job_map,
  input  wire [15:0] job_seq,
  input  wire        ab_valid,
  input  wire [5:0]  ab_lag,
  output reg         job_done,
  // stream FIFO
  output wire        push,
  output wire [63:0] push_data,
  output wire        push_user,
  output wire        push_last,
  // status events
  output reg         ev_map,
  output reg         ev_bin_sat,
  output reg         ev_fft_sat,
  // BIN0 pins
  output wire        bin0_men,
  output wire        bin0_wen,
  output wire        bin0_ren,
  output wire [8:0]  bin0_addr,
  output wire [63:0] bin0_din,
  output wire [63:0] bin0_bm,
  input  wire [63:0] bin0_dout,
  // BIN1 pins
  output wire        bin1_men,
  output wire        bin1_wen,
  output wire        bin1_ren,
  output wire [8:0]  bin1_addr,
  output wire [63:0] bin1_din,
  output wire [63:0] bin1_bm,
  input  wire [63:0] bin1_dout
);

  localparam integer LAST_LAG_I = LAGS - 1;
  localparam [5:0] LAST_LAG = LAST_LAG_I[5:0];
  localparam [7:0] LAG_FIELD = {2'b00, LAST_LAG} + 8'd1;
  localparam [1:0] ST_IDLE = 2'd0;
  localparam [1:0] ST_RUN = 2'd1;
  localparam [1:0] ST_PASS = 2'd2;
  localparam [1:0] ST_END = 2'd3;
  localparam [1:0] MODE_ACC = 2'd0;
  localparam [1:0] MODE_REPL = 2'd1;
  localparam [1:0] MODE_ZERO = 2'd2;

  // job state
  reg  [1:0]  state;
  reg         stream;
  reg         stat_done;
  reg         last_frame;
  reg  [5:0]  pass_lag;
  reg  [3:0]  pass_m;
  reg         slot;
  // map status, held-map record
  reg  [3:0]  map_st;
  reg         held;
  reg  [15:0] held_map;
  reg  [15:0] held_seq;
  reg  [3:0]  held_st;
  // frame input
  reg  [4:0]  fcnt;
  reg  [5:0]  ftag_lag;
  reg         ftag_ok;
  reg         pair_sel;
  // operation waiting for its slot
  reg         pend;
  reg  [9:0]  pend_addr;
  reg         pend_pair;
  // operation stages 1 to 3
  reg         s1_v;
  reg         s1_stat;
  reg  [9:0]  s1_addr;
  reg  [1:0]  s1_mode;
  reg         s1_str;
  reg         s1_usr;
  reg         s1_pair;
  reg         s2_v;
  reg         s2_stat;
  reg  [9:0]  s2_addr;
  reg  [1:0]  s2_mode;
  reg         s2_str;
  reg         s2_usr;
  reg         s2_pair;
  reg         s3_v;
  reg         s3_stat;
  reg  [9:0]  s3_addr;
  reg  [1:0]  s3_mode;
  reg         s3_str;
  reg         s3_usr;
  reg         s3_pair;
  // macro input registers, shared
  reg         men0_r;
  reg         men1_r;
  reg         wen_r;
  reg         ren_r;
  reg  [8:0]  addr_r;
  reg  [63:0] din_r;
  // capture registers at the pins
  reg  [63:0] cap0;
  reg  [63:0] cap1;
  // bin pairs
  wire        low_gclk;
  wire        pair0_gclk;
  wire        pair1_gclk;
  reg  [31:0] low_bin;
  reg  [63:0] pair0;
  reg  [63:0] pair1;

  // frame input this cycle
  wire [4:0] f = pw_start ? 5'd0 : fcnt;
  wire [5:0] lag = pw_start ? pw_tag[5:0] : ftag_lag;
  wire       ok_new = pw_tag[6] & ~(ab_valid & (pw_tag[5:0] >= ab_lag));
  wire       ok = pw_start ? ok_new : ftag_ok;
  wire       in_run = (state == ST_RUN);
  wire       take = pipe_en & in_run & ok;
  wire       pair_done = take & f[0];
  wire       tail_in = pipe_en & in_run & pw_start & pw_tag[7];

  // operation start
  wire       front_now = pair_done & slot;
  wire       pend_set = pair_done & ~slot;
  wire       pass_go = (state == ST_PASS) & pipe_en & slot & ~pend;
  wire       stat_go = (state == ST_END) & stream & ~stat_done & pipe_en & slot & ~pend;
  wire       bin_go = front_now | pend | pass_go;
  wire       op_go = bin_go | stat_go;
  wire [9:0] front_addr = {lag, f[4:1]};
  wire [9:0] pass_addr = {pass_lag, pass_m};
  reg  [9:0] op_addr;
  reg  [1:0] op_mode;
  reg        op_pair;

  always @(*) begin
    if (pend) begin
      op_addr = pend_addr;
      op_pair = pend_pair;
    end else if (pass_go) begin
      op_addr = pass_addr;
      op_pair = 1'b0;
    end else begin
      op_addr = front_addr;
      op_pair = pair_sel;
    end
    if (pass_go) begin
      op_mode = MODE_ZERO;
    end else if (job_first) begin
      op_mode = MODE_REPL;
    end else begin
      op_mode = MODE_ACC;
    end
  end

  wire op_usr = stream & bin_go & (op_addr == 10'd0);

  // stage 3: new word, beat
  wire [63:0] old_word = s3_addr[9] ? cap1 : cap0;
  wire [63:0] pair_word = s3_pair ? pair1 : pair0;
  wire [32:0] sum_lo = {1'b0, old_word[31:0]} + {1'b0, pair_word[31:0]};
  wire [32:0] sum_hi = {1'b0, old_word[63:32]} + {1'b0, pair_word[63:32]};
  wire [31:0] acc_lo = sum_lo[32] ? 32'hFFFFFFFF : sum_lo[31:0];
  wire [31:0] acc_hi = sum_hi[32] ? 32'hFFFFFFFF : sum_hi[31:0];
  wire        wr_req = s3_v & ~s3_stat;
  wire        rd_req = bin_go;
  wire        clamp = wr_req & (s3_mode == MODE_ACC) & (sum_lo[32] | sum_hi[32]);
  reg  [63:0] new_word;

  always @(*) begin
    if (s3_mode == MODE_ACC) begin
      new_word = {acc_hi, acc_lo};
    end else if (s3_mode == MODE_REPL) begin
      new_word = pair_word;
    end else begin
      new_word = 64'd0;
    end
  end

  wire [63:0] status_word = {16'd0, LAG_FIELD, 4'd0, held_st, held_seq, held_map};

  assign push = s3_v & (s3_stat | s3_str);
  assign push_data = s3_stat ? status_word : old_word;
  assign push_user = s3_usr;
  assign push_last = s3_stat;

  wire ops_empty = ~pend & ~s1_v & ~s2_v & ~s3_v;
  wire end_done = (state == ST_END) & (stat_done | ~stream) & ops_empty;
  wire ov_now = tail_in & ab_valid & ~job_stop;
  // The FFT's clamp flag is a register of the gated pipeline and holds through a
  // stall: counted only with pipe_en, each clamp counts once.
  wire fft_sat_now = fft_sat & pipe_en;
  wire [3:0] map_st_ev = {clamp, fft_sat_now & (state != ST_IDLE), 1'b0, ov_now};

`ifdef DDM_LP
  // job sequence, map status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      stream <= 1'b0;
      stat_done <= 1'b0;
      last_frame <= 1'b0;
      slot <= 1'b0;
      map_st <= 4'd0;
      held <= 1'b0;
      job_done <= 1'b0;
      ev_map <= 1'b0;
      ev_bin_sat <= 1'b0;
      ev_fft_sat <= 1'b0;
    end else begin
      job_done <= end_done;
      ev_map <= push & s3_stat;
      ev_bin_sat <= clamp;
      ev_fft_sat <= fft_sat_now;
      if (job_start) begin
        slot <= 1'b0;
      end else begin
        slot <= ~slot;
      end
      if (run_start) begin
        held <= 1'b0;
      end
      case (state)
        ST_IDLE: begin
          if (job_start) begin
            state <= ST_RUN;
            stream <= (job_first | job_stop) & held;
            stat_done <= 1'b0;
            last_frame <= 1'b0;
            if (job_first | job_stop) begin
              held <= 1'b0;
            end
            if (job_first & ~job_stop) begin
              map_st <= {2'd0, job_acc_sat, 1'b0};
            end else if (~job_stop) begin
              map_st <= map_st | {2'd0, job_acc_sat, 1'b0};
            end
          end
        end
        ST_RUN: begin
          map_st <= map_st | map_st_ev;
          if (tail_in & ab_valid) begin
            if (job_first | job_stop) begin
              state <= ST_PASS;
            end else begin
              state <= ST_END;
            end
          end else if (tail_in) begin
            last_frame <= 1'b1;
          end else if (take & last_frame & (f == 5'd31)) begin
            state <= ST_END;
          end
        end
        ST_PASS: begin
          map_st <= map_st | map_st_ev;
          if (pass_go & (pass_m == 4'd15) & (pass_lag == LAST_LAG)) begin
            state <= ST_END;
          end
        end
        default: begin
          map_st <= map_st | map_st_ev;
          if (stat_go) begin
            stat_done <= 1'b1;
          end
          if (end_done) begin
            state <= ST_IDLE;
            if (job_last & ~job_stop) begin
              held <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // zeroing pass position
  wire pass_en = (tail_in & ab_valid & (job_first | job_stop)) | pass_go;
  wire pass_gclk;

  ddm_clock_gate u_cg_pass (
    .clk     (clk),
    .en      (pass_en),
    .test_en (scan_en),
    .gclk    (pass_gclk)
  );

  always @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_lag <= 6'd0;
      pass_m <= 4'd0;
    end else if (pass_go) begin
      pass_m <= pass_m + 4'd1;
      if (pass_m == 4'd15) begin
        pass_lag <= pass_lag + 6'd1;
      end
    end else begin
      // Otherwise the gate opened for the start of a pass.
      pass_lag <= ab_lag;
      pass_m <= 4'd0;
    end
  end

  // held-map record
  wire held_en = end_done & job_last & ~job_stop;
  wire held_gclk;

  ddm_clock_gate u_cg_held (
    .clk     (clk),
    .en      (held_en),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_map <= 16'd0;
      held_seq <= 16'd0;
      held_st <= 4'd0;
    end else begin
      held_map <= job_map;
      held_seq <= job_seq;
      held_st <= map_st | map_st_ev;
    end
  end

  // frame input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sel <= 1'b0;
    end else begin
      if (job_start) begin
        pair_sel <= 1'b0;
      end else if (pair_done) begin
        pair_sel <= ~pair_sel;
      end
    end
  end

  wire fcnt_gclk;
  wire ftag_gclk;

  ddm_clock_gate u_cg_fcnt (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .gclk    (fcnt_gclk)
  );

  ddm_clock_gate u_cg_ftag (
    .clk     (clk),
    .en      (pipe_en & pw_start),
    .test_en (scan_en),
    .gclk    (ftag_gclk)
  );

  always @(posedge fcnt_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fcnt <= 5'd0;
    end else begin
      fcnt <= f + 5'd1;
    end
  end

  always @(posedge ftag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ftag_lag <= 6'd0;
      ftag_ok <= 1'b0;
    end else begin
      ftag_lag <= pw_tag[5:0];
      ftag_ok <= ok_new;
    end
  end
`else
  // job sequence, map status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      stream <= 1'b0;
      stat_done <= 1'b0;
      last_frame <= 1'b0;
      pass_lag <= 6'd0;
      pass_m <= 4'd0;
      slot <= 1'b0;
      map_st <= 4'd0;
      held <= 1'b0;
      held_map <= 16'd0;
      held_seq <= 16'd0;
      held_st <= 4'd0;
      job_done <= 1'b0;
      ev_map <= 1'b0;
      ev_bin_sat <= 1'b0;
      ev_fft_sat <= 1'b0;
    end else begin
      job_done <= end_done;
      ev_map <= push & s3_stat;
      ev_bin_sat <= clamp;
      ev_fft_sat <= fft_sat_now;
      if (job_start) begin
        slot <= 1'b0;
      end else begin
        slot <= ~slot;
      end
      if (run_start) begin
        held <= 1'b0;
      end
      case (state)
        ST_IDLE: begin
          if (job_start) begin
            state <= ST_RUN;
            stream <= (job_first | job_stop) & held;
            stat_done <= 1'b0;
            last_frame <= 1'b0;
            if (job_first | job_stop) begin
              held <= 1'b0;
            end
            if (job_first & ~job_stop) begin
              map_st <= {2'd0, job_acc_sat, 1'b0};
            end else if (~job_stop) begin
              map_st <= map_st | {2'd0, job_acc_sat, 1'b0};
            end
          end
        end
        ST_RUN: begin
          map_st <= map_st | map_st_ev;
          if (tail_in & ab_valid) begin
            if (job_first | job_stop) begin
              state <= ST_PASS;
              pass_lag <= ab_lag;
              pass_m <= 4'd0;
            end else begin
              state <= ST_END;
            end
          end else if (tail_in) begin
            last_frame <= 1'b1;
          end else if (take & last_frame & (f == 5'd31)) begin
            state <= ST_END;
          end
        end
        ST_PASS: begin
          map_st <= map_st | map_st_ev;
          if (pass_go) begin
            pass_m <= pass_m + 4'd1;
            if (pass_m == 4'd15) begin
              pass_lag <= pass_lag + 6'd1;
              if (pass_lag == LAST_LAG) begin
                state <= ST_END;
              end
            end
          end
        end
        default: begin
          map_st <= map_st | map_st_ev;
          if (stat_go) begin
            stat_done <= 1'b1;
          end
          if (end_done) begin
            state <= ST_IDLE;
            if (job_last & ~job_stop) begin
              held <= 1'b1;
              held_map <= job_map;
              held_seq <= job_seq;
              held_st <= map_st | map_st_ev;
            end
          end
        end
      endcase
    end
  end

  // frame input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fcnt <= 5'd0;
      ftag_lag <= 6'd0;
      ftag_ok <= 1'b0;
      pair_sel <= 1'b0;
    end else begin
      if (pipe_en) begin
        fcnt <= f + 5'd1;
        if (pw_start) begin
          ftag_lag <= pw_tag[5:0];
          ftag_ok <= ok_new;
        end
      end
      if (job_start) begin
        pair_sel <= 1'b0;
      end else if (pair_done) begin
        pair_sel <= ~pair_sel;
      end
    end
  end
`endif

  // bin pair clock gates
  ddm_clock_gate u_cg_low (
    .clk     (clk),
    .en      (take & ~f[0]),
    .test_en (scan_en),
    .gclk    (low_gclk)
  );

  ddm_clock_gate u_cg_pair0 (
    .clk     (clk),
    .en      (pair_done & ~pair_sel),
    .test_en (scan_en),
    .gclk    (pair0_gclk)
  );

  ddm_clock_gate u_cg_pair1 (
    .clk     (clk),
    .en      (pair_done & pair_sel),
    .test_en (scan_en),
    .gclk    (pair1_gclk)
  );

  always @(posedge low_gclk) begin
    low_bin <= pw_p;
  end

  always @(posedge pair0_gclk) begin
    pair0 <= {pw_p, low_bin};
  end

  always @(posedge pair1_gclk) begin
    pair1 <= {pw_p, low_bin};
  end

`ifdef DDM_LP
  // operation stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 1'b0;
      s1_v <= 1'b0;
      s2_v <= 1'b0;
      s3_v <= 1'b0;
      s1_stat <= 1'b0;
      s2_stat <= 1'b0;
      s3_stat <= 1'b0;
      s1_addr <= 10'd0;
      s2_addr <= 10'd0;
      s3_addr <= 10'd0;
      s1_mode <= 2'd0;
      s2_mode <= 2'd0;
      s3_mode <= 2'd0;
      s1_str <= 1'b0;
      s2_str <= 1'b0;
      s3_str <= 1'b0;
      s1_usr <= 1'b0;
      s2_usr <= 1'b0;
      s3_usr <= 1'b0;
      s1_pair <= 1'b0;
      s2_pair <= 1'b0;
      s3_pair <= 1'b0;
    end else begin
      pend <= pend_set;
      s1_v <= op_go;
      s1_stat <= stat_go;
      s1_addr <= op_addr;
      s1_mode <= op_mode;
      s1_str <= stream;
      s1_usr <= op_usr;
      s1_pair <= op_pair;
      s2_v <= s1_v;
      s2_stat <= s1_stat;
      s2_addr <= s1_addr;
      s2_mode <= s1_mode;
      s2_str <= s1_str;
      s2_usr <= s1_usr;
      s2_pair <= s1_pair;
      s3_v <= s2_v;
      s3_stat <= s2_stat;
      s3_addr <= s2_addr;
      s3_mode <= s2_mode;
      s3_str <= s2_str;
      s3_usr <= s2_usr;
      s3_pair <= s2_pair;
    end
  end

  // waiting operation
  wire pend_gclk;

  ddm_clock_gate u_cg_pend (
    .clk     (clk),
    .en      (pend_set),
    .test_en (scan_en),
    .gclk    (pend_gclk)
  );

  always @(posedge pend_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pend_addr <= 10'd0;
      pend_pair <= 1'b0;
    end else begin
      pend_addr <= front_addr;
      pend_pair <= pair_sel;
    end
  end
`else
  // operation stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 1'b0;
      pend_addr <= 10'd0;
      pend_pair <= 1'b0;
      s1_v <= 1'b0;
      s2_v <= 1'b0;
      s3_v <= 1'b0;
      s1_stat <= 1'b0;
      s2_stat <= 1'b0;
      s3_stat <= 1'b0;
      s1_addr <= 10'd0;
      s2_addr <= 10'd0;
      s3_addr <= 10'd0;
      s1_mode <= 2'd0;
      s2_mode <= 2'd0;
      s3_mode <= 2'd0;
      s1_str <= 1'b0;
      s2_str <= 1'b0;
      s3_str <= 1'b0;
      s1_usr <= 1'b0;
      s2_usr <= 1'b0;
      s3_usr <= 1'b0;
      s1_pair <= 1'b0;
      s2_pair <= 1'b0;
      s3_pair <= 1'b0;
    end else begin
      if (pend_set) begin
        pend <= 1'b1;
        pend_addr <= front_addr;
        pend_pair <= pair_sel;
      end else begin
        pend <= 1'b0;
      end
      s1_v <= op_go;
      s1_stat <= stat_go;
      s1_addr <= op_addr;
      s1_mode <= op_mode;
      s1_str <= stream;
      s1_usr <= op_usr;
      s1_pair <= op_pair;
      s2_v <= s1_v;
      s2_stat <= s1_stat;
      s2_addr <= s1_addr;
      s2_mode <= s1_mode;
      s2_str <= s1_str;
      s2_usr <= s1_usr;
      s2_pair <= s1_pair;
      s3_v <= s2_v;
      s3_stat <= s2_stat;
      s3_addr <= s2_addr;
      s3_mode <= s2_mode;
      s3_str <= s2_str;
      s3_usr <= s2_usr;
      s3_pair <= s2_pair;
    end
  end
`endif

  // macro input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men0_r <= 1'b0;
      men1_r <= 1'b0;
      wen_r <= 1'b0;
      ren_r <= 1'b0;
    end else begin
      men0_r <= (rd_req & ~op_addr[9]) | (wr_req & ~s3_addr[9]);
      men1_r <= (rd_req & op_addr[9]) | (wr_req & s3_addr[9]);
      wen_r <= wr_req;
      ren_r <= rd_req;
    end
  end

  // address, data and capture registers
  always @(posedge clk) begin
    if (wr_req) begin
      addr_r <= s3_addr[8:0];
    end else begin
      addr_r <= op_addr[8:0];
    end
    din_r <= new_word;
    cap0 <= bin0_dout;
    cap1 <= bin1_dout;
  end

  // single-port rule, slot parity
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_req && wr_req));
    end
  end

  // macro pins
  assign bin0_men = men0_r;
  assign bin0_wen = wen_r;
  assign bin0_ren = ren_r;
  assign bin0_addr = addr_r;
  assign bin0_din = din_r;
  assign bin0_bm = {64{1'b1}};
  assign bin1_men = men1_r;
  assign bin1_wen = wen_r;
  assign bin1_ren = ren_r;
  assign bin1_addr = addr_r;
  assign bin1_din = din_r;
  assign bin1_bm = {64{1'b1}};

endmodule
