// -----------------------------------------------------------------------------
// tests/unit/apb/tb_apb.v: unit bench of the register file and crossings
// -----------------------------------------------------------------------------
`timescale 1ns/10fs
module tb_apb;

  localparam real TCLK = 8.4268;
  localparam real TPCLK = 20.0;
  localparam real LAT_MAX = 3.0 * TPCLK + 6.0 * TCLK;
  localparam [113:0] RESET_BUNDLE = {16'd0, 32'd0, 32'd0, 13'd4096, 16'd1, 5'd0};

  // Register offsets.
  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_CTRL = 12'h004;
  localparam [11:0] A_STATUS = 12'h008;
  localparam [11:0] A_CFG_SEQ = 12'h00C;
  localparam [11:0] A_NCO_FREQ = 12'h010;
  localparam [11:0] A_NCO_PHASE = 12'h014;
  localparam [11:0] A_SUBLEN = 12'h018;
  localparam [11:0] A_NINT = 12'h01C;
  localparam [11:0] A_PSHIFT = 12'h020;
  localparam [11:0] A_APPLIED_SEQ = 12'h024;

  // ---------------------------------------------------------------------------
  // Clocks and resets.
  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;
  wire rst_clk_n;
  wire rst_pclk_n;
  integer seed;
  integer poff_ps;

  initial begin
    clk = 1'b0;
    forever begin
      #(TCLK / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    // +poff_ps=N: pclk offset against clk, in ps
    if (!$value$plusargs("poff_ps=%d", poff_ps)) begin
      poff_ps = 0;
    end
    #(poff_ps * 0.001);
    forever begin
      #(TPCLK / 2.0);
      pclk = ~pclk;
    end
  end

  ddm_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_clk_n)
  );

  ddm_reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (rst_pclk_n)
  );

  // ---------------------------------------------------------------------------
  // Units under test.
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [11:0] paddr;
  reg  [31:0] pwdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;

  wire        cmd_start_wr;
  wire        cmd_stop_wr;
  wire        apply_wr;
  wire [15:0] app_seq;
  wire [31:0] app_freq;
  wire [31:0] app_phase;
  wire [12:0] app_sublen;
  wire [15:0] app_nint;
  wire [4:0]  app_pshift;
  wire        cmd_pending;
  wire        apply_pending;
  wire [5:0]  ev_set;
  wire        running_s;

  wire        cmd_start;
  wire        cmd_stop;
  wire        cfg_valid;
  wire [15:0] cfg_seq;
  wire [31:0] cfg_freq;
  wire [31:0] cfg_phase;
  wire [12:0] cfg_sublen;
  wire [15:0] cfg_nint;
  wire [4:0]  cfg_pshift;
  wire        cfg_take;
  reg         m_running;
  reg  [5:0]  ev;

  ddm_apb #(
    .LAGS (64)
  ) u_apb (
    .pclk          (pclk),
    .rst_pclk_n    (rst_pclk_n),
    .scan_en       (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .cmd_start_wr  (cmd_start_wr),
    .cmd_stop_wr   (cmd_stop_wr),
    .apply_wr      (apply_wr),
    .app_seq       (app_seq),
    .app_freq      (app_freq),
    .app_phase     (app_phase),
    .app_sublen    (app_sublen),
    .app_nint      (app_nint),
    .app_pshift    (app_pshift),
    .cmd_pending   (cmd_pending),
    .apply_pending (apply_pending),
    .ev_set        (ev_set),
    .running_s     (running_s)
  );

  ddm_cdc u_cdc (
    .pclk          (pclk),
    .rst_pclk_n    (rst_pclk_n),
    .cmd_start_wr  (cmd_start_wr),
    .cmd_stop_wr   (cmd_stop_wr),
    .apply_wr      (apply_wr),
    .app_seq       (app_seq),
    .app_freq      (app_freq),
    .app_phase     (app_phase),
    .app_sublen    (app_sublen),
    .app_nint      (app_nint),
    .app_pshift    (app_pshift),
    .cmd_pending   (cmd_pending),
    .apply_pending (apply_pending),
    .ev_set        (ev_set),
    .running_s     (running_s),
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .cmd_start     (cmd_start),
    .cmd_stop      (cmd_stop),
    .cfg_valid     (cfg_valid),
    .cfg_seq       (cfg_seq),
    .cfg_freq      (cfg_freq),
    .cfg_phase     (cfg_phase),
    .cfg_sublen    (cfg_sublen),
    .cfg_nint      (cfg_nint),
    .cfg_pshift    (cfg_pshift),
    .cfg_take      (cfg_take),
    .running       (m_running),
    .ev_map        (ev[0]),
    .ev_overrun    (ev[1]),
    .ev_acc_sat    (ev[2]),
    .ev_fft_sat    (ev[3]),
    .ev_bin_sat    (ev[4]),
    .ev_idle       (ev[5])
  );

  // ---------------------------------------------------------------------------
  // Model of the clk side of ddm_ctrl: a waiting bundle is copied at the edge that
  // sees it (at once when idle, else at a period start) and cfg_take, registered,
  // pulses in the following cycle.
  reg  [113:0] m_act;
  reg          m_take_q;
  wire         m_take;
  reg          period_start;
  integer      period_div;
  integer      period_count;
  wire [113:0] cfg_bundle;

  assign cfg_bundle = {cfg_seq, cfg_freq, cfg_phase, cfg_sublen, cfg_nint, cfg_pshift};
  assign m_take = cfg_valid & ~m_take_q & (~m_running | period_start);
  assign cfg_take = m_take_q;

  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      m_running <= 1'b0;
      m_take_q <= 1'b0;
      m_act <= RESET_BUNDLE;
    end else begin
      m_take_q <= m_take;
      if (cmd_start) begin
        m_running <= 1'b1;
      end
      if (cmd_stop) begin
        m_running <= 1'b0;
      end
      if (m_take) begin
        m_act <= cfg_bundle;
      end
    end
  end

  // Period starts: one cycle every period_div cycles (none while period_div is 0).
  initial begin
    period_div = 0;
    period_count = 0;
    period_start = 1'b0;
  end

  always @(posedge clk) begin
    if (period_div > 0 && period_count >= period_div - 1) begin
      period_count <= 0;
      period_start <= 1'b1;
    end else begin
      period_count <= period_count + 1;
      period_start <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks and records.
  integer errors;
  integer n_start;
  integer n_stop;
  integer n_take;
  reg [113:0] last_take;
  reg [113:0] prev_bundle;
  reg         prev_valid;
  reg         prev_take;
  wire        pclk_up_tb;

  assign pclk_up_tb = u_cdc.pclk_up;
  real        t_access;
  real        cmd_t0;
  real        cfg_t0;
  reg         cmd_meas;
  reg         cfg_meas;
  real        lat_cmd_min;
  real        lat_cmd_max;
  real        lat_cfg_min;
  real        lat_cfg_max;
  integer     n_lat_cmd;
  integer     n_lat_cfg;

  initial begin
    errors = 0;
    n_start = 0;
    n_stop = 0;
    n_take = 0;
    last_take = 114'd0;
    prev_valid = 1'b0;
    prev_take = 1'b0;
    prev_bundle = 114'd0;
    cmd_meas = 1'b0;
    cfg_meas = 1'b0;
    lat_cmd_min = 1.0e9;
    lat_cmd_max = 0.0;
    lat_cfg_min = 1.0e9;
    lat_cfg_max = 0.0;
    n_lat_cmd = 0;
    n_lat_cfg = 0;
  end

  always @(posedge clk) begin
    if (cmd_start) begin
      n_start = n_start + 1;
    end
    if (cmd_stop) begin
      n_stop = n_stop + 1;
    end
    if (cmd_start && cmd_stop) begin
      errors = errors + 1;
      $display("FAIL %0t: cmd_start and cmd_stop together", $time);
    end
    if ((cmd_start || cmd_stop) && cmd_meas) begin
      cmd_meas = 1'b0;
      n_lat_cmd = n_lat_cmd + 1;
      if ($realtime - cmd_t0 < lat_cmd_min) lat_cmd_min = $realtime - cmd_t0;
      if ($realtime - cmd_t0 > lat_cmd_max) lat_cmd_max = $realtime - cmd_t0;
      if ($realtime - cmd_t0 > LAT_MAX) begin
        errors = errors + 1;
        $display("FAIL %0t: command latency %0.3f ns over %0.3f ns", $time, $realtime - cmd_t0, LAT_MAX);
      end
    end
    if (cfg_valid && cfg_meas) begin
      cfg_meas = 1'b0;
      n_lat_cfg = n_lat_cfg + 1;
      if ($realtime - cfg_t0 < lat_cfg_min) lat_cfg_min = $realtime - cfg_t0;
      if ($realtime - cfg_t0 > lat_cfg_max) lat_cfg_max = $realtime - cfg_t0;
      if ($realtime - cfg_t0 > LAT_MAX) begin
        errors = errors + 1;
        $display("FAIL %0t: bundle latency %0.3f ns over %0.3f ns", $time, $realtime - cfg_t0, LAT_MAX);
      end
    end
    if (m_take && rst_clk_n) begin
      n_take = n_take + 1;
      last_take = cfg_bundle;
    end
    if (cfg_valid && prev_valid && cfg_bundle != prev_bundle) begin
      errors = errors + 1;
      $display("FAIL %0t: bundle changed while cfg_valid", $time);
    end
    if (cfg_take && !cfg_valid && pclk_up_tb) begin
      errors = errors + 1;
      $display("FAIL %0t: cfg_valid fell before cfg_take", $time);
    end
    if (!cfg_take && prev_take && cfg_valid && prev_valid) begin
      errors = errors + 1;
      $display("FAIL %0t: cfg_valid still 1 one cycle after cfg_take", $time);
    end
    prev_take = cfg_take;
    prev_valid = cfg_valid;
    prev_bundle = cfg_bundle;
  end

  // Event arrivals on the pclk side, and a write-1-to-clear meeting an event.
  reg  [5:0] arrived;
  integer    n_same_cycle;
  reg  [5:0] same_bits;
  reg        same_check;
  real       ev_t0;
  reg        ev_meas;
  real       lat_ev_min;
  real       lat_ev_max;
  integer    n_lat_ev;

  initial begin
    arrived = 6'd0;
    n_same_cycle = 0;
    same_bits = 6'd0;
    same_check = 1'b0;
    ev_meas = 1'b0;
    lat_ev_min = 1.0e9;
    lat_ev_max = 0.0;
    n_lat_ev = 0;
  end

  always @(posedge pclk) begin
    arrived = arrived | ev_set;
    if (ev_set != 6'd0 && ev_meas) begin
      ev_meas = 1'b0;
      n_lat_ev = n_lat_ev + 1;
      if ($realtime - ev_t0 < lat_ev_min) lat_ev_min = $realtime - ev_t0;
      if ($realtime - ev_t0 > lat_ev_max) lat_ev_max = $realtime - ev_t0;
    end
    if (u_apb.wr_status && ((pwdata[13:8] & ev_set) != 6'd0)) begin
      n_same_cycle = n_same_cycle + 1;
      same_bits = pwdata[13:8] & ev_set;
      same_check = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (same_check) begin
      same_check = 1'b0;
      if ((u_apb.sticky & same_bits) != same_bits) begin
        errors = errors + 1;
        $display("FAIL %0t: event cleared by a write-1-to-clear in its own cycle", $time);
      end
    end
  end

  // Coverage: captures dropped because the other domain's reset arrived within the
  // 3 cycles after the capture.
  integer n_drop_cmd;
  integer n_drop_cfg;
  integer n_drop_ev;

  initial begin
    n_drop_cmd = 0;
    n_drop_cfg = 0;
    n_drop_ev = 0;
  end

  always @(posedge clk) begin
    if (rst_clk_n && u_cdc.u_cmd_rx.state == 2'd1 && !u_cdc.pclk_up) begin
      n_drop_cmd = n_drop_cmd + 1;
    end
    if (rst_clk_n && u_cdc.u_cfg_rx.state == 2'd1 && !u_cdc.pclk_up) begin
      n_drop_cfg = n_drop_cfg + 1;
    end
  end

  always @(posedge pclk) begin
    if (rst_pclk_n && u_cdc.u_ev_rx.state == 2'd1 && !u_cdc.clk_up) begin
      n_drop_ev = n_drop_ev + 1;
    end
  end

  // Duration of CMD_PENDING after a command write, and the event channel's cycle
  // (from one transfer's start to the next while events keep coming).
  real    pend_min;
  real    pend_max;
  real    ev_start_t;
  real    ev_cycle_max;
  reg     pend_meas;

  initial begin
    pend_min = 1.0e9;
    pend_max = 0.0;
    ev_start_t = -1.0;
    ev_cycle_max = 0.0;
    pend_meas = 1'b0;
  end

  always @(posedge pclk) begin
    if (pend_meas && !cmd_pending && rst_clk_n && rst_pclk_n) begin
      pend_meas = 1'b0;
      if ($realtime - cmd_t0 < pend_min) pend_min = $realtime - cmd_t0;
      if ($realtime - cmd_t0 > pend_max) pend_max = $realtime - cmd_t0;
    end
  end

  always @(posedge clk) begin
    if (u_cdc.u_ev_tx.start && rst_clk_n && rst_pclk_n && rst_n && presetn) begin
      if (ev_start_t > 0.0 && $realtime - ev_start_t < 1000.0 && $realtime - ev_start_t > ev_cycle_max) begin
        ev_cycle_max = $realtime - ev_start_t;
      end
      ev_start_t = $realtime;
    end
  end

  // RUNNING must read 0 within 4 pclk cycles of rst_n falling.
  real t_rst_fall;
  reg  run_watch;

  initial begin
    run_watch = 1'b0;
    t_rst_fall = 0.0;
  end

  always @(negedge rst_n) begin
    t_rst_fall = $realtime;
    pend_meas = 1'b0;
  end

  always @(negedge presetn) begin
    pend_meas = 1'b0;
  end

  always @(posedge pclk) begin
    if (run_watch && !rst_n && ($realtime - t_rst_fall >= 4.0 * TPCLK) && running_s) begin
      errors = errors + 1;
      run_watch = 1'b0;
      $display("FAIL %0t: RUNNING still 1 four pclk cycles after rst_n fell", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // APB master tasks and checks.
  reg [31:0] rd;
  reg        er;

  task apb(input w, input [11:0] a, input [31:0] d, output [31:0] r, output e);
    begin
      @(posedge pclk);
      #1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = w;
      paddr = a;
      pwdata = d;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      @(negedge pclk);
      r = prdata;
      e = pslverr;
      if (pready !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL %0t: pready not 1", $time);
      end
      @(posedge pclk);
      t_access = $realtime;
      #1;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      pwdata = 32'd0;
    end
  endtask

  task wr_expect(input [11:0] a, input [31:0] d, input e_exp);
    begin
      apb(1'b1, a, d, rd, er);
      if (er !== e_exp) begin
        errors = errors + 1;
        $display("FAIL %0t: write 0x%03x <- 0x%08x: pslverr %0d, expected %0d", $time, a, d, er, e_exp);
      end
    end
  endtask

  task rd_expect(input [11:0] a, input [31:0] v, input e_exp);
    begin
      apb(1'b0, a, 32'd0, rd, er);
      if (er !== e_exp || rd !== v) begin
        errors = errors + 1;
        $display("FAIL %0t: read 0x%03x: 0x%08x pslverr %0d, expected 0x%08x pslverr %0d", $time, a, rd, er, v, e_exp);
      end
    end
  endtask

  task check(input ok, input [8*96:1] what);
    begin
      if (!ok) begin
        errors = errors + 1;
        $display("FAIL %0t: %0s", $time, what);
      end
    end
  endtask

  task wait_ns(input real t);
    begin
      #(t);
    end
  endtask

  task write_set(input [113:0] b);
    begin
      wr_expect(A_CFG_SEQ, {16'd0, b[113:98]}, 1'b0);
      wr_expect(A_NCO_FREQ, b[97:66], 1'b0);
      wr_expect(A_NCO_PHASE, b[65:34], 1'b0);
      wr_expect(A_SUBLEN, {19'd0, b[33:21]}, 1'b0);
      wr_expect(A_NINT, {16'd0, b[20:5]}, 1'b0);
      wr_expect(A_PSHIFT, {27'd0, b[4:0]}, 1'b0);
    end
  endtask

  task apply_now(input [31:0] ie_bits);
    begin
      wr_expect(A_CTRL, ie_bits | 32'h4, 1'b0);
      cfg_t0 = t_access;
      cfg_meas = 1'b1;
    end
  endtask

  task command(input [31:0] bits);
    begin
      wr_expect(A_CTRL, bits, 1'b0);
      cmd_t0 = t_access;
      cmd_meas = 1'b1;
      pend_meas = 1'b1;
    end
  endtask

  function [113:0] random_set(input integer n);
    reg [15:0] sq;
    reg [31:0] fr;
    reg [31:0] ph;
    reg [12:0] sl;
    reg [15:0] ni;
    reg [4:0]  ps;
    begin
      sq = n;
      fr = $urandom;
      ph = $urandom;
      sl = 128 + ($urandom % 3969);
      ni = 1 + ($urandom % 65535);
      ps = $urandom % 32;
      random_set = {sq, fr, ph, sl, ni, ps};
    end
  endfunction

  // Event pulses, each one clk cycle, driven just after a clk edge.
  task fire(input [5:0] bits);
    begin
      @(posedge clk);
      #0.5;
      ev = bits;
      @(posedge clk);
      #0.5;
      ev = 6'd0;
    end
  endtask

  task status_clear_all;
    begin
      wr_expect(A_STATUS, 32'h3F00, 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // The tests.
  integer     i;
  integer     k;
  integer     n0;
  integer     s0;
  integer     p0;
  integer     trial;
  real        d;
  reg [113:0] set_a;
  reg [113:0] set_b;
  reg [113:0] set_c;
  reg [113:0] act0;
  reg [5:0]   fired;
  reg [5:0]   bits;
  reg [31:0]  st;
  reg         stop_ev;

  task settle;
    begin
      wait_ns(1500.0);
    end
  endtask

  task reset_both;
    begin
      rst_n = 1'b0;
      presetn = 1'b0;
      wait_ns(100.0 + ($urandom % 50));
      presetn = 1'b1;
      wait_ns(1.0 * ($urandom % 40));
      rst_n = 1'b1;
      settle;
    end
  endtask

  initial begin
    // +seed=N: seed of the random choices
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    k = $urandom(seed);
    // Both resets start inactive, so that their assertion is an edge for every
    // asynchronous reset in the simulation.
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    ev = 6'd0;
    stop_ev = 1'b0;
    $display("RUN seed=%0d poff_ps=%0d", seed, poff_ps);

    // ---- 1. Reset values, after both resets and the reload bundle.
    wait_ns(100.0);
    n_take = 0;
    reset_both;
    check(n_take == 1 && m_act == RESET_BUNDLE, "reload after both resets takes the reset values");
    rd_expect(A_ID, 32'hDD4D4001, 1'b0);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    rd_expect(A_STATUS, 32'h0, 1'b0);
    rd_expect(A_CFG_SEQ, 32'h0, 1'b0);
    rd_expect(A_NCO_FREQ, 32'h0, 1'b0);
    rd_expect(A_NCO_PHASE, 32'h0, 1'b0);
    rd_expect(A_SUBLEN, 32'd4096, 1'b0);
    rd_expect(A_NINT, 32'd1, 1'b0);
    rd_expect(A_PSHIFT, 32'h0, 1'b0);
    rd_expect(A_APPLIED_SEQ, 32'h0, 1'b0);
    rd_expect(12'h003, 32'hDD4D4001, 1'b0);
    rd_expect(12'h01A, 32'd4096, 1'b0);
    check(irq == 1'b0, "irq 0 after reset");

    // ---- 2. Register access.
    wr_expect(A_CFG_SEQ, 32'hA5A51234, 1'b0);
    rd_expect(A_CFG_SEQ, 32'h00001234, 1'b0);
    wr_expect(A_NCO_FREQ, 32'hDEADBEEF, 1'b0);
    rd_expect(A_NCO_FREQ, 32'hDEADBEEF, 1'b0);
    wr_expect(A_NCO_PHASE, 32'h12345678, 1'b0);
    rd_expect(A_NCO_PHASE, 32'h12345678, 1'b0);
    wr_expect(A_SUBLEN, 32'd128, 1'b0);
    rd_expect(A_SUBLEN, 32'd128, 1'b0);
    wr_expect(A_SUBLEN, 32'd4096, 1'b0);
    rd_expect(A_SUBLEN, 32'd4096, 1'b0);
    wr_expect(A_SUBLEN, 32'hFFFFE0FF, 1'b0);
    rd_expect(A_SUBLEN, 32'd255, 1'b0);
    wr_expect(A_NINT, 32'd65535, 1'b0);
    rd_expect(A_NINT, 32'd65535, 1'b0);
    wr_expect(A_NINT, 32'h00010002, 1'b0);
    rd_expect(A_NINT, 32'd2, 1'b0);
    wr_expect(A_PSHIFT, 32'hFFFFFFFF, 1'b0);
    rd_expect(A_PSHIFT, 32'd31, 1'b0);
    wr_expect(A_PSHIFT, 32'd6, 1'b0);
    rd_expect(A_PSHIFT, 32'd6, 1'b0);
    wr_expect(A_CTRL, 32'hFFFFFFF8, 1'b0);
    rd_expect(A_CTRL, 32'h00000F00, 1'b0);
    wr_expect(A_CTRL, 32'h00000500, 1'b0);
    rd_expect(A_CTRL, 32'h00000500, 1'b0);
    wr_expect(A_CTRL, 32'h0, 1'b0);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    wr_expect(A_STATUS, 32'hFFFFFFFF, 1'b0);
    rd_expect(A_STATUS, 32'h0, 1'b0);
    settle;
    check(n_start == 0 && n_stop == 0 && n_take == 1, "register writes send no command and no bundle");
    check(m_act == RESET_BUNDLE, "shadow writes leave the clk side's set unchanged");
    rd_expect(A_APPLIED_SEQ, 32'h0, 1'b0);

    // ---- 3. PSLVERR cases; an erroneous write has no effect.
    rd_expect(12'h028, 32'h0, 1'b1);
    rd_expect(12'h02C, 32'h0, 1'b1);
    rd_expect(12'h03C, 32'h0, 1'b1);
    rd_expect(12'h040, 32'h0, 1'b1);
    rd_expect(12'h0FC, 32'h0, 1'b1);
    rd_expect(12'h100, 32'h0, 1'b1);
    rd_expect(12'h804, 32'h0, 1'b1);
    rd_expect(12'hFFC, 32'h0, 1'b1);
    wr_expect(12'h028, 32'hFFFFFFFF, 1'b1);
    wr_expect(12'h404, 32'hFFFFFFFF, 1'b1);
    wr_expect(12'hFFC, 32'hFFFFFFFF, 1'b1);
    wr_expect(12'h804, 32'hFFFFFFFF, 1'b1);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    rd_expect(A_CFG_SEQ, 32'h00001234, 1'b0);
    wr_expect(A_ID, 32'h0, 1'b1);
    rd_expect(A_ID, 32'hDD4D4001, 1'b0);
    wr_expect(A_APPLIED_SEQ, 32'hFFFF, 1'b1);
    rd_expect(A_APPLIED_SEQ, 32'h0, 1'b0);
    wr_expect(A_SUBLEN, 32'd1000, 1'b0);
    wr_expect(A_SUBLEN, 32'd127, 1'b1);
    wr_expect(A_SUBLEN, 32'd0, 1'b1);
    wr_expect(A_SUBLEN, 32'd4097, 1'b1);
    wr_expect(A_SUBLEN, 32'd8191, 1'b1);
    wr_expect(A_SUBLEN, 32'hFFFF007F, 1'b1);
    rd_expect(A_SUBLEN, 32'd1000, 1'b0);
    wr_expect(A_NINT, 32'd0, 1'b1);
    wr_expect(A_NINT, 32'hFFFF0000, 1'b1);
    rd_expect(A_NINT, 32'd2, 1'b0);
    wr_expect(A_CTRL, 32'h00000F03, 1'b1);
    wr_expect(A_CTRL, 32'h00000F07, 1'b1);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    settle;
    check(n_start == 0 && n_stop == 0 && n_take == 1, "refused writes send nothing");
    rd_expect(A_STATUS, 32'h0, 1'b0);
    // START while CMD_PENDING, STOP while CMD_PENDING.
    command(32'h1);
    wr_expect(A_CTRL, 32'h2, 1'b1);
    wr_expect(A_CTRL, 32'h00000F05, 1'b1);
    settle;
    check(n_start == 1 && n_stop == 0 && n_take == 1, "one START crossed, the refused ones did not");
    rd_expect(A_STATUS, 32'h1, 1'b0);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    command(32'h1);
    rd_expect(A_STATUS, 32'h5, 1'b0);
    wr_expect(A_CTRL, 32'h1, 1'b1);
    settle;
    check(n_start == 2 && n_stop == 0, "START while running crosses once (no effect at ctrl)");
    command(32'h2);
    rd_expect(A_STATUS, 32'h5, 1'b0);
    wr_expect(A_CTRL, 32'h2, 1'b1);
    settle;
    check(n_start == 2 && n_stop == 1, "one STOP crossed, the refused ones did not");
    rd_expect(A_STATUS, 32'h0, 1'b0);

    // ---- 4. Commands and bundles across; latencies.
    for (i = 0; i < 12; i = i + 1) begin
      set_a = random_set(100 + i);
      write_set(set_a);
      wait_ns(1.0 * ($urandom % 50));
      n0 = n_take;
      apply_now(32'h0);
      rd_expect(A_STATUS, 32'h2, 1'b0);
      settle;
      check(n_take == n0 + 1 && m_act == set_a, "applied set taken when idle");
      rd_expect(A_APPLIED_SEQ, {16'd0, set_a[113:98]}, 1'b0);
      rd_expect(A_STATUS, 32'h0, 1'b0);
      wait_ns(1.0 * ($urandom % 50));
      command(32'h1);
      settle;
      check(m_running == 1'b1, "START reached the clk side");
      rd_expect(A_STATUS, 32'h1, 1'b0);
      wait_ns(1.0 * ($urandom % 50));
      command(32'h2);
      settle;
      check(m_running == 1'b0, "STOP reached the clk side");
      rd_expect(A_STATUS, 32'h0, 1'b0);
    end
    check(n_start == 14 && n_stop == 13, "every command crossed exactly once");

    // ---- 5. APPLY while a bundle is pending.
    command(32'h1);
    settle;
    set_b = random_set(200);
    set_c = random_set(201);
    act0 = m_act;
    write_set(set_b);
    n0 = n_take;
    apply_now(32'h0);
    settle;
    check(cfg_valid == 1'b1 && cfg_bundle == set_b, "bundle waits for the period start");
    rd_expect(A_STATUS, 32'h3, 1'b0);
    write_set(set_c);
    wr_expect(A_CTRL, 32'h4, 1'b1);
    wr_expect(A_CTRL, 32'h00000F04, 1'b1);
    rd_expect(A_APPLIED_SEQ, {16'd0, set_b[113:98]}, 1'b0);
    rd_expect(A_CTRL, 32'h0, 1'b0);
    settle;
    check(cfg_bundle == set_b && m_act == act0 && n_take == n0, "pending bundle unchanged by the refused APPLY");
    period_div = 300;
    settle;
    period_div = 0;
    check(n_take == n0 + 1 && m_act == set_b, "pending bundle taken at the period start");
    rd_expect(A_STATUS, 32'h1, 1'b0);
    apply_now(32'h0);
    settle;
    rd_expect(A_STATUS, 32'h3, 1'b0);
    period_div = 300;
    settle;
    period_div = 0;
    check(n_take == n0 + 2 && m_act == set_c, "next APPLY taken at the next period start");
    rd_expect(A_STATUS, 32'h1, 1'b0);
    command(32'h2);
    settle;

    // ---- 6. Write-1-to-clear meeting an event in the same cycle.
    s0 = n_same_cycle;
    for (trial = 0; trial < 48; trial = trial + 1) begin
      bits = 6'd1 << (trial % 6);
      fork
        begin
          wait_ns(1.0 * trial);
          fire(bits);
        end
        begin
          repeat (3 + (trial % 8)) @(posedge pclk);
          wr_expect(A_STATUS, 32'h3F00, 1'b0);
        end
      join
      settle;
      status_clear_all;
      settle;
    end
    check(n_same_cycle > s0, "a write-1-to-clear met an event in the same cycle at least once");
    $display("INFO same-cycle event and clear: %0d", n_same_cycle - s0);
    rd_expect(A_STATUS, 32'h0, 1'b0);

    // ---- 7. Event vectors in bursts; nothing lost, nothing false; irq.
    for (trial = 0; trial < 36; trial = trial + 1) begin
      status_clear_all;
      settle;
      arrived = 6'd0;
      fired = 6'd0;
      k = trial % 6;
      p0 = $urandom % 200;
      ev_meas = 1'b0;
      for (i = 0; i < 220; i = i + 1) begin
        @(posedge clk);
        #0.5;
        bits = $urandom;
        bits[k] = 1'b0;
        if (($urandom % 4) != 0) begin
          bits = 6'd0;
        end
        if (i == p0) begin
          bits[k] = 1'b1;
        end
        if (i == 0 && trial < 12) begin
          bits = 6'd1 << ((k + 1) % 6);
          ev_t0 = $realtime - 0.5 + TCLK;
          ev_meas = 1'b1;
        end
        ev = bits;
        fired = fired | bits;
      end
      @(posedge clk);
      #0.5;
      ev = 6'd0;
      settle;
      check(arrived == fired, "event vector: every fired event arrived, and only those");
      rd_expect(A_STATUS, {18'd0, fired, 8'd0}, 1'b0);
    end
    // Interrupt enables.
    status_clear_all;
    fire(6'b000001);
    settle;
    check(irq == 1'b0, "no irq without enable");
    wr_expect(A_CTRL, 32'h100, 1'b0);
    wait_ns(60.0);
    check(irq == 1'b1, "MAP_DONE and IE_MAP give irq");
    wr_expect(A_STATUS, 32'h100, 1'b0);
    wait_ns(60.0);
    check(irq == 1'b0, "irq falls when MAP_DONE is cleared");
    wr_expect(A_CTRL, 32'h200, 1'b0);
    fire(6'b000010);
    settle;
    check(irq == 1'b1, "OVERRUN and IE_OVERRUN give irq");
    status_clear_all;
    wr_expect(A_CTRL, 32'h400, 1'b0);
    for (i = 2; i < 5; i = i + 1) begin
      fire(6'd1 << i);
      settle;
      check(irq == 1'b1, "a saturation bit and IE_SAT give irq");
      status_clear_all;
      wait_ns(60.0);
      check(irq == 1'b0, "irq falls when the saturation bit is cleared");
    end
    fire(6'b100000);
    settle;
    check(irq == 1'b0, "IDLE_DONE without IE_IDLE gives no irq");
    wr_expect(A_CTRL, 32'h800, 1'b0);
    wait_ns(60.0);
    check(irq == 1'b1, "IDLE_DONE and IE_IDLE give irq");
    wr_expect(A_CTRL, 32'h0, 1'b0);
    status_clear_all;
    wait_ns(60.0);
    check(irq == 1'b0, "irq 0 with all enables off");

    // ---- 8. rst_n alone (doc/design_review.rst item 3, DR-6).
    for (trial = 0; trial < 10; trial = trial + 1) begin
      // Two applies (an even number), both taken at period starts while running.
      period_div = 100;
      command(32'h1);
      settle;
      set_a = random_set(300 + trial);
      write_set(random_set(400 + trial));
      apply_now(32'h0);
      settle;
      write_set(set_a);
      apply_now(32'h0);
      settle;
      check(m_act == set_a && m_running == 1'b1, "clk reset: set A applied and in use");
      period_div = 0;
      // A new NCO word in the shadow only, then rst_n alone.
      wr_expect(A_NCO_FREQ, ~set_a[97:66], 1'b0);
      if (trial % 2 == 1) begin
        wr_expect(A_NCO_PHASE, ~set_a[65:34], 1'b0);
      end
      status_clear_all;
      settle;
      n0 = n_take;
      s0 = n_start + n_stop;
      wait_ns(1.0 * ($urandom % 40));
      run_watch = 1'b1;
      rst_n = 1'b0;
      wait_ns(100.0 + ($urandom % 100));
      rst_n = 1'b1;
      run_watch = 1'b0;
      settle;
      check(n_take == n0 + 1 && m_act == set_a, "clk reset: the applied set is reloaded, not the shadows");
      check(n_start + n_stop == s0 && m_running == 1'b0, "rst_n alone: no command, clk side idle");
      rd_expect(A_STATUS, 32'h0, 1'b0);
      rd_expect(A_APPLIED_SEQ, {16'd0, set_a[113:98]}, 1'b0);
      rd_expect(A_NCO_FREQ, ~set_a[97:66], 1'b0);
    end
    // rst_n alone while a command is in flight: at most the command itself, before
    // the reset; nothing after it.
    p0 = n_stop;
    for (trial = 0; trial < 24; trial = trial + 1) begin
      s0 = n_start;
      command(32'h1);
      wait_ns(2.9 * trial);
      cmd_meas = 1'b0;
      rst_n = 1'b0;
      n0 = n_start;
      wait_ns(100.0 + ($urandom % 60));
      rst_n = 1'b1;
      settle;
      check(n_start == n0 && n0 - s0 <= 1 && n_stop == p0, "rst_n during a command: no command after the reset");
      check(m_running == 1'b0, "rst_n during a command: clk side idle");
      rd_expect(A_STATUS, 32'h0, 1'b0);
    end
    // rst_n alone while a bundle is in flight: the applied set arrives afterwards.
    for (trial = 0; trial < 24; trial = trial + 1) begin
      set_b = random_set(500 + trial);
      write_set(set_b);
      apply_now(32'h0);
      wait_ns(2.9 * trial);
      cfg_meas = 1'b0;
      rst_n = 1'b0;
      wait_ns(100.0 + ($urandom % 60));
      rst_n = 1'b1;
      settle;
      check(m_act == set_b, "rst_n during a bundle: the applied set is taken after the reset");
      check(last_take == set_b, "rst_n during a bundle: last bundle taken is the applied set");
      rd_expect(A_STATUS, 32'h0, 1'b0);
    end
    // rst_n alone while events cross: no event that was not fired.
    for (trial = 0; trial < 24; trial = trial + 1) begin
      status_clear_all;
      settle;
      arrived = 6'd0;
      stop_ev = 1'b0;
      fork
        begin
          while (!stop_ev) begin
            @(posedge clk);
            #0.5;
            ev = (trial % 2 == 0) ? 6'b000101 : 6'b100010;
            @(posedge clk);
            #0.5;
            ev = 6'd0;
          end
        end
        begin
          wait_ns(200.0 + 3.1 * trial);
          stop_ev = 1'b1;
          rst_n = 1'b0;
          wait_ns(100.0 + ($urandom % 60));
          rst_n = 1'b1;
        end
      join
      settle;
      check((arrived & ((trial % 2 == 0) ? 6'b111010 : 6'b011101)) == 6'd0, "rst_n during events: no false event");
      check(n_take > 0 && m_act == last_take, "rst_n during events: the reload is taken");
    end

    // ---- 9. presetn alone (doc/design_review.rst item 4).
    // A bundle in flight to an idle clk side: taken whole or not at all, never torn,
    // never the reset values; no reload follows.
    for (trial = 0; trial < 40; trial = trial + 1) begin
      set_a = random_set(600 + trial);
      write_set(set_a);
      apply_now(32'h0);
      settle;
      check(m_act == set_a, "pclk reset: set A in use");
      set_b = random_set(700 + trial);
      write_set(set_b);
      n0 = n_take;
      apply_now(32'h0);
      wait_ns(3.3 * trial);
      presetn = 1'b0;
      wait_ns(20.0 + ($urandom % 120));
      presetn = 1'b1;
      settle;
      check(n_take <= n0 + 1, "pclk reset: at most the bundle in flight is taken");
      check(m_act == set_a || m_act == set_b, "pclk reset: the clk side keeps a whole set, never a torn one");
      check(n_take == n0 || last_take == set_b, "pclk reset: a bundle taken is the applied one");
      rd_expect(A_SUBLEN, 32'd4096, 1'b0);
      rd_expect(A_APPLIED_SEQ, 32'h0, 1'b0);
      rd_expect(A_CTRL, 32'h0, 1'b0);
      rd_expect(A_STATUS, 32'h0, 1'b0);
    end
    // A command in flight: at most that command, no other.
    for (trial = 0; trial < 40; trial = trial + 1) begin
      s0 = n_start;
      p0 = n_stop;
      command(32'h1);
      wait_ns(2.7 * trial);
      presetn = 1'b0;
      wait_ns(20.0 + ($urandom % 120));
      presetn = 1'b1;
      settle;
      check(n_start - s0 <= 1 && n_stop == p0, "pclk reset: no false command");
      check(m_running == (n_start != s0), "pclk reset: the clk side goes on as commanded");
      rd_expect(A_STATUS, {31'd0, m_running}, 1'b0);
      if (m_running) begin
        command(32'h2);
        settle;
      end
    end
    // A pending bundle while running is dropped; the run goes on with its set.
    period_div = 0;
    command(32'h1);
    settle;
    act0 = m_act;
    set_b = random_set(800);
    write_set(set_b);
    n0 = n_take;
    apply_now(32'h0);
    settle;
    check(cfg_valid == 1'b1, "pclk reset: bundle pending while running");
    presetn = 1'b0;
    wait_ns(60.0);
    presetn = 1'b1;
    settle;
    period_div = 200;
    settle;
    period_div = 0;
    check(n_take == n0 && m_act == act0 && m_running == 1'b1, "pclk reset: pending bundle dropped, run and set unchanged");
    rd_expect(A_STATUS, 32'h1, 1'b0);
    command(32'h2);
    settle;
    // Events crossing while presetn falls: none after the reset.
    for (trial = 0; trial < 40; trial = trial + 1) begin
      stop_ev = 1'b0;
      fork
        begin
          while (!stop_ev) begin
            @(posedge clk);
            #0.5;
            ev = $urandom;
          end
          ev = 6'd0;
        end
        begin
          wait_ns(150.0 + 2.3 * trial);
          stop_ev = 1'b1;
          presetn = 1'b0;
          wait_ns(20.0 + ($urandom % 120));
          presetn = 1'b1;
        end
      join
      settle;
      rd_expect(A_STATUS, 32'h0, 1'b0);
    end

    // ---- 10. Both resets.
    write_set(random_set(900));
    apply_now(32'h0);
    command(32'h1);
    settle;
    n0 = n_take;
    reset_both;
    check(n_take == n0 + 1 && m_act == RESET_BUNDLE && m_running == 1'b0, "both resets: reset values everywhere");
    rd_expect(A_STATUS, 32'h0, 1'b0);
    rd_expect(A_APPLIED_SEQ, 32'h0, 1'b0);
    rd_expect(A_NCO_FREQ, 32'h0, 1'b0);

    // ---- Summary.
    $display("INFO captures dropped by the reset check: commands %0d, bundles %0d, event vectors %0d", n_drop_cmd, n_drop_cfg, n_drop_ev);
    $display("FIGURE cmd_latency_ns min %0.3f max %0.3f n %0d (bound %0.3f)", lat_cmd_min, lat_cmd_max, n_lat_cmd, LAT_MAX);
    $display("FIGURE cfg_latency_ns min %0.3f max %0.3f n %0d (bound %0.3f)", lat_cfg_min, lat_cfg_max, n_lat_cfg, LAT_MAX);
    $display("FIGURE cmd_pending_ns min %0.3f max %0.3f", pend_min, pend_max);
    $display("FIGURE ev_channel_cycle_ns max %0.3f", ev_cycle_max);
    $display("FIGURE ev_latency_ns min %0.3f max %0.3f n %0d", lat_ev_min, lat_ev_max, n_lat_ev);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
