// -----------------------------------------------------------------------------
// tests/reset/tb_reset_length.v: resets at their minimum length across crossings
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_reset_length;

  // clocks
  localparam real CLK_HALF_NS = 4.2134;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real CLK_PERIOD_NS = 2.0 * CLK_HALF_NS;
  localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;
  localparam real CLK_EDGE0_NS = CLK_HALF_NS;
  localparam real PCLK_EDGE0_NS = PCLK_PHASE_NS + PCLK_HALF_NS;
  // A reset edge is kept this far from every rising clock edge, so that the
  // simulation does not decide a race that a synchronizer decides by metastability.
  localparam real EDGE_GUARD_NS = 0.25;

  // registers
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
  localparam [31:0] C_START = 32'h0000_0001;
  localparam [31:0] C_STOP = 32'h0000_0002;
  localparam [31:0] C_APPLY = 32'h0000_0004;
  localparam integer S_RUNNING = 0;
  localparam integer S_APPLY_PENDING = 1;
  localparam integer S_CMD_PENDING = 2;
  localparam [31:0] S_MAP_DONE = 32'h0000_0100;
  localparam [31:0] S_IDLE_DONE = 32'h0000_2000;
  localparam [31:0] S_STICKY = 32'h0000_3F00;

  // reference configuration
  localparam [31:0] REF_FREQ = 32'h0A3D_70A4;
  localparam [31:0] REF_PHASE = 32'h1357_9BDF;
  localparam [31:0] REF_SUBLEN = 32'd128;
  localparam [31:0] REF_NINT = 32'd1;
  localparam [31:0] REF_PSHIFT = 32'd0;
  localparam [31:0] JUNK_FREQ = 32'h5A5A_5A5A;
  localparam [15:0] JUNK_SEQ = 16'hEEEE;
  localparam integer PERIOD_SAMPLES = 4096;

  // reset kinds and transfers
  localparam integer K_RSTN = 0;
  localparam integer K_BOTH = 1;
  localparam integer K_PRESETN = 2;
  localparam integer H_CMD = 0;
  localparam integer H_EV = 1;
  localparam integer H_BUNDLE = 2;
  localparam integer MAX_BEATS = 64 * 16 + 1;

  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
  reg  [1:0]  fe_i;
  reg  [1:0]  fe_q;
  reg  [1:0]  cr_code;
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [11:0] paddr;
  reg  [31:0] pwdata;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [8:0]  scan_out;

  ddm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .cr_code       (cr_code),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // settings
  integer part;
  integer parts;
  integer kinds;
  integer transfers;
  integer max_failures;
  integer max_trials;
  real    rstn_ns;
  real    presetn_ns;
  real    both_ns;
  real    step_ns;
  string  label;
  integer version;
  reg     m2;
  real    window_start [0:2];
  real    window_end [0:2];
  integer window_count [0:2];

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Samples: a fixed pattern of one epoch, repeated from sample 0 after every
  // rst_n (doc/interface.rst, section 1), so that every integration of a run
  // with SUBLEN 128 and NINT 1 sees the same samples and every map is equal.
  // -------------------------------------------------------------------------
  reg [5:0] pattern [0:PERIOD_SAMPLES-1];
  integer   sidx;

  initial begin : fill_pattern
    reg [31:0] x;
    integer i;
    x = 32'h2545_F491;
    for (i = 0; i < PERIOD_SAMPLES; i = i + 1) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      pattern[i] = x[13:8];
    end
  end

  // index of the sample taken at the last rising edge
  initial sidx = -2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sidx <= -2;
    end else begin
      sidx <= sidx + 1;
    end
  end

  always @(negedge clk) begin
    {cr_code, fe_q, fe_i} <= pattern[(sidx + 1) & (PERIOD_SAMPLES - 1)];
  end

  // -------------------------------------------------------------------------
  // Failures
  // -------------------------------------------------------------------------
  integer errors;
  integer failed_trials;
  integer trial;
  integer trial_kind;
  integer trial_hs;
  real    trial_offset;
  reg     in_trial;

  function string kind_name;
    input integer kind;
    begin
      case (kind)
        K_RSTN: kind_name = "rst_n";
        K_BOTH: kind_name = "both";
        default: kind_name = "presetn";
      endcase
    end
  endfunction

  function string hs_name;
    input integer hs;
    begin
      case (hs)
        H_CMD: hs_name = "command";
        H_EV: hs_name = "event";
        default: hs_name = "bundle";
      endcase
    end
  endfunction

  task fail;
    input string text;
    begin
      errors = errors + 1;
      if (in_trial) begin
        $display("RLEN_FAIL trial %0d %0s %0s offset %0.1f ns at %0.3f ns: %0s", trial, kind_name(trial_kind),
                 hs_name(trial_hs), trial_offset, $realtime, text);
      end else begin
        $display("RLEN_FAIL setup at %0.3f ns: %0s", $realtime, text);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Control outputs: never unknown once the power-up reset has acted
  // -------------------------------------------------------------------------
  reg     x_on;
  integer x_count;

  task x_sample;
    begin
      if (x_on && ^{irq, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pready, pslverr} === 1'bx) begin
        x_count = x_count + 1;
        if (x_count <= 5) begin
          fail($sformatf("unknown control output: irq=%b tvalid=%b tlast=%b tuser=%b pready=%b pslverr=%b",
                         irq, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pready, pslverr));
        end else begin
          errors = errors + 1;
        end
      end
    end
  endtask

  always @(negedge clk) x_sample;
  always @(negedge pclk) x_sample;

  // no interrupt is enabled, so irq stays 0
  integer irq_count;

  always @(negedge pclk) begin
    if (x_on && irq === 1'b1) begin
      irq_count = irq_count + 1;
      if (irq_count <= 5) begin
        fail("irq is 1 with every interrupt enable 0");
      end else begin
        errors = errors + 1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stream: tready is 1, so every cycle with tvalid is a beat. Bin beats are
  // compared with the reference run's as they arrive, so that a frame that a later
  // rst_n cuts is still compared as far as it came.
  // -------------------------------------------------------------------------
  reg [63:0] ref_frame [0:MAX_BEATS-1];
  reg        have_ref;
  integer    lags;
  integer    pos;
  integer    frame_wrong;
  integer    first_wrong;
  reg [63:0] wrong_beat;
  integer    frames_done;
  integer    bins_done;
  integer    frames_compared;
  integer    frames_cut;
  integer    map_expect;
  reg        stream_allowed;
  reg [15:0] seq_a;
  reg [15:0] seq_b;
  reg [15:0] seq_seen;
  real       t_lastbin;

  task report_bins;
    begin
      if (frame_wrong != 0) begin
        fail($sformatf("map %0d: %0d of %0d bin beats differ from the reference run, first beat %0d: %h, not %h",
                       map_expect, frame_wrong, pos, first_wrong, wrong_beat, ref_frame[first_wrong]));
      end
    end
  endtask

  task check_status;
    input [63:0] status;
    begin
      if (status[15:0] !== map_expect[15:0]) begin
        fail($sformatf("status beat map number %0d, not %0d", status[15:0], map_expect));
      end
      if (status[31:16] !== seq_a && status[31:16] !== seq_b) begin
        fail($sformatf("status beat CFG_SEQ %h, not %h%0s", status[31:16], seq_a,
                       seq_b != seq_a ? $sformatf(" or %h", seq_b) : ""));
      end
      if (status[63:32] !== {16'd0, lags[7:0], 8'd0}) begin
        fail($sformatf("status beat %h: flags or lag count wrong", status));
      end
      seq_seen = status[31:16];
    end
  endtask

  always @(posedge clk) begin
    if (x_on && m_axis_tvalid === 1'b1) begin
      if (!stream_allowed) begin
        fail("stream beat outside a run");
      end
      if ((pos == 0) !== (m_axis_tuser === 1'b1)) begin
        fail($sformatf("tuser %b on beat %0d of a frame", m_axis_tuser, pos));
      end
      if (pos < lags * 16) begin
        if (!have_ref) begin
          ref_frame[pos] = m_axis_tdata;
        end else if (m_axis_tdata !== ref_frame[pos]) begin
          if (frame_wrong == 0) begin
            first_wrong = pos;
            wrong_beat = m_axis_tdata;
          end
          frame_wrong = frame_wrong + 1;
        end
        if (m_axis_tlast === 1'b1) begin
          fail($sformatf("tlast on bin beat %0d", pos));
        end
      end
      pos = pos + 1;
      if (pos == lags * 16) begin
        t_lastbin = $realtime;
        bins_done = bins_done + 1;
      end
      if (m_axis_tlast === 1'b1) begin
        if (pos != lags * 16 + 1) begin
          fail($sformatf("frame of %0d beats, not %0d", pos, lags * 16 + 1));
        end else begin
          if (!have_ref) begin
            ref_frame[pos - 1] = m_axis_tdata;
            have_ref = 1'b1;
          end else begin
            frames_compared = frames_compared + 1;
          end
          report_bins;
          check_status(m_axis_tdata);
        end
        map_expect = map_expect + 1;
        pos = 0;
        frame_wrong = 0;
        frames_done = frames_done + 1;
      end
    end
  end

  // A frame cut by rst_n is dropped (doc/interface.rst, section 6); its beats so far
  // were compared.
  always @(negedge rst_n) begin
    if (pos != 0) begin
      report_bins;
      frames_cut = frames_cut + 1;
    end
    pos = 0;
    frame_wrong = 0;
  end

  // -------------------------------------------------------------------------
  // Transfers between the clocks, seen inside the crossings: only to measure the
  // span of each transfer, which the sweep must cover
  // -------------------------------------------------------------------------
  wire busy_cmd = dut.u_cdc.u_cmd_tx.busy | (dut.u_cdc.u_cmd_rx.state != 2'd0);
  wire busy_ev = dut.u_cdc.u_ev_tx.u_tx.busy | (dut.u_cdc.u_ev_rx.state != 2'd0);
  wire busy_bundle = dut.u_cdc.u_cfg_tx.busy | (dut.u_cdc.u_cfg_rx.state != 2'd0);
  real span_start [0:2];
  real span_end [0:2];
  integer spans [0:2];
  real busy_rise [0:2];
  real busy_fall [0:2];

  initial begin : clear_spans
    integer i;
    for (i = 0; i < 3; i = i + 1) begin
      spans[i] = 0;
      busy_rise[i] = -1.0;
      busy_fall[i] = -1.0;
    end
  end

  always @(posedge busy_cmd) busy_rise[H_CMD] = $realtime;
  always @(negedge busy_cmd) busy_fall[H_CMD] = $realtime;
  always @(posedge busy_ev) busy_rise[H_EV] = $realtime;
  always @(negedge busy_ev) busy_fall[H_EV] = $realtime;
  always @(posedge busy_bundle) busy_rise[H_BUNDLE] = $realtime;
  always @(negedge busy_bundle) busy_fall[H_BUNDLE] = $realtime;

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  // One transfer, its setup phase driven from now: it is sampled at the next rising
  // edge of pclk, and the transfer ends at the edge after that.
  task apb_go;
    input         write;
    input  [11:0] addr;
    input  [31:0] data;
    output [31:0] rdata;
    output        err;
    begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = addr;
      pwdata = data;
      @(posedge pclk);
      #(1.0);
      penable = 1'b1;
      // Reset edges keep clear of the clock edges by more than this, so the values
      // are those at the end edge.
      @(negedge pclk);
      #(PCLK_HALF_NS - 0.1);
      rdata = prdata;
      err = pslverr;
      if (pready !== 1'b1) begin
        fail($sformatf("pready %b in the access phase of %0s 0x%03h", pready, write ? "a write to" : "a read of",
                       addr));
      end
      @(posedge pclk);
      #(1.0);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  task apb_write;
    input [11:0] addr;
    input [31:0] data;
    reg   [31:0] rdata;
    reg          err;
    begin
      @(negedge pclk);
      apb_go(1'b1, addr, data, rdata, err);
      if (err !== 1'b0) begin
        fail($sformatf("write of %h to 0x%03h refused with PSLVERR", data, addr));
      end
    end
  endtask

  task apb_read;
    input  [11:0] addr;
    output [31:0] rdata;
    reg           err;
    begin
      @(negedge pclk);
      apb_go(1'b0, addr, 32'd0, rdata, err);
      if (err !== 1'b0) begin
        fail($sformatf("read of 0x%03h refused with PSLVERR", addr));
      end
    end
  endtask

  task read_expect;
    input [11:0] addr;
    input [31:0] want;
    input string what;
    reg   [31:0] rdata;
    begin
      apb_read(addr, rdata);
      if (rdata !== want) begin
        fail($sformatf("%0s: read 0x%03h gives %h, not %h", what, addr, rdata, want));
      end
    end
  endtask

  // Reads STATUS until (STATUS & mask) == want; ok 0 after the given number of reads.
  task poll_status;
    input  [31:0] mask;
    input  [31:0] want;
    input integer reads;
    output [31:0] status;
    output        ok;
    integer n;
    begin
      ok = 1'b0;
      n = 0;
      while (!ok && n < reads) begin
        apb_read(A_STATUS, status);
        ok = ((status & mask) == want);
        n = n + 1;
      end
    end
  endtask

  task check_sticky;
    input [31:0] status;
    input [31:0] allowed;
    input string when;
    begin
      if ((status & S_STICKY & ~allowed) != 32'd0) begin
        fail($sformatf("false event: STATUS %h %0s (sticky bits allowed: %h)", status, when, allowed & S_STICKY));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  real fall_time;
  real rise_time;

  // The simulator rounds the clk half period to its 1 ps step, so the guard takes the
  // clk edges from the last one seen and the period seen, not from the nominal period.
  real clk_last;
  real clk_period;

  initial begin
    clk_last = CLK_EDGE0_NS;
    clk_period = CLK_PERIOD_NS;
  end

  always @(posedge clk) begin
    if ($realtime > CLK_EDGE0_NS) begin
      clk_period = $realtime - clk_last;
    end
    clk_last = $realtime;
  end

  function near_edge;
    input real t;
    real phase;
    begin
      phase = t - clk_last;
      phase = phase - clk_period * $floor(phase / clk_period);
      near_edge = (phase < EDGE_GUARD_NS) || (phase > clk_period - EDGE_GUARD_NS);
      phase = t - PCLK_EDGE0_NS;
      phase = phase - PCLK_PERIOD_NS * $floor(phase / PCLK_PERIOD_NS);
      near_edge = near_edge || (phase < EDGE_GUARD_NS) || (phase > PCLK_PERIOD_NS - EDGE_GUARD_NS);
    end
  endfunction

  function real length_of;
    input integer kind;
    begin
      case (kind)
        K_RSTN: length_of = rstn_ns;
        K_BOTH: length_of = both_ns;
        default: length_of = presetn_ns;
      endcase
    end
  endfunction

  // One pulse of the kind's minimum length, falling at the first time from fall_at on
  // whose fall and rise both keep clear of the clock edges.
  task pulse;
    input integer kind;
    input real    fall_at;
    input real    len;
    real f;
    begin
      f = fall_at;
      while (near_edge(f) || near_edge(f + len)) begin
        f = f + 0.1;
      end
      if (f > $realtime) begin
        #(f - $realtime);
      end
      fall_time = $realtime;
      if (kind != K_PRESETN) begin
        rst_n = 1'b0;
        stream_allowed = 1'b0;
      end
      if (kind != K_RSTN) begin
        presetn = 1'b0;
      end
      #(len);
      rst_n = 1'b1;
      presetn = 1'b1;
      rise_time = $realtime;
    end
  endtask

  task power_up;
    begin
      pulse(K_BOTH, $realtime + 5.0, 200.0);
      repeat (8) @(posedge pclk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  reg [31:0] id_value;
  reg [15:0] next_seq;
  reg [15:0] applied_seq;
  reg        applied_ref;
  integer    epoch;
  reg        abort;

  task write_shadows;
    input [15:0] seq;
    input [31:0] freq;
    begin
      apb_write(A_CFG_SEQ, {16'd0, seq});
      apb_write(A_NCO_FREQ, freq);
      apb_write(A_NCO_PHASE, REF_PHASE);
      apb_write(A_SUBLEN, REF_SUBLEN);
      apb_write(A_NINT, REF_NINT);
      apb_write(A_PSHIFT, REF_PSHIFT);
    end
  endtask

  // the reference configuration under the next sequence number, applied and taken
  task configure_apply;
    reg [31:0] status;
    reg        ok;
    begin
      write_shadows(next_seq, REF_FREQ);
      apb_write(A_CTRL, C_APPLY);
      poll_status(32'd1 << S_APPLY_PENDING, 32'd0, 40, status, ok);
      if (!ok) begin
        fail("APPLY_PENDING still 1 40 reads after an APPLY");
        abort = 1'b1;
      end
      read_expect(A_APPLIED_SEQ, {16'd0, next_seq}, "APPLIED_SEQ after an APPLY");
      applied_seq = next_seq;
      applied_ref = 1'b1;
      seq_a = next_seq;
      seq_b = next_seq;
      next_seq = next_seq + 16'd1;
    end
  endtask

  // START 48 samples before an epoch, so that the run begins at that epoch
  task start_run;
    reg [31:0] status;
    reg        ok;
    begin
      poll_status(32'd1 << S_CMD_PENDING, 32'd0, 20, status, ok);
      while ((sidx & (PERIOD_SAMPLES - 1)) != PERIOD_SAMPLES - 48 || sidx < 0) begin
        @(posedge clk);
      end
      map_expect = 0;
      stream_allowed = 1'b1;
      apb_write(A_CTRL, C_START);
      epoch = sidx - (sidx & (PERIOD_SAMPLES - 1)) + PERIOD_SAMPLES;
    end
  endtask

  // Waits until a whole frame (or, with bins_only, the last bin beat of a frame) has
  // come after the given counts, for at most the given number of clk cycles.
  task wait_frame;
    input integer frames_before;
    input integer bins_before;
    input         bins_only;
    input integer limit;
    begin
      fork : waiting
        wait (bins_only ? bins_done > bins_before : frames_done > frames_before);
        repeat (limit) @(posedge clk);
      join_any
      disable waiting;
      if (bins_only ? bins_done <= bins_before : frames_done <= frames_before) begin
        fail($sformatf("no frame %0d cycles after its run's start", limit));
        abort = 1'b1;
      end
    end
  endtask

  // STOP, then wait until the block is idle; frames sent meanwhile are compared
  task stop_and_idle;
    reg [31:0] status;
    reg        ok;
    begin
      poll_status(32'd1 << S_CMD_PENDING, 32'd0, 20, status, ok);
      if (status[S_RUNNING]) begin
        apb_write(A_CTRL, C_STOP);
      end
      poll_status((32'd1 << S_RUNNING) | (32'd1 << S_CMD_PENDING), 32'd0, 4000, status, ok);
      if (!ok) begin
        fail($sformatf("still running 4000 STATUS reads after a STOP: STATUS %h", status));
        abort = 1'b1;
      end
      check_sticky(status, S_MAP_DONE | S_IDLE_DONE, "after a STOP");
      stream_allowed = 1'b0;
    end
  endtask

  // a clean start after a failure: power-up reset, configuration, run, first frame
  task restart;
    begin
      $display("RLEN_RESTART at %0.3f ns", $realtime);
      abort = 1'b0;
      power_up;
      configure_apply;
      apb_write(A_STATUS, S_STICKY);
      start_run;
      wait_frame(frames_done, bins_done, 1'b0, 4 * PERIOD_SAMPLES);
    end
  endtask

  // -------------------------------------------------------------------------
  // Accesses after each reset (doc/interface.rst, section 6.1). Edge n is the n-th
  // rising edge of pclk after the reset rises. Each transfer is driven from the end of
  // the one before, so the first has its setup phase sampled at edge 1 and ends at
  // edge 2, the first cycle after the reset; the second ends at edge 4, the third at 6.
  // -------------------------------------------------------------------------
  task after_rst_n;
    input [31:0] allowed;
    reg   [31:0] rdata;
    reg          err;
    reg   [31:0] status;
    reg          ok;
    begin
      rstn_trials = rstn_trials + 1;
      // Edge 2. Released steppings accept a STOP and drop it (erratum E2). Stepping m2
      // refuses it, and a STATUS read there finds the command of the trial cleared by
      // the reset.
      if (!m2) begin
        apb_go(1'b1, A_CTRL, C_STOP, rdata, err);
        if (err !== 1'b0) begin
          fail("STOP ending at edge 2 after rst_n refused with PSLVERR, not accepted and dropped");
        end
      end else if (rstn_trials % 2 == 0) begin
        apb_go(1'b1, A_CTRL, C_STOP, rdata, err);
        if (err !== 1'b1) begin
          fail("STOP ending at edge 2 after rst_n completed without PSLVERR while the clk domain is in reset");
        end
      end else begin
        apb_go(1'b0, A_STATUS, 32'd0, status, err);
        if (err !== 1'b0 || status[S_CMD_PENDING] !== 1'b0 || status[S_RUNNING] !== 1'b0) begin
          fail($sformatf("STATUS read ending at edge 2 after rst_n: %h, PSLVERR %b; CMD_PENDING and RUNNING must be 0",
                         status, err));
        end
        check_sticky(status, allowed, "at edge 2 after rst_n");
      end
      // edge 4: a STOP, served
      #(1.0);
      apb_go(1'b1, A_CTRL, C_STOP, rdata, err);
      if (err !== 1'b0) begin
        fail("STOP ending at edge 4 after rst_n refused with PSLVERR");
      end
      #(1.0);
      apb_go(1'b0, A_STATUS, 32'd0, status, err);
      if (status[S_RUNNING] !== 1'b0) begin
        fail($sformatf("RUNNING 1 at edge 6 after rst_n: STATUS %h", status));
      end
      if (status[S_CMD_PENDING] !== 1'b1) begin
        fail($sformatf("the STOP ending at edge 4 after rst_n was not served: CMD_PENDING 0 at edge 6, STATUS %h",
                       status));
      end
      check_sticky(status, allowed, "at edge 6 after rst_n");

      // reload of the applied set within 96 clk cycles of the rise: STATUS taken at the
      // first pclk edge from then on
      while ($realtime + PCLK_PERIOD_NS < rise_time + 96.0 * CLK_PERIOD_NS) begin
        @(posedge pclk);
      end
      #(1.0);
      apb_go(1'b0, A_STATUS, 32'd0, status, err);
      if (status[S_APPLY_PENDING] !== 1'b0 || status[S_RUNNING] !== 1'b0) begin
        fail($sformatf("STATUS %h 96 clk cycles after rst_n rose: APPLY_PENDING or RUNNING 1", status));
      end
      check_sticky(status, allowed, "96 clk cycles after rst_n");
      read_expect(A_APPLIED_SEQ, {16'd0, applied_seq}, "APPLIED_SEQ after rst_n alone");
      poll_status(32'd1 << S_CMD_PENDING, 32'd0, 20, status, ok);
      if (!ok) begin
        fail("CMD_PENDING still 1 20 reads after rst_n");
      end
      apb_write(A_STATUS, S_STICKY);

      // the next run takes the reloaded set, never the shadows
      if (!applied_ref) begin
        fail("tb: the applied set is not the reference before rst_n");
      end
      apb_write(A_CFG_SEQ, {16'd0, JUNK_SEQ});
      apb_write(A_NCO_FREQ, JUNK_FREQ);
      seq_a = applied_seq;
      seq_b = applied_seq;
    end
  endtask

  task after_presetn;
    input integer kind;
    reg   [31:0] rdata;
    reg          err;
    reg   [31:0] status;
    reg          ok;
    integer      edge_first;
    integer      variant;
    begin
      // Stepping m2 takes the four variants in turn in each part: a write or a read
      // first, and every other pair shifted by one pclk cycle, so that the transfers
      // end at edges 3, 5 and 7.
      variant = m2 ? presetn_trials % 4 : trial % 2;
      presetn_trials = presetn_trials + 1;
      edge_first = 2;
      if (variant >= 2) begin
        @(posedge pclk);
        #(1.0);
        edge_first = 3;
      end

      // first transfer: not served, PSLVERR in stepping m2 alone (erratum E2)
      if (variant % 2 == 0) begin
        apb_go(1'b1, A_CFG_SEQ, 32'h0000_BAD0, rdata, err);
        if (err !== m2) begin
          fail($sformatf("write ending at edge %0d after presetn: PSLVERR %b, not %b", edge_first, err, m2));
        end
      end else begin
        apb_go(1'b0, A_ID, 32'd0, rdata, err);
        if (err !== m2 || rdata !== 32'd0) begin
          fail($sformatf("read of ID ending at edge %0d after presetn: %h, PSLVERR %b; not served, it must give 0 with PSLVERR %b",
                         edge_first, rdata, err, m2));
        end
      end

      // second transfer: served
      #(1.0);
      if (!m2 || variant % 2 == 0) begin
        apb_go(1'b0, A_ID, 32'd0, rdata, err);
        if (err !== 1'b0 || rdata !== id_value) begin
          fail($sformatf("read of ID ending at edge %0d after presetn: %h, PSLVERR %b; served, it must give %h",
                         edge_first + 2, rdata, err, id_value));
        end
      end else begin
        // limit L1: RUNNING's copy is rebuilt in the two edges after the release
        apb_go(1'b0, A_STATUS, 32'd0, status, err);
        if (err !== 1'b0 || status[S_RUNNING] !== 1'b0 || status[S_CMD_PENDING] !== 1'b0) begin
          fail($sformatf("STATUS read ending at edge %0d after %0s: %h, PSLVERR %b; served, RUNNING and CMD_PENDING 0",
                         edge_first + 2, kind_name(kind), status, err));
        end
        if (kind == K_PRESETN) begin
          l1_count = l1_count + 1;
        end
      end

      // third transfer: RUNNING true, nothing pending, no event
      #(1.0);
      apb_go(1'b0, A_STATUS, 32'd0, status, err);
      if (status[S_RUNNING] !== (kind == K_PRESETN)) begin
        fail($sformatf("RUNNING %b at edge %0d after %0s: STATUS %h", status[S_RUNNING], edge_first + 4,
                       kind_name(kind), status));
      end
      if (status[S_CMD_PENDING] !== 1'b0 || (kind == K_PRESETN && status[S_APPLY_PENDING] !== 1'b0)) begin
        fail($sformatf("a command or bundle pending at edge %0d after %0s: STATUS %h", edge_first + 4,
                       kind_name(kind), status));
      end
      check_sticky(status, 32'd0, "at the third transfer after presetn");
      #(1.0);
      apb_go(1'b0, A_CFG_SEQ, 32'd0, rdata, err);
      if (rdata !== 32'd0) begin
        fail($sformatf("CFG_SEQ reads %h after presetn: the write at edge %0d was served", rdata, edge_first));
      end
      read_expect(A_APPLIED_SEQ, 32'd0, "APPLIED_SEQ after presetn");
      applied_seq = 16'd0;
      applied_ref = 1'b0;

      if (kind == K_PRESETN) begin
        // The run goes on: a later read finds no late event either.
        repeat (40) @(posedge pclk);
        apb_read(A_STATUS, status);
        check_sticky(status, 32'd0, "40 pclk cycles after presetn");
        stop_and_idle;
        apb_write(A_STATUS, S_STICKY);
      end else begin
        poll_status(32'd1 << S_APPLY_PENDING, 32'd0, 40, status, ok);
        if (!ok) begin
          fail("APPLY_PENDING still 1 40 reads after both resets");
        end
        check_sticky(status, 32'd0, "after both resets");
        configure_apply;
      end
    end
  endtask

  // The write that leads in a transfer ends at t_ref. In stepping m2 a presetn that
  // falls before that edge clears the register block's access flag, so the write
  // completes with PSLVERR and no effect, and an rst_n that falls before it clears
  // clk_up, so a START completes with PSLVERR and no effect. Released steppings
  // complete both without PSLVERR (erratum E2).
  integer presetn_trials;
  integer rstn_trials;
  integer lead_refused;
  integer l1_count;
  integer fall_edge1;
  integer fall_before;

  task check_lead_in;
    input integer kind;
    input string  what;
    input real    t_end;
    input         err;
    reg           want;
    begin
      want = m2 && (kind != K_RSTN || what == "START") && fall_time < t_end;
      lead_refused = lead_refused + want;
      if (err !== want) begin
        fail($sformatf("the %0s that leads in the transfer, ending %0.1f ns after %0s fell: PSLVERR %b, not %b", what,
                       t_end - fall_time, kind_name(kind), err, want));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // One trial. The block runs and is sending, or has sent, its first map. The
  // transfer is led in, the reset falls at the offset from the transfer's reference
  // time, the accesses after it are checked, and a fixed start sequence must give the
  // reference run's map again. The next trial leads in on that run, so this trial
  // waits for its whole first frame, or for the frame's last bin beat when the next
  // trial's transfer is the map's event.
  // -------------------------------------------------------------------------
  task run_trial;
    input integer kind;
    input integer hs;
    input real    offset;
    input integer next_hs;
    real       t_ref;
    real       lead_start;
    real       len;
    reg [31:0] rdata;
    reg        err;
    reg [31:0] status;
    reg        ok;
    reg [31:0] allowed;
    reg [15:0] seq_new;
    integer    boundary;
    integer    errors_before;
    begin
      errors_before = errors;
      trial_kind = kind;
      trial_hs = hs;
      trial_offset = offset;
      in_trial = 1'b1;
      len = length_of(kind);
      allowed = 32'd0;

      lead_start = $realtime;
      case (hs)
        H_EV: begin
          // The map's event: its transfer starts one clk cycle after the last bin
          // beat, and the status beat follows one cycle later.
          if (bins_done == frames_done) begin
            wait_frame(frames_done, bins_done, 1'b1, 4 * PERIOD_SAMPLES);
          end
          t_ref = t_lastbin;
          allowed = S_MAP_DONE;
          lead_start = t_ref - 2.0 * PCLK_PERIOD_NS;
          pulse(kind, t_ref + offset, len);
        end
        H_CMD: begin
          // A START while running has no effect, but one that outlived rst_n would
          // start a run after it.
          poll_status(S_MAP_DONE, S_MAP_DONE, 20, status, ok);
          apb_write(A_STATUS, S_STICKY);
          @(negedge pclk);
          lead_start = $realtime;
          t_ref = $realtime + 1.5 * PCLK_PERIOD_NS;
          fork
            apb_go(1'b1, A_CTRL, C_START, rdata, err);
            pulse(kind, t_ref + offset, len);
          join
          check_lead_in(kind, "START", t_ref, err);
          if (kind == K_RSTN) begin
            if (fall_time < t_ref) begin
              fall_edge1 = fall_edge1 + 1;
            end else if (fall_time < t_ref + 3.0 * PCLK_PERIOD_NS) begin
              fall_before = fall_before + 1;
            end
          end
        end
        default: begin
          poll_status(S_MAP_DONE, S_MAP_DONE, 20, status, ok);
          apb_write(A_STATUS, S_STICKY);
          seq_new = next_seq;
          next_seq = next_seq + 16'd1;
          write_shadows(seq_new, REF_FREQ);
          // APPLY just before the end of a period, so that the bundle is taken at once
          boundary = epoch + PERIOD_SAMPLES * ((sidx - epoch + 80) / PERIOD_SAMPLES + 1);
          while (sidx < boundary - 26) begin
            @(posedge clk);
          end
          if (kind == K_PRESETN) begin
            seq_b = seq_new;
          end
          @(negedge pclk);
          lead_start = $realtime;
          t_ref = $realtime + 1.5 * PCLK_PERIOD_NS;
          fork
            apb_go(1'b1, A_CTRL, C_APPLY, rdata, err);
            pulse(kind, t_ref + offset, len);
          join
          check_lead_in(kind, "APPLY", t_ref, err);
          if (kind == K_RSTN) begin
            applied_seq = seq_new;
          end
        end
      endcase
      if ($realtime != rise_time) begin
        fail($sformatf("tb: the accesses after the reset start %0.3f ns late", $realtime - rise_time));
      end

      // span of the transfer, when it ended before the reset fell
      if (busy_rise[hs] >= lead_start && busy_fall[hs] > busy_rise[hs] && busy_fall[hs] < fall_time) begin
        if (spans[hs] == 0 || busy_rise[hs] - t_ref < span_start[hs]) begin
          span_start[hs] = busy_rise[hs] - t_ref;
        end
        if (spans[hs] == 0 || busy_fall[hs] - t_ref > span_end[hs]) begin
          span_end[hs] = busy_fall[hs] - t_ref;
        end
        spans[hs] = spans[hs] + 1;
      end

      // accesses after the reset, then the block idle
      if (kind == K_RSTN) begin
        after_rst_n(allowed);
      end else begin
        after_presetn(kind);
      end

      // fixed start sequence: its first map must equal the reference run's
      if (!abort) begin
        apb_write(A_STATUS, S_STICKY);
        start_run;
        wait_frame(frames_done, bins_done, next_hs == H_EV, 4 * PERIOD_SAMPLES);
        if (next_hs != H_EV) begin
          seq_a = seq_seen;
          seq_b = seq_seen;
        end
      end

      $display("RLEN_TRIAL %0d %0s %0s offset %0.1f ns fall %0.3f rise %0.3f ns: %0s", trial, kind_name(kind),
               hs_name(hs), offset, fall_time, rise_time, errors == errors_before && !abort ? "ok" : "FAIL");
      if (errors != errors_before || abort) begin
        failed_trials = failed_trials + 1;
      end
      in_trial = 1'b0;
      if (errors != errors_before || abort) begin
        restart;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------
  integer planned;
  integer run_count;
  integer kind;
  integer k;
  integer hs;
  integer i;
  integer most;
  integer checksum;
  integer nonzero;
  integer b;
  integer list_kind [0:1023];
  integer list_hs [0:1023];
  integer list_index [0:1023];
  real    list_offset [0:1023];

  initial begin
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("parts=%d", parts)) parts = 1;
    if (!$value$plusargs("kinds=%d", kinds)) kinds = 7;
    if (!$value$plusargs("transfers=%d", transfers)) transfers = 7;
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = 12;
    if (!$value$plusargs("max_trials=%d", max_trials)) max_trials = 100000;
    if (!$value$plusargs("rst_n_ns=%f", rstn_ns)) rstn_ns = 80.0;
    if (!$value$plusargs("presetn_ns=%f", presetn_ns)) presetn_ns = 20.0;
    if (!$value$plusargs("both_ns=%f", both_ns)) both_ns = 20.0;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 7.3;
    if (!$value$plusargs("label=%s", label)) label = "x";
    if (!$value$plusargs("version=%d", version)) version = 2;
    m2 = (version >= 3);
    presetn_trials = 0;
    rstn_trials = 0;
    lead_refused = 0;
    l1_count = 0;
    fall_edge1 = 0;
    fall_before = 0;
    // sweeps, from each transfer's reference time (run_trial)
    window_start[H_CMD] = -15.0;
    window_end[H_CMD] = 245.0;
    window_start[H_EV] = 0.5;
    window_end[H_EV] = 280.0;
    window_start[H_BUNDLE] = -15.0;
    window_end[H_BUNDLE] = 340.0;
    for (hs = 0; hs < 3; hs = hs + 1) begin
      window_count[hs] = $rtoi($floor((window_end[hs] - window_start[hs]) / step_ns)) + 1;
    end

    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    x_on = 1'b0;
    x_count = 0;
    irq_count = 0;
    errors = 0;
    failed_trials = 0;
    in_trial = 1'b0;
    trial = -1;
    have_ref = 1'b0;
    pos = 0;
    frame_wrong = 0;
    first_wrong = 0;
    frames_done = 0;
    bins_done = 0;
    frames_compared = 0;
    frames_cut = 0;
    map_expect = 0;
    stream_allowed = 1'b0;
    fall_time = 0.0;
    rise_time = 0.0;
    t_lastbin = 0.0;
    abort = 1'b0;
    next_seq = 16'h0100;
    seq_a = 16'd0;
    seq_b = 16'd0;

    // trials of this part: rst_n alone, both, presetn alone, offsets interleaved
    planned = 0;
    run_count = 0;
    most = window_count[0];
    for (hs = 1; hs < 3; hs = hs + 1) begin
      if (window_count[hs] > most) most = window_count[hs];
    end
    for (kind = 0; kind < 3; kind = kind + 1) begin
      if ((kinds >> kind) & 1) begin
        for (k = 0; k < most; k = k + 1) begin
          for (hs = 0; hs < 3; hs = hs + 1) begin
            if (k < window_count[hs] && ((transfers >> hs) & 1)) begin
              if (planned % parts == part && run_count < max_trials) begin
                list_kind[run_count] = kind;
                list_hs[run_count] = hs;
                list_index[run_count] = planned;
                list_offset[run_count] = window_start[hs] + k * step_ns;
                run_count = run_count + 1;
              end
              planned = planned + 1;
            end
          end
        end
      end
    end

    // Both resets are high until both synchronizers have taken them, so that the
    // power-up reset gives every asynchronous clear a falling edge, whatever the start
    // state (doc/verification.rst, section 3).
    #(45.0);
    fork
      pulse(K_BOTH, $realtime, 200.0);
      begin
        #(1.0);
        x_on = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);

    // reference run
    apb_read(A_ID, id_value);
    lags = id_value[15:8];
    if (id_value[31:16] !== 16'hDD4D || (lags != 48 && lags != 64) || id_value[7:0] !== version[7:0]) begin
      fail($sformatf("ID %h", id_value));
      $display("RLEN_SUMMARY FAIL no block to test");
      $finish;
    end
    configure_apply;
    apb_write(A_STATUS, S_STICKY);
    start_run;
    wait_frame(0, 0, 1'b0, 4 * PERIOD_SAMPLES);
    checksum = 0;
    nonzero = 0;
    for (b = 0; b < lags * 16 + 1; b = b + 1) begin
      checksum = (checksum * 31) ^ ref_frame[b][31:0] ^ (ref_frame[b][63:32] * 7);
      if (b < lags * 16) begin
        nonzero = nonzero + (ref_frame[b][31:0] != 0) + (ref_frame[b][63:32] != 0);
      end
    end
    $display("RLEN_REF %0s lags %0d beats %0d nonzero bins %0d checksum %h status %h", label, lags, lags * 16 + 1,
             nonzero, checksum, ref_frame[lags * 16]);
    if (nonzero < lags * 16) begin
      fail($sformatf("the reference map has %0d nonzero bins of %0d", nonzero, lags * 32));
    end

    for (i = 0; i < run_count && failed_trials < max_failures; i = i + 1) begin
      trial = list_index[i];
      run_trial(list_kind[i], list_hs[i], list_offset[i], i + 1 < run_count ? list_hs[i + 1] : H_CMD);
    end

    // end of the last run
    in_trial = 1'b0;
    if (bins_done != frames_done) begin
      wait_frame(frames_done, bins_done, 1'b0, 4 * PERIOD_SAMPLES);
    end
    stop_and_idle;

    for (hs = 0; hs < 3; hs = hs + 1) begin
      if (spans[hs] > 0) begin
        $display("RLEN_SPAN %0s from %0.1f to %0.1f ns after the reference time in %0d trials, sweep %0.1f to %0.1f ns",
                 hs_name(hs), span_start[hs], span_end[hs], spans[hs], window_start[hs],
                 window_start[hs] + (window_count[hs] - 1) * step_ns);
      end else begin
        $display("RLEN_SPAN %0s not measured, sweep %0.1f to %0.1f ns", hs_name(hs), window_start[hs],
                 window_start[hs] + (window_count[hs] - 1) * step_ns);
      end
    end
    $display("RLEN_LIMITS %0s L1 %0d fall edge1 %0d before %0d refused %0d", label, l1_count, fall_edge1, fall_before,
             lead_refused);
    $display("RLEN_SUMMARY %0s part %0d of %0d: %0d trials of %0d planned, %0d run, %0d failed, %0d errors, %0d frames compared whole and %0d cut by rst_n, lengths rst_n %0.1f ns, presetn %0.1f ns, both %0.1f ns, step %0.1f ns",
             label, part, parts, run_count, planned, i, failed_trials, errors, frames_compared, frames_cut, rstn_ns,
             presetn_ns, both_ns, step_ns);
    $finish;
  end

endmodule
