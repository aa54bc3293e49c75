// -----------------------------------------------------------------------------
// tests/unit/back/tb_back.sv: unit bench of the back end
// -----------------------------------------------------------------------------
// The bench plays the configuration crossing and the correlator array, keeps its own
// model of every integration and checks every frame on the stream.
`timescale 1ns/1ps
module tb_back;
  parameter int LAGS = 64;
  parameter int FFT_LAT = 64;
  parameter int POW_LAT = 3;
  localparam int NBEAT = LAGS * 16;
  localparam int MAXG = 1024;

  // ------------------------------------------------------------------ clock, reset
  logic clk = 1'b0;
  always #5 clk = ~clk;
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  longint cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // ------------------------------------------------------------------ signals
  logic        cmd_start = 0;
  logic        cmd_stop = 0;
  logic        cfg_valid = 0;
  logic [15:0] cfg_seq = 0;
  logic [31:0] cfg_freq = 0;
  logic [31:0] cfg_phase = 0;
  logic [12:0] cfg_sublen = 13'd4096;
  logic [15:0] cfg_nint = 16'd1;
  logic [4:0]  cfg_pshift = 0;
  wire         cfg_take;
  wire         running;
  wire         nco_load;
  wire [31:0]  nco_phase;
  wire [31:0]  nco_freq;
  wire         s2_first;
  wire         s2_dump;
  logic        acc_sat = 0;
  logic        dump_valid = 0;
  logic [4:0]  dump_lag = 0;
  logic [31:0] dump_a;
  logic [31:0] dump_b;
  wire [4:0]   wr_sub;
  wire         wr_bank;
  wire         bank_closed;
  wire         drain_idle;
  wire         ctm_abandon;
  wire         job_done;
  wire         job_start;
  wire         job_read;
  wire         job_bank;
  wire         job_first;
  wire         job_last;
  wire         job_stop;
  wire         job_acc_sat;
  wire [15:0]  job_map;
  wire [15:0]  job_seq;
  wire [4:0]   job_pshift;
  wire         run_start;
  wire         ev_overrun;
  wire         ev_acc_sat;
  wire         ev_idle;
  wire         ev_map;
  wire         ev_bin_sat;
  wire         ev_fft_sat;
  wire         ab_valid;
  wire [5:0]   ab_lag;
  wire         afull;
  wire         fifo_empty;
  wire         pipe_en;
  wire         fft_in_start;
  wire [15:0]  fft_in_re;
  wire [15:0]  fft_in_im;
  wire [7:0]   fft_in_tag;
  wire         fft_out_start;
  wire [15:0]  fft_out_re;
  wire [15:0]  fft_out_im;
  wire [7:0]   fft_out_tag;
  wire         fft_sat;
  wire         pw_start;
  wire [31:0]  pw_p;
  wire [7:0]   pw_tag;
  wire         push;
  wire [63:0]  push_data;
  wire         push_user;
  wire         push_last;
  wire [63:0]  tdata;
  wire         tvalid;
  logic        tready = 0;
  wire         tlast;
  wire         tuser;

  wire        ct_men [0:3];
  wire        ct_wen [0:3];
  wire        ct_ren [0:3];
  wire [8:0]  ct_addr [0:3];
  wire [63:0] ct_din [0:3];
  wire [63:0] ct_bm [0:3];
  wire [63:0] ct_dout [0:3];
  wire        bin_men [0:1];
  wire        bin_wen [0:1];
  wire        bin_ren [0:1];
  wire [8:0]  bin_addr [0:1];
  wire [63:0] bin_din [0:1];
  wire [63:0] bin_bm [0:1];
  wire [63:0] bin_dout [0:1];

  // ------------------------------------------------------------------ units under test
  ddm_ctrl u_ctrl (
    .clk(clk), .rst_n(rst_n),
    .cmd_start(cmd_start), .cmd_stop(cmd_stop),
    .cfg_valid(cfg_valid), .cfg_seq(cfg_seq), .cfg_freq(cfg_freq), .cfg_phase(cfg_phase),
    .cfg_sublen(cfg_sublen), .cfg_nint(cfg_nint), .cfg_pshift(cfg_pshift),
    .cfg_take(cfg_take), .running(running),
    .nco_load(nco_load), .nco_phase(nco_phase), .nco_freq(nco_freq),
    .s2_first(s2_first), .s2_dump(s2_dump), .acc_sat(acc_sat),
    .dump_valid(dump_valid), .dump_lag(dump_lag), .wr_sub(wr_sub), .wr_bank(wr_bank),
    .bank_closed(bank_closed), .drain_idle(drain_idle), .ctm_abandon(ctm_abandon),
    .job_done(job_done), .fifo_empty(fifo_empty), .job_start(job_start), .job_read(job_read), .job_bank(job_bank),
    .job_first(job_first), .job_last(job_last), .job_stop(job_stop), .job_acc_sat(job_acc_sat),
    .job_map(job_map), .job_seq(job_seq), .job_pshift(job_pshift), .run_start(run_start),
    .ev_overrun(ev_overrun), .ev_acc_sat(ev_acc_sat), .ev_idle(ev_idle)
  );

  ddm_ctm #(.LAGS(LAGS)) u_ctm (
    .clk(clk), .rst_n(rst_n),
    .dump_valid(dump_valid), .dump_lag(dump_lag), .dump_a(dump_a), .dump_b(dump_b),
    .wr_sub(wr_sub), .wr_bank(wr_bank), .bank_closed(bank_closed),
    .job_start(job_start), .job_read(job_read), .job_bank(job_bank), .job_done(job_done),
    .drain_idle(drain_idle), .abandon(ctm_abandon), .ab_valid(ab_valid), .ab_lag(ab_lag),
    .afull(afull), .pipe_en(pipe_en), .fft_in_start(fft_in_start), .fft_in_re(fft_in_re),
    .fft_in_im(fft_in_im), .fft_in_tag(fft_in_tag),
    .ct0_men(ct_men[0]), .ct0_wen(ct_wen[0]), .ct0_ren(ct_ren[0]), .ct0_addr(ct_addr[0]),
    .ct0_din(ct_din[0]), .ct0_bm(ct_bm[0]), .ct0_dout(ct_dout[0]),
    .ct1_men(ct_men[1]), .ct1_wen(ct_wen[1]), .ct1_ren(ct_ren[1]), .ct1_addr(ct_addr[1]),
    .ct1_din(ct_din[1]), .ct1_bm(ct_bm[1]), .ct1_dout(ct_dout[1]),
    .ct2_men(ct_men[2]), .ct2_wen(ct_wen[2]), .ct2_ren(ct_ren[2]), .ct2_addr(ct_addr[2]),
    .ct2_din(ct_din[2]), .ct2_bm(ct_bm[2]), .ct2_dout(ct_dout[2]),
    .ct3_men(ct_men[3]), .ct3_wen(ct_wen[3]), .ct3_ren(ct_ren[3]), .ct3_addr(ct_addr[3]),
    .ct3_din(ct_din[3]), .ct3_bm(ct_bm[3]), .ct3_dout(ct_dout[3])
  );

`ifdef REAL_FFT
  // The project's ddm_fft and ddm_power: bin values are then not compared (the bench's
  // model of the bins assumes the frame-delay stand-in); everything else is checked.
  ddm_fft #(.TW(8)) u_fft (
    .clk(clk), .rst_n(rst_n), .en(pipe_en), .scan_en(1'b0), .in_start(fft_in_start),
    .in_re(fft_in_re), .in_im(fft_in_im), .in_tag(fft_in_tag),
    .out_start(fft_out_start), .out_re(fft_out_re), .out_im(fft_out_im), .out_tag(fft_out_tag),
    .sat(fft_sat)
  );

  ddm_power #(.TW(8)) u_pow (
    .clk(clk), .rst_n(rst_n), .en(pipe_en), .scan_en(1'b0), .in_start(fft_out_start),
    .in_re(fft_out_re), .in_im(fft_out_im), .in_tag(fft_out_tag), .pshift(job_pshift),
    .out_start(pw_start), .out_p(pw_p), .out_tag(pw_tag)
  );
  localparam bit CHECK_BINS = 1'b0;
`else
  tb_fft_standin #(.LATENCY(FFT_LAT), .TW(8)) u_fft (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .en(pipe_en), .in_start(fft_in_start),
    .in_re(fft_in_re), .in_im(fft_in_im), .in_tag(fft_in_tag),
    .out_start(fft_out_start), .out_re(fft_out_re), .out_im(fft_out_im), .out_tag(fft_out_tag),
    .sat(fft_sat)
  );

  tb_power_standin #(.LATENCY(POW_LAT), .TW(8)) u_pow (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .en(pipe_en), .in_start(fft_out_start),
    .in_re(fft_out_re), .in_im(fft_out_im), .in_tag(fft_out_tag), .pshift(job_pshift),
    .out_start(pw_start), .out_p(pw_p), .out_tag(pw_tag)
  );

  localparam bit CHECK_BINS = 1'b1;
`endif

  ddm_nci #(.LAGS(LAGS)) u_nci (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pipe_en(pipe_en),
    .pw_start(pw_start), .pw_p(pw_p), .pw_tag(pw_tag), .fft_sat(fft_sat),
    .run_start(run_start), .job_start(job_start), .job_first(job_first), .job_last(job_last),
    .job_stop(job_stop), .job_acc_sat(job_acc_sat), .job_map(job_map), .job_seq(job_seq),
    .ab_valid(ab_valid), .ab_lag(ab_lag), .job_done(job_done),
    .push(push), .push_data(push_data), .push_user(push_user), .push_last(push_last),
    .ev_map(ev_map), .ev_bin_sat(ev_bin_sat), .ev_fft_sat(ev_fft_sat),
    .bin0_men(bin_men[0]), .bin0_wen(bin_wen[0]), .bin0_ren(bin_ren[0]), .bin0_addr(bin_addr[0]),
    .bin0_din(bin_din[0]), .bin0_bm(bin_bm[0]), .bin0_dout(bin_dout[0]),
    .bin1_men(bin_men[1]), .bin1_wen(bin_wen[1]), .bin1_ren(bin_ren[1]), .bin1_addr(bin_addr[1]),
    .bin1_din(bin_din[1]), .bin1_bm(bin_bm[1]), .bin1_dout(bin_dout[1])
  );

  ddm_axis u_axis (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .push(push), .push_data(push_data), .push_user(push_user), .push_last(push_last),
    .afull(afull), .fifo_empty(fifo_empty), .m_axis_tdata(tdata), .m_axis_tvalid(tvalid), .m_axis_tready(tready),
    .m_axis_tlast(tlast), .m_axis_tuser(tuser)
  );

  genvar gi;
  generate
    for (gi = 0; gi < 4; gi = gi + 1) begin : g_ct
      ddm_sram u_sram (
        .clk(clk), .men(ct_men[gi]), .wen(ct_wen[gi]), .ren(ct_ren[gi]), .addr(ct_addr[gi]),
        .din(ct_din[gi]), .bm(ct_bm[gi]), .dout(ct_dout[gi])
      );
    end
    for (gi = 0; gi < 2; gi = gi + 1) begin : g_bin
      ddm_sram u_sram (
        .clk(clk), .men(bin_men[gi]), .wen(bin_wen[gi]), .ren(bin_ren[gi]), .addr(bin_addr[gi]),
        .din(bin_din[gi]), .bm(bin_bm[gi]), .dout(bin_dout[gi])
      );
    end
  endgenerate

  // ------------------------------------------------------------------ bench state
  int  errors = 0;
  int  scen = 1;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR %0t cyc=%0d: %s", $time, cyc, msg);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // Data mode of each map (0 normal, 1 every sample at 32767 + j32767).
  int map_mode [0:255];

  function automatic int bitrev5(input int v);
    return ((v & 1) << 4) | ((v & 2) << 2) | (v & 4) | ((v & 8) >> 2) | ((v & 16) >> 4);
  endfunction

  // Accumulator value {Q, I} of lag k, sub-block s of run integration g.
  function automatic logic [31:0] xval(input int g, input int k, input int s, input int mode);
    int vi;
    int vq;
    if (mode == 1) begin
      vi = 32767;
      vq = 32767;
    end else begin
      vi = ((g * 37 + k * 11 + s * 7 + 5) % 201) - 100;
      vq = ((g * 13 + k * 5 + s * 3 + 17) % 181) - 90;
    end
    return {vq[15:0], vi[15:0]};
  endfunction

  // The bench's record of each integration of the current run.
  int  g_map [0:MAXG-1];
  int  g_seq [0:MAXG-1];
  int  g_psh [0:MAXG-1];
  int  g_mode [0:MAXG-1];
  int  g_p [0:MAXG-1];
  bit  g_first [0:MAXG-1];
  bit  g_last [0:MAXG-1];
  bit  g_acc [0:MAXG-1];
  bit  g_started [0:MAXG-1];
  int  n_g = 0;
  int  sf_count = 0;
  int  dump_count = 0;
  int  per_idx = 0;
  int  int_in_per = 0;
  int  per_nint = 1;
  int  per_seq = 0;
  int  per_psh = 0;
  int  act_nint = 1;
  int  act_seq = 0;
  int  act_psh = 0;
  int  act_sublen = 4096;
  int  offer_nint = 1;
  int  offer_seq = 0;
  int  offer_psh = 0;
  int  offer_sublen = 4096;
  int  bank_g [0:1];
  int  cur_job_g = -1;
  int  acc_pulse_g = -1;
  int  acc_pulse_s = 16;
  int  dump_g = 0;
  int  dump_s = 0;
  int  sd1 = 0;
  int  sd2 = 0;

  // Configuration crossing: the offered bundle is taken at cfg_take.
  task automatic offer_cfg(input int seq, input int sublen, input int nint, input int psh);
    @(posedge clk);
    cfg_seq <= seq[15:0];
    cfg_sublen <= sublen[12:0];
    cfg_nint <= nint[15:0];
    cfg_pshift <= psh[4:0];
    cfg_freq <= 32'h0123_4567 + seq;
    cfg_phase <= 32'h89AB_CDEF + seq;
    cfg_valid <= 1'b1;
    offer_seq = seq;
    offer_sublen = sublen;
    offer_nint = nint;
    offer_psh = psh;
  endtask

  // NCO load: with the phase of the bundle in use, in the cycle before a period starts.
  always @(posedge clk) begin
    if (cfg_take) begin
      if (!cfg_valid) fail("cfg_take without a waiting bundle");
      cfg_valid <= 1'b0;
      act_seq = offer_seq;
      act_nint = offer_nint;
      act_psh = offer_psh;
      act_sublen = offer_sublen;
    end
    if (nco_load) begin
      if (nco_phase != 32'h89AB_CDEF + act_seq) fail("nco_phase is not the active bundle's");
      if (nco_freq != 32'h0123_4567 + act_seq) fail("nco_freq is not the active bundle's");
    end
  end

  task automatic pulse_start();
    @(posedge clk);
    cmd_start <= 1'b1;
    stop_started = 0;
    n_g = 0;
    sf_count = 0;
    dump_count = 0;
    per_idx = 0;
    int_in_per = 0;
    cur_job_g = -1;
    @(posedge clk);
    cmd_start <= 1'b0;
  endtask

  bit stop_started = 0;
  task automatic pulse_stop();
    stop_started = 1;
    @(posedge clk);
    cmd_stop <= 1'b1;
    @(posedge clk);
    cmd_stop <= 1'b0;
  endtask

  // Sub-block starts (S2): integration and period bookkeeping of the bench.
  always @(posedge clk) begin
    if (rst_n && s2_first) begin
      if (sf_count % 32 == 0) begin
        int g;
        g = sf_count / 32;
        if (g > 0) begin
          int_in_per++;
          if (int_in_per == per_nint) begin
            per_idx++;
            int_in_per = 0;
          end
        end
        if (int_in_per == 0) begin
          per_nint = act_nint;
          per_seq = act_seq;
          per_psh = act_psh;
        end
        g_map[g] = per_idx;
        g_seq[g] = per_seq;
        g_psh[g] = per_psh;
        g_mode[g] = map_mode[per_idx];
        g_p[g] = LAGS;
        g_first[g] = (int_in_per == 0);
        g_last[g] = (int_in_per == per_nint - 1);
        g_acc[g] = 1'b0;
        g_started[g] = 1'b0;
        n_g = g + 1;
      end
      if (acc_pulse_g >= 0 && sf_count == acc_pulse_g * 32 + acc_pulse_s) begin
        acc_sat <= 1'b1;
        g_acc[acc_pulse_g] = 1'b1;
      end
      sf_count++;
    end else begin
      acc_sat <= 1'b0;
    end
  end

  // Correlator array: s2_dump in cycle k -> dump_valid in cycles k+3 .. k+34.
  always @(posedge clk) begin
    sd1 <= s2_dump;
    sd2 <= sd1;
    if (sd2) begin
      dump_valid <= 1'b1;
      dump_lag <= 5'd0;
      dump_g = dump_count / 32;
      dump_s = dump_count % 32;
      dump_count++;
    end else if (dump_valid) begin
      if (dump_lag == 5'd31) begin
        dump_valid <= 1'b0;
        if (dump_s == 31) bank_g[dump_g % 2] = dump_g;
      end else begin
        dump_lag <= dump_lag + 5'd1;
      end
    end
  end

  // +bad=1 corrupts one dump word that the bench's model does not know about (the test
  // must then fail).
  int bad_input = 0;
  always @(*) begin
    dump_a = xval(dump_g, dump_lag, dump_s, g_mode[dump_g]);
    dump_b = xval(dump_g, 32 + dump_lag, dump_s, g_mode[dump_g]);
    if (bad_input == 1 && dump_g == 2 && dump_s == 5 && dump_lag == 7) dump_a = dump_a ^ 32'h0000_0100;
  end

  always @(posedge clk) begin
    if (dump_valid) begin
      if (wr_sub != dump_s[4:0]) fail($sformatf("wr_sub %0d, dump carries sub-block %0d", wr_sub, dump_s));
      if (wr_bank != dump_g[0]) fail("wr_bank is not the integration's bank");
    end
  end

  // Jobs, abandons and lost integrations as the design reports them.
  int n_abandon = 0;
  int n_lost = 0;
  always @(posedge clk) begin
    if (job_start && job_read) begin
      cur_job_g = bank_g[job_bank];
      g_started[cur_job_g] = 1'b1;
      if (job_map != g_map[cur_job_g]) fail("job descriptor map number");
      if (job_seq != g_seq[cur_job_g]) fail("job descriptor configuration number");
      if (job_pshift != g_psh[cur_job_g]) fail("job descriptor power shift");
      if (job_first != g_first[cur_job_g] || job_last != g_last[cur_job_g]) fail("job descriptor first/last");
    end
    if (ctm_abandon) begin
      g_p[cur_job_g] = ab_lag;
      n_abandon++;
      $display("INFO cyc=%0d abandon: integration %0d (map %0d, first %0d) at lag %0d", cyc, cur_job_g, g_map[cur_job_g], g_first[cur_job_g], ab_lag);
    end
    if (u_ctrl.lost) begin
      int lg;
      lg = bank_g[wr_bank];
      if (g_started[lg]) fail("an integration whose drain started was reported lost");
      g_p[lg] = 0;
      n_lost++;
      $display("INFO cyc=%0d lost: integration %0d (map %0d)", cyc, lg, g_map[lg]);
    end
  end

  // ------------------------------------------------------------------ receiver
  int  rmode = 0;
  bit  stall = 0;
  always @(posedge clk) begin
    case (rmode)
      0: tready <= !stall;
      1: tready <= !stall && ($urandom % 100 < 55);
      default: tready <= !stall && tvalid && ($urandom % 100 < 70);
    endcase
  end

  // Protocol: tvalid and the beat held until accepted.
  logic        p_valid = 0;
  logic        p_ready = 0;
  logic [65:0] p_beat = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (p_valid && !p_ready) begin
        if (!tvalid) fail("tvalid fell before the beat was accepted");
        if ({tlast, tuser, tdata} != p_beat) fail("beat changed before it was accepted");
      end
    end
    p_valid <= tvalid;
    p_ready <= tready;
    p_beat <= {tlast, tuser, tdata};
  end

  // Frames.
  logic [63:0] beats [0:NBEAT];
  int  nb = 0;
  int  frames = 0;
  int  next_map = 0;
  bit  allow_skip = 0;
  int  last_frame_cyc = 0;
  int  frame_maps [$];
  bit  frame_ov [$];
  longint unsigned expv [0:63][0:31];

  task automatic check_frame();
    int m;
    int seq;
    bit ov;
    bit acc;
    bit fft;
    bit bsat;
    bit any;
    int bad;
    logic [63:0] st;
    st = beats[NBEAT];
    m = st[15:0];
    seq = st[31:16];
    frames++;
    frame_maps.push_back(m);
    frame_ov.push_back(st[32]);
    if (st[47:40] != LAGS) fail("status beat LAGS field");
    if (st[39:36] != 0 || st[63:48] != 0) fail("status beat reserved bits");
    if (m < next_map || (!allow_skip && m != next_map)) fail($sformatf("frame of map %0d, expected map %0d", m, next_map));
    next_map = m + 1;
    // Expected map from the bench's record.
    ov = 0;
    acc = 0;
    fft = 0;
    bsat = 0;
    any = 0;
    for (int k = 0; k < LAGS; k++) for (int b = 0; b < 32; b++) expv[k][b] = 0;
    for (int g = 0; g < n_g; g++) begin
      if (g_map[g] != m) continue;
      any = 1;
      if (g_p[g] < LAGS) ov = 1;
      if (g_acc[g]) acc = 1;
      if (g_mode[g] == 1 && g_p[g] > 0) fft = 1;
      if (seq != g_seq[g]) fail($sformatf("map %0d labelled configuration %0d, made with %0d", m, seq, g_seq[g]));
      for (int k = 0; k < g_p[g]; k++) begin
        for (int b = 0; b < 32; b++) begin
          logic [31:0] x;
          longint vi;
          longint vq;
          longint p;
          x = xval(g, k, bitrev5(b), g_mode[g]);
          vi = $signed(x[15:0]);
          vq = $signed(x[31:16]);
          p = (vi * vi + vq * vq) >> g_psh[g];
          expv[k][b] = expv[k][b] + p;
          if (expv[k][b] > 64'hFFFF_FFFF) begin
            expv[k][b] = 64'hFFFF_FFFF;
            bsat = 1;
          end
        end
      end
    end
    if (!any) fail($sformatf("frame of map %0d, which the run never made", m));
    if (st[32] != ov) fail($sformatf("map %0d overrun bit %0d, expected %0d", m, st[32], ov));
    if (st[33] != acc) fail($sformatf("map %0d accumulator clamp bit %0d, expected %0d", m, st[33], acc));
    if (CHECK_BINS && st[34] != fft) fail($sformatf("map %0d FFT clamp bit %0d, expected %0d", m, st[34], fft));
    if (CHECK_BINS && st[35] != bsat) fail($sformatf("map %0d bin clamp bit %0d, expected %0d", m, st[35], bsat));
    bad = 0;
    for (int k = 0; k < LAGS && CHECK_BINS; k++) begin
      for (int w = 0; w < 16; w++) begin
        logic [63:0] v;
        v = beats[k * 16 + w];
        if (v[31:0] != expv[k][2 * w][31:0] || v[63:32] != expv[k][2 * w + 1][31:0]) begin
          bad++;
          if (bad <= 4) fail($sformatf("map %0d lag %0d word %0d: %h, expected %h_%h", m, k, w, v, expv[k][2 * w + 1][31:0], expv[k][2 * w][31:0]));
        end
      end
    end
    $display("INFO cyc=%0d frame: map %0d cfg %0d status %h (bins %s)", cyc, m, seq, st[35:32], !CHECK_BINS ? "not compared" : (bad == 0 ? "match" : "DIFFER"));
  endtask

  always @(posedge clk) begin
    if (ev_idle && (tvalid || nb != 0)) fail("idle reported with a frame still in the stream");
    if (rst_n && tvalid && tready) begin
      if (per_idx == 0 && n_g > 0 && !stop_started) fail("beat in the first period of a run (no map is held yet)");
      if (tuser != (nb == 0)) fail($sformatf("tuser %0d on beat %0d", tuser, nb));
      if (tlast != (nb == NBEAT)) fail($sformatf("tlast %0d on beat %0d", tlast, nb));
      beats[nb] = tdata;
      if (tlast || nb == NBEAT) begin
        check_frame();
        nb = 0;
        last_frame_cyc = cyc;
      end else begin
        nb++;
      end
    end
  end

  // ev_map pulses once per frame (status beat into the FIFO).
  int n_evmap = 0;
  always @(posedge clk) if (ev_map) n_evmap++;

  // ------------------------------------------------------------------ drain latency
  longint t_job = -1;
  longint t_rd0 = -1;
  longint t_push0 = -1;
  longint t_pushl = -1;
  longint t_wrl = -1;
  bit     jr = 0;
  bit     jstream = 0;
  int     drain_max = 0;
  int     drain_min = 1 << 30;
  int     dfirst = -1;
  int     dlast = -1;
  bit     measure = 0;
  always @(posedge clk) begin
    if (job_start) begin
      jr = job_read;
      t_job = cyc;
      t_rd0 = -1;
      t_push0 = -1;
      t_wrl = -1;
      jstream = 0;
    end
    if (jr && t_rd0 < 0 && ct_men[{job_bank, 1'b0}] && ct_ren[{job_bank, 1'b0}]) t_rd0 = cyc;
    if (push && !push_last) begin
      if (t_push0 < 0) t_push0 = cyc;
      t_pushl = cyc;
      jstream = 1;
    end
    if ((bin_men[0] || bin_men[1]) && bin_wen[0]) t_wrl = cyc;
    if (job_done && jr && g_p[cur_job_g] == LAGS && measure) begin
      int d;
      d = int'(t_wrl - t_rd0);
      if (d > drain_max) drain_max = d;
      if (d < drain_min) drain_min = d;
      if (jstream) begin
        dfirst = int'(t_push0 - t_rd0);
        dlast = int'(t_wrl - t_pushl);
      end
    end
  end

  // ------------------------------------------------------------------ helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while (!ev_idle) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail("no ev_idle");
        return;
      end
    end
    @(posedge clk);
  endtask

  // Wait until the bench has seen the first sub-block of period p.
  task automatic wait_period(input int p, input int limit);
    int n;
    n = 0;
    while (!(per_idx >= p && n_g > 0)) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("period %0d never started", p));
        return;
      end
    end
  endtask

  task automatic end_run_checks(input int maps_expected, input string what);
    int fb;
    fb = frames;
    wait_cycles(3000);
    if (frames != fb) fail("beats after ev_idle");
    if (nb != 0) fail("a frame is incomplete at idle");
    if (maps_expected >= 0 && next_map != maps_expected) fail($sformatf("%s: last map sent %0d, expected %0d maps", what, next_map, maps_expected));
    if (n_evmap != frames) fail($sformatf("ev_map %0d pulses for %0d frames", n_evmap, frames));
  endtask

  // ------------------------------------------------------------------ scenarios
  // 1: labels and configuration per period, power shift change, clamps, stop, restart.
  task automatic scen_basic();
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    map_mode[2] = 1;
    measure = 1;
    offer_cfg(1, 128, 2, 2);
    wait_cycles(4);
    acc_pulse_g = 3;
    pulse_start();
    wait_period(1, 20000);
    offer_cfg(2, 128, 3, 0);
    wait_period(3, 80000);
    if (frames != 0 && next_map > 2) fail("a map was sent before its successor period");
    pulse_stop();
    wait_idle(80000);
    end_run_checks(4, "first run");
    if (frame_ov.size() > 0 && frame_ov[0]) fail("overrun without stall");
    // Restart: the held map of the first run is never sent again.
    next_map = 0;
    acc_pulse_g = -1;
    offer_cfg(5, 256, 1, 1);
    wait_cycles(10);
    pulse_start();
    wait_period(2, 80000);
    pulse_stop();
    wait_idle(80000);
    end_run_checks(3, "second run");
  endtask

  // 2: case A (overrun in a period's first integration) and case B (labels of the held map).
  int stall_map = -1;
  int stall_lag = 20;
  bit stall_hold = 0;
  always @(posedge clk) begin
    if (stall_map >= 0 && tvalid && tready && nb == stall_lag * 16 && !stall && !stall_hold) begin
      if (next_map == stall_map) begin
        stall <= 1'b1;
        stall_hold = 1;
        $display("INFO cyc=%0d stream stalled at lag %0d of map %0d", cyc, stall_lag, stall_map);
      end
    end
    if (stall && stall_hold && ev_overrun && stall_map >= 0) begin
      stall <= 1'b0;
      stall_map = -1;
      $display("INFO cyc=%0d stream released after the overrun", cyc);
    end
  end

  task automatic scen_case_a();
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    offer_cfg(3, 128, 3, 1);
    wait_cycles(4);
    pulse_start();
    wait_period(7, 400000);
    offer_cfg(4, 128, 3, 2);
    stall_map = 7;
    stall_hold = 0;
    wait_period(8, 100000);
    wait_cycles(100);
    pulse_stop();
    wait_idle(200000);
    end_run_checks(9, "case A");
    if (n_abandon != 1) fail($sformatf("%0d abandons, expected 1", n_abandon));
    if (frame_ov.size() == 9) begin
      if (frame_ov[7]) fail("map 7 carries the overrun of map 8");
      if (!frame_ov[8]) fail("map 8 lacks its overrun mark");
    end
  endtask

  // 3: tready only after tvalid, then random tready.
  task automatic scen_protocol();
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    rmode = 2;
    offer_cfg(9, 128, 1, 0);
    wait_cycles(4);
    pulse_start();
    wait_period(4, 100000);
    rmode = 1;
    wait_period(8, 100000);
    pulse_stop();
    wait_idle(100000);
    end_run_checks(9, "protocol");
    if (n_abandon != 0 || n_lost != 0) fail("overrun with a receiver that keeps up");
  endtask

  // 4: long stall, several integrations lost, recovery.
  task automatic scen_long_stall();
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    allow_skip = 1;
    offer_cfg(11, 128, 2, 1);
    wait_cycles(4);
    pulse_start();
    wait_period(2, 100000);
    wait_cycles(3000);
    stall <= 1'b1;
    $display("INFO cyc=%0d long stall begins", cyc);
    wait_cycles(40000);
    stall <= 1'b0;
    $display("INFO cyc=%0d long stall ends", cyc);
    wait_period(per_idx + 4, 200000);
    pulse_stop();
    wait_idle(200000);
    end_run_checks(-1, "long stall");
    if (n_lost < 2) fail($sformatf("only %0d integrations lost in the long stall", n_lost));
    if (frames < 5) fail("too few frames");
    // Maps made after the stall are complete and unmarked.
    if (frame_ov.size() > 0 && frame_ov[frame_ov.size() - 1]) fail("last map marked overrun");
  endtask

  // 5: stall during a middle integration: the map is marked, nothing is zeroed, no frame lost.
  task automatic scen_mid();
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    offer_cfg(12, 128, 3, 1);
    wait_cycles(4);
    pulse_start();
    wait_period(1, 100000);
    // Stall in the second integration of period 1: the FIFO fills with the tail of map 0.
    stall_map = 0;
    stall_lag = 63;
    stall_hold = 0;
    wait_period(3, 200000);
    pulse_stop();
    wait_idle(200000);
    end_run_checks(4, "middle stall");
  endtask

  // 6: stop before the epoch, and stop in the first period.
  task automatic scen_stops();
    int n;
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    offer_cfg(13, 128, 2, 3);
    wait_cycles(4);
    pulse_start();
    wait_cycles(50);
    if (!running) fail("not running while waiting for the epoch");
    pulse_stop();
    n = 0;
    while (!ev_idle && n < 20) begin
      @(posedge clk);
      n++;
    end
    if (!ev_idle) fail("a stop before the epoch did not return to idle at once");
    wait_cycles(10000);
    if (frames != 0 || n_g != 0) fail("activity after a stop before the epoch");
    pulse_start();
    wait_period(0, 20000);
    wait_cycles(100);
    pulse_stop();
    wait_idle(40000);
    end_run_checks(1, "stop in the first period");
  endtask

  initial begin
    if (!$value$plusargs("scen=%d", scen)) scen = 1;
    if (!$value$plusargs("bad=%d", bad_input)) bad_input = 0;
    for (int i = 0; i < 256; i++) map_mode[i] = 0;
    bank_g[0] = 0;
    bank_g[1] = 0;
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);
    // Scenarios:
    //   1  configuration changes between periods, accumulator, bin and FFT clamps,
    //      stop and restart, drain latency figures (tready always 1)
    //   2  a period's first integration stalled until its bank is rewritten
    //   3  receiver that raises tready only after tvalid, and random tready
    //   4  long stall: several integrations lost, recovery, later maps right, stop
    //   5  stall at the end of a frame until the middle integration is lost
    //   6  stop before the epoch; stop in the first period
    case (scen)
      1: scen_basic();
      2: scen_case_a();
      3: scen_protocol();
      4: scen_long_stall();
      5: scen_mid();
      6: scen_stops();
      default: fail("unknown scenario");
    endcase
    if (scen == 1) begin
      $display("FIGURE drain_cycles %0d", drain_max);
      $display("INFO drain cycles min %0d max %0d; first read to first beat %0d; last beat to last write %0d (%s)", drain_min, drain_max, dfirst, dlast, CHECK_BINS ? $sformatf("stand-ins: FFT latency %0d, power latency %0d", FFT_LAT, POW_LAT) : "project FFT and power units");
    end
    $display("INFO scenario %0d: %0d frames, %0d abandons, %0d lost, %0d cycles", scen, frames, n_abandon, n_lost, cyc);
    if (errors == 0) begin
      $display("PASS scenario %0d LAGS %0d", scen, LAGS);
    end else begin
      $display("FAIL scenario %0d LAGS %0d: %0d errors", scen, LAGS, errors);
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #2000000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
