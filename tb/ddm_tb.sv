// -----------------------------------------------------------------------------
// tb/ddm_tb.sv: bench of ddm against the model's case files
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module ddm_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_ACTIONS = 1024;
  localparam int N_GEN = 11;
  localparam logic [31:0] MAGIC = 32'hDD4D5C01;
  localparam logic [31:0] END_MARK = 32'hE0F0E0F0;

  // drain pipeline constants
  localparam int DRAIN_FRONT = 50;
  localparam int DRAIN_BACK = 1;

  // receiver modes
  localparam int RX_READY = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_AFTER_VALID = 2;
  localparam int RX_LOW = 3;

  // steps
  localparam int OP_WR = 1;
  localparam int OP_RD = 2;
  localparam int OP_RSTN = 3;
  localparam int OP_PRESETN = 4;
  localparam int OP_TREADY = 5;
  localparam int OP_IRQ = 6;
  localparam int OP_IRQ_AFTER = 7;
  localparam int OP_FRAMES = 8;
  localparam int OP_TVALID = 9;
  localparam int OP_STALLED = 10;
  localparam int OP_PRESETN_HOLD = 11;
  localparam int OP_END = 15;

  // ports
  logic        clk;
  logic        rst_n;
  logic [1:0]  fe_i;
  logic [1:0]  fe_q;
  logic [1:0]  cr_code;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  ddm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .cr_code       (cr_code),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the files
  string       test;
  logic [31:0] scn [0:MAX_WORDS-1];
  logic [67:0] exp_beats [0:MAX_BEATS-1];
  logic [67:0] alt_beats [0:MAX_BEATS-1];

  int          lags;
  int          rst_release;
  int          preset_release;
  logic [31:0] gen [0:N_GEN-1];
  int          rx_mode;
  logic [31:0] rx_prob;
  logic [31:0] rx_seed;
  int          n_frames;
  int          frame_lo [0:MAX_FRAMES-1];
  logic [31:0] frame_flags [0:MAX_FRAMES-1];
  int          n_beats;
  int          n_actions;
  logic [31:0] act [0:MAX_ACTIONS-1][0:5];
  int          frame_beats;
  bit          loaded;
  bit          armed;           // outputs judged

  // counters
  int          cyc;
  int          errors;
  // +diff_lags: bin beats that differ are listed, and the run goes on to its end
  bit          diff_lags;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    $fatal(1, "BENCH FAIL");
  endtask

  // clocks
  real clk_period;
  real clk_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.4268;
    end
    clk_half = clk_period / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // generator (doc/verification.rst section 2)
  function automatic logic [31:0] hash32(input logic [31:0] v);
    logic [31:0] x;
    x = v;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int table_cos(input logic [3:0] k);
    int t [0:15] = '{3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3};
    return t[k];
  endfunction

  function automatic int table_sin(input logic [3:0] k);
    int t [0:15] = '{1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1};
    return t[k];
  endfunction

  function automatic logic [1:0] quantize(input int v, input int thresh);
    logic sign;
    logic mag;
    int a;
    sign = (v < 0);
    a = (v < 0) ? -v : v;
    mag = (a >= thresh);
    return {sign, mag};
  endfunction

  // pins from the generator's words
  function automatic logic [5:0] stimulus(input logic [31:0] g);
    logic [31:0] chip_len;
    logic [31:0] hc;
    logic [31:0] hd;
    logic [31:0] hn;
    logic [31:0] phase;
    logic        sign;
    logic        mag;
    int          s;
    int          ni;
    int          nq;
    int          vi;
    int          vq;
    int          amp;
    int          namp;
    chip_len = (gen[1] == 0) ? 32'd1 : gen[1];
    hc = hash32((g / chip_len) ^ gen[0]);
    sign = (gen[2] == 0) ? hc[0] : 1'b0;
    mag = (gen[3] == 0) ? 1'b0 : ((gen[3] == 1) ? 1'b1 : hc[1]);
    hd = hash32(((g - gen[4]) / chip_len) ^ gen[0]);
    s = ((gen[2] == 0) && hd[0]) ? -1 : 1;
    phase = gen[7] + g * gen[6];
    hn = hash32(g ^ gen[8]);
    amp = int'(gen[5]);
    namp = int'(gen[9]);
    ni = ((int'({24'd0, hn[7:0]}) - 128) * namp) >>> 7;
    nq = ((int'({24'd0, hn[15:8]}) - 128) * namp) >>> 7;
    vi = amp * s * table_cos(phase[31:28]) + ni;
    vq = amp * s * table_sin(phase[31:28]) + nq;
    return {quantize(vi, int'(gen[10])), quantize(vq, int'(gen[10])), sign, mag};
  endfunction

  // pins for the next rising edge
  logic [5:0] pins;
  always @(negedge clk) begin
    if (loaded) begin
      pins = stimulus(cyc + 1);
      fe_i = pins[5:4];
      fe_q = pins[3:2];
      cr_code = pins[1:0];
    end
  end

  // receiver
  int          beat_idx;        // next expected beat
  int          frame_idx;       // frame of the next expected beat
  int          frame_pos;       // position of the next expected beat in its frame
  int          frames_done;
  int          frame_end_cyc [0:MAX_FRAMES-1];
  int          frame_first_cyc [0:MAX_FRAMES-1];
  int          frame_lastbin_cyc [0:MAX_FRAMES-1];
  bit          prev_valid;
  bit          prev_ready;
  bit          prev_accept;
  bit          rst_n_prev;
  logic [65:0] prev_beat;
  bit          stall_seen;
  bit          shown;           // the next expected beat has been seen on the port
  // overrun frame, lag by lag
  bit          lag_match_with;
  bit          lag_match_without;
  bit          without_seen;
  int          split_lag;

  function automatic bit rx_ready_now(input bit valid);
    logic [31:0] h;
    case (rx_mode)
      RX_READY: return 1'b1;
      RX_RANDOM: begin
        h = hash32(cyc ^ rx_seed);
        return ({24'd0, h[7:0]} < rx_prob);
      end
      RX_AFTER_VALID: return valid && prev_valid && !prev_accept;
      default: return 1'b0;
    endcase
  endfunction

  task automatic check_beat(input logic [65:0] beat);
    logic [67:0] e;
    logic [67:0] a;
    bit          is_alt;
    int          lag;
    if (beat_idx >= n_beats) begin
      fail($sformatf("beat %0d: no beat expected (tdata %h tuser %b tlast %b)", beat_idx,
                     beat[63:0], beat[65], beat[64]));
    end
    e = exp_beats[beat_idx];
    // frame structure
    if (beat[65] != (frame_pos == 0)) begin
      fail($sformatf("frame %0d beat %0d: tuser %b", frame_idx, frame_pos, beat[65]));
    end
    if (beat[64] != (frame_pos == frame_beats - 1)) begin
      fail($sformatf("frame %0d beat %0d: tlast %b", frame_idx, frame_pos, beat[64]));
    end
    is_alt = frame_flags[frame_idx][0];
    if (!is_alt || frame_pos == frame_beats - 1) begin
      if (beat != e[65:0] && frame_pos == frame_beats - 1) begin
        fail($sformatf("frame %0d status beat: got %h tuser %b tlast %b, expected %h tuser %b tlast %b",
                       frame_idx, beat[63:0], beat[65], beat[64], e[63:0], e[65], e[64]));
      end
      if (beat != e[65:0] && diff_lags) begin
        errors++;
        $display("BENCH DIFF frame %0d lag %0d word %0d: got %h, expected %h", frame_idx, frame_pos / 16,
                 frame_pos % 16, beat[63:0], e[63:0]);
      end else if (beat != e[65:0]) begin
        fail($sformatf("frame %0d beat %0d (lag %0d word %0d): got %h tuser %b tlast %b, expected %h tuser %b tlast %b",
                       frame_idx, frame_pos, frame_pos / 16, frame_pos % 16, beat[63:0], beat[65], beat[64],
                       e[63:0], e[65], e[64]));
      end
    end else begin
      a = alt_beats[beat_idx];
      lag = frame_pos / 16;
      if (frame_pos % 16 == 0) begin
        lag_match_with = 1'b1;
        lag_match_without = 1'b1;
      end
      if (beat != e[65:0]) begin
        lag_match_with = 1'b0;
      end
      if (beat != a[65:0]) begin
        lag_match_without = 1'b0;
      end
      if (!lag_match_with && !lag_match_without) begin
        fail($sformatf("frame %0d lag %0d word %0d: %h matches neither the map with the integration (%h) nor without it (%h)",
                       frame_idx, lag, frame_pos % 16, beat[63:0], e[63:0], a[63:0]));
      end
      if (frame_pos % 16 == 15) begin
        if (lag_match_with && !lag_match_without && without_seen) begin
          fail($sformatf("frame %0d lag %0d has the lost integration after lag %0d lacked it", frame_idx, lag, split_lag));
        end
        if (lag_match_without && !lag_match_with && !without_seen) begin
          without_seen = 1'b1;
          split_lag = lag;
          $display("SPLIT_LAG %0d (frame %0d: lags %0d to %0d lack the lost integration)", lag, frame_idx, lag, lags - 1);
        end
      end
      if (frame_pos == frame_beats - 2 && !without_seen) begin
        fail($sformatf("frame %0d is marked overrun but no lag lacks the lost integration", frame_idx));
      end
    end
  endtask

  always @(negedge clk) begin
    logic [65:0] beat;
    bit          r;
    if (armed) begin
      beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      // beat held until taken; a clk reset drops it
      if (prev_valid && !prev_ready && rst_n && rst_n_prev) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its beat was accepted");
        end else if (beat != prev_beat) begin
          fail($sformatf("beat changed before it was accepted: %h -> %h", prev_beat, beat));
        end
      end
      if (m_axis_tvalid && !rst_n && !rst_n_prev) begin
        fail("m_axis_tvalid high during rst_n");
      end
      rst_n_prev = rst_n;
      if (m_axis_tvalid && !shown) begin
        shown = 1'b1;
        if (beat_idx < n_beats && frame_pos == 0) begin
          frame_first_cyc[frame_idx] = cyc;
          if (cyc < frame_lo[frame_idx]) begin
            fail($sformatf("frame %0d starts at cycle %0d, before its map exists (cycle %0d)", frame_idx, cyc,
                           frame_lo[frame_idx]));
          end
        end
        if (beat_idx < n_beats && frame_pos == frame_beats - 2) begin
          frame_lastbin_cyc[frame_idx] = cyc;
        end
      end
      r = rx_ready_now(m_axis_tvalid);
      m_axis_tready = r;
      if (m_axis_tvalid && !r) begin
        stall_seen = 1'b1;
      end
      if (m_axis_tvalid && r) begin
        check_beat(beat);
        beat_idx++;
        frame_pos++;
        shown = 1'b0;
        if (frame_pos == frame_beats) begin
          frame_end_cyc[frame_idx] = cyc + 1;
          frames_done++;
          frame_idx++;
          frame_pos = 0;
          without_seen = 1'b0;
        end
      end
      prev_valid = m_axis_tvalid;
      prev_ready = r;
      prev_accept = m_axis_tvalid && r;
      prev_beat = beat;
    end
  end

  // irq
  int irq_rise_cyc;
  bit irq_prev;
  always @(negedge clk) begin
    if (armed && irq && !irq_prev) begin
      irq_rise_cyc = cyc;
    end
    irq_prev = irq;
  end

  // APB
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    #5.0;
    rdata = prdata;
    err = pslverr;
    if (pready !== 1'b1) begin
      fail($sformatf("APB %s 0x%03h: pready is %b in the access phase", write ? "write" : "read", addr, pready));
    end
    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // loading
  task automatic load_files();
    int p;
    string path;
    path = {"tests/cases/", test, "/scenario.hex"};
    for (int i = 0; i < MAX_WORDS; i++) begin
      scn[i] = 32'hFFFFFFFF;
    end
    $readmemh(path, scn);
    if (scn[0] !== MAGIC) begin
      fail({"cannot read ", path});
    end
    p = 1;
    lags = int'(scn[p]);
    p++;
    rst_release = int'(scn[p]);
    p++;
    preset_release = int'(scn[p]);
    p++;
    if (scn[p] != N_GEN) begin
      fail("scenario: generator word count");
    end
    p++;
    for (int i = 0; i < N_GEN; i++) begin
      gen[i] = scn[p];
      p++;
    end
    rx_mode = int'(scn[p]);
    p++;
    rx_prob = scn[p];
    p++;
    rx_seed = scn[p];
    p++;
    n_frames = int'(scn[p]);
    p++;
    if (n_frames > MAX_FRAMES) begin
      fail("scenario: too many frames");
    end
    for (int i = 0; i < n_frames; i++) begin
      frame_lo[i] = int'(scn[p]);
      p++;
      frame_flags[i] = scn[p];
      p++;
    end
    n_beats = int'(scn[p]);
    p++;
    n_actions = int'(scn[p]);
    p++;
    if (n_actions > MAX_ACTIONS || n_beats > MAX_BEATS) begin
      fail("scenario: too many steps or beats");
    end
    for (int i = 0; i < n_actions; i++) begin
      for (int j = 0; j < 6; j++) begin
        act[i][j] = scn[p];
        p++;
      end
    end
    if (scn[p] !== END_MARK) begin
      fail("scenario: end mark missing");
    end
    frame_beats = lags * 16 + 1;
    if (n_beats != n_frames * frame_beats) begin
      fail("scenario: beat count is not frames x (LAGS x 16 + 1)");
    end
    path = {"tests/cases/", test, "/beats.hex"};
    for (int i = 0; i < MAX_BEATS; i++) begin
      exp_beats[i] = 68'hF_FFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(path, exp_beats);
    if (n_beats > 0 && (exp_beats[n_beats - 1] === 68'hF_FFFF_FFFF_FFFF_FFFF || exp_beats[n_beats - 1][64] !== 1'b1)) begin
      fail({"cannot read ", path});
    end
    for (int i = 0; i < n_frames; i++) begin
      if (frame_flags[i][0]) begin
        path = {"tests/cases/", test, "/alt.hex"};
        $readmemh(path, alt_beats);
        if (alt_beats[n_beats - 1][64] !== 1'b1) begin
          fail({"cannot read ", path});
        end
        break;
      end
    end
  endtask

  // peak bins of a tone run (DR-5)
  task automatic check_peaks();
    int          peak;
    int          best;
    logic [31:0] v;
    logic [31:0] vbest;
    logic [67:0] e;
    for (int f = 0; f < n_frames; f++) begin
      peak = int'(frame_flags[f][15:8]);
      if (peak != 255) begin
        for (int lag = 0; lag < lags; lag++) begin
          best = 0;
          vbest = 0;
          for (int b = 0; b < 32; b++) begin
            e = exp_beats[f * frame_beats + lag * 16 + b / 2];
            v = (b % 2 == 0) ? e[31:0] : e[63:32];
            if (v > vbest) begin
              vbest = v;
              best = b;
            end
          end
          if (best != peak) begin
            fail($sformatf("frame %0d lag %0d: peak in bin %0d, doc/interface.rst predicts bin %0d", f, lag, best, peak));
          end
        end
        $display("frame %0d: every lag peaks in bin %0d as predicted", f, peak);
      end
    end
  endtask

  // step execution
  task automatic wait_cycle(input int c);
    while (cyc < c) begin
      @(negedge clk);
    end
  endtask

  task automatic do_action(input int i);
    int          c;
    int          op;
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;
    logic [31:0] rdata;
    logic        err;
    c = int'(act[i][0]);
    op = int'(act[i][1]);
    a0 = act[i][2];
    a1 = act[i][3];
    a2 = act[i][4];
    a3 = act[i][5];
    wait_cycle(c);
    case (op)
      OP_WR: begin
        apb(1'b1, a0[11:0], a1, rdata, err);
        if (err !== a2[0]) begin
          fail($sformatf("APB write 0x%03h <- 0x%08h: pslverr %b, expected %b", a0[11:0], a1, err, a2[0]));
        end
      end
      OP_RD: begin
        apb(1'b0, a0[11:0], 32'd0, rdata, err);
        if (err !== a3[0]) begin
          fail($sformatf("APB read 0x%03h: pslverr %b, expected %b", a0[11:0], err, a3[0]));
        end
        if ((rdata & a2) !== (a1 & a2)) begin
          fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", a0[11:0], rdata, a1, a2));
        end
      end
      OP_RSTN: begin
        if (cyc != c) begin
          fail($sformatf("rst_n pulse due at cycle %0d is late", c));
        end
        rst_n = 1'b0;
        fork
          begin
            automatic int release_cycle = c + int'(a0);
            wait_cycle(release_cycle);
            rst_n = 1'b1;
          end
        join_none
      end
      OP_PRESETN: begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (int'(a0)) @(negedge pclk);
        presetn = 1'b1;
      end
      OP_PRESETN_HOLD: begin
        // presetn held low while the next steps go on
        fork
          begin
            automatic int low_cycles = int'(a0);
            @(negedge pclk);
            presetn = 1'b0;
            repeat (low_cycles) @(negedge pclk);
            presetn = 1'b1;
          end
        join_none
      end
      OP_TREADY: begin
        rx_mode = int'(a0);
        rx_prob = a1;
        rx_seed = a2;
        stall_seen = 1'b0;
      end
      OP_IRQ: begin
        if (irq !== a0[0]) begin
          fail($sformatf("irq is %b, expected %b", irq, a0[0]));
        end
      end
      OP_IRQ_AFTER: begin
        if (irq !== 1'b1) begin
          fail("irq is not high after the run's end");
        end
        if (int'(a0) >= frames_done) begin
          fail($sformatf("irq high before frame %0d was received", a0));
        end
        if (irq_rise_cyc < frame_end_cyc[a0]) begin
          fail($sformatf("irq rose at cycle %0d, before the last beat of frame %0d (cycle %0d)", irq_rise_cyc, a0,
                         frame_end_cyc[a0]));
        end
      end
      OP_FRAMES: begin
        if (frames_done != int'(a0) || frame_pos != 0) begin
          fail($sformatf("%0d frames and %0d beats of the next received, expected %0d frames", frames_done, frame_pos, a0));
        end
        if (m_axis_tvalid) begin
          fail($sformatf("a beat is offered after frame %0d, none expected yet", frames_done));
        end
      end
      OP_TVALID: begin
        if (m_axis_tvalid !== a0[0]) begin
          fail($sformatf("m_axis_tvalid is %b, expected %b", m_axis_tvalid, a0[0]));
        end
      end
      OP_STALLED: begin
        if (!stall_seen) begin
          fail("tvalid did not rise while tready was held low");
        end
      end
      OP_END: begin
        if (beat_idx != n_beats) begin
          fail($sformatf("%0d of %0d beats received", beat_idx, n_beats));
        end
      end
      default: fail($sformatf("scenario: unknown step %0d", op));
    endcase
  endtask

  // main
  initial begin
    int last_cycle;
    // Both resets start high and fall together at 40 ns, so that every asynchronous
    // reset sees a falling edge, also on registers whose gated clock does not run.
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    m_axis_tready = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    cr_code = 2'b00;
    cyc = 0;
    errors = 0;
    loaded = 1'b0;
    armed = 1'b0;
    beat_idx = 0;
    frame_idx = 0;
    frame_pos = 0;
    frames_done = 0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_accept = 1'b0;
    rst_n_prev = 1'b0;
    stall_seen = 1'b0;
    shown = 1'b0;
    without_seen = 1'b0;
    split_lag = -1;
    irq_rise_cyc = 0;
    irq_prev = 1'b0;
    diff_lags = $test$plusargs("diff_lags");
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME");
    end
    load_files();
    pins = stimulus(1);
    fe_i = pins[5:4];
    fe_q = pins[3:2];
    cr_code = pins[1:0];
    loaded = 1'b1;
    #40.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    armed = 1'b1;
    last_cycle = int'(act[n_actions - 1][0]);
    $display("bench run %s: LAGS %0d, %0d frames, %0d beats, %0d steps, %0d cycles, clk %0.4f ns",
             test, lags, n_frames, n_beats, n_actions, last_cycle, clk_period);
    // reset releases
    fork
      begin
        wait_cycle(rst_release);
        rst_n = 1'b1;
      end
      begin
        wait_cycle(preset_release);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    for (int i = 0; i < n_actions; i++) begin
      do_action(i);
    end
    check_peaks();
    if (test == "workload" || test == "l64_workload") begin
      $display("FIGURE drain_cycles %0d", frame_lastbin_cyc[0] - frame_first_cyc[0] + DRAIN_FRONT + DRAIN_BACK);
    end
    if (errors == 0) begin
      $display("%0d frames, %0d beats compared bit for bit, %0d steps", frames_done, beat_idx, n_actions);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d beats differ", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1.0;
    wait (loaded);
    wait_cycle(int'(act[n_actions - 1][0]) + 1000);
    fail("watchdog: the run did not reach its end");
  end

endmodule
