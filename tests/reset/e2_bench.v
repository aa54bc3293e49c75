// -----------------------------------------------------------------------------
// tests/reset/e2_bench.v: APB transfers and commands around each reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module e2_bench;

  // clocks
  localparam real CLK_HALF_NS = 4.2134;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real CLK_PERIOD_NS = 2.0 * CLK_HALF_NS;
  localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;
  localparam real CLK_EDGE0_NS = CLK_HALF_NS;
  localparam real PCLK_EDGE0_NS = PCLK_PHASE_NS + PCLK_HALF_NS;
  // Reset edges keep this far from every rising clock edge, and the clk synchronizer's
  // release this far from the pclk edge that samples it, so that the simulation
  // decides no race that a synchronizer decides by metastability.
  localparam real EDGE_GUARD_NS = 0.25;
  localparam real RELEASE_GUARD_NS = 0.5;

  // registers
  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_CTRL = 12'h004;
  localparam [11:0] A_STATUS = 12'h008;
  localparam [11:0] A_SUBLEN = 12'h018;
  localparam [31:0] C_START = 32'h0000_0001;
  localparam [31:0] C_STOP = 32'h0000_0002;
  localparam [31:0] C_APPLY = 32'h0000_0004;
  localparam [31:0] S_STICKY = 32'h0000_3F00;
  localparam integer S_RUNNING = 0;
  localparam integer S_CMD_PENDING = 2;

  // values before each case, and those written by it
  localparam [31:0] CTRL_BEFORE = 32'h0000_1500;
  localparam [31:0] CTRL_WRITTEN = 32'h0000_0A00;
  localparam [31:0] SUBLEN_BEFORE = 32'd128;
  localparam [31:0] SUBLEN_WRITTEN = 32'd256;

  // reset lengths: the minimum lengths, and presetn once well beyond a microsecond
  localparam real RSTN_NS = 80.0;
  localparam real PRESETN_NS = 20.0;
  localparam real BOTH_NS = 20.0;
  localparam real LONG_NS = 1200.0;
  // rst_n in the cases of commands that end at the first or second edge after its fall
  localparam real FALL_NS = 400.0;

  // kinds, transfers
  localparam integer K_PRESETN = 0;
  localparam integer K_RSTN = 1;
  localparam integer K_BOTH = 2;
  localparam integer T_RID = 0;
  localparam integer T_RCTRL = 1;
  localparam integer T_RSTATUS = 2;
  localparam integer T_RSUBLEN = 3;
  localparam integer T_WSUBLEN = 4;
  localparam integer T_WCTRL = 5;
  localparam integer T_START = 6;
  localparam integer T_STOP = 7;
  localparam integer T_START_APPLY = 8;
  localparam integer TYPES = 8;
  // The clk side takes a command at this clk edge after the pclk edge that ends its
  // write: two synchronizer stages, the step into CHECK, three CHECK cycles and VALID.
  localparam integer TAKE_EDGES = 7;

  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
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
    .fe_i          (2'd0),
    .fe_q          (2'd0),
    .cr_code       (2'd0),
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
  // Edge counts and probes
  // -------------------------------------------------------------------------
  integer pclk_edges;
  integer clk_edges;
  integer fall_pclk;
  integer rise_pclk;
  integer fall_clk;
  real    fall_time;
  real    rise_time;
  integer errors;

  initial begin
    pclk_edges = 0;
    clk_edges = 0;
    errors = 0;
  end

  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  // The clk edge at which a command reaches the run control, seen inside the
  // crossing: used only to tell a command taken before rst_n fell from one cleared.
  integer take_clk;
  real    take_at;

  // The simulator rounds the clk half period to its 1 ps step, so clk edges are
  // predicted from the last one seen and the period seen, not from the nominal period.
  real clk_last;
  real clk_period;

  initial begin
    clk_last = CLK_EDGE0_NS;
    clk_period = CLK_PERIOD_NS;
  end

  always @(posedge clk) begin
    if (clk_edges > 0) begin
      clk_period = $realtime - clk_last;
    end
    clk_last = $realtime;
    clk_edges = clk_edges + 1;
    if (dut.u_cdc.cmd_start === 1'b1 || dut.u_cdc.cmd_stop === 1'b1) begin
      take_clk = clk_edges;
      take_at = $realtime;
    end
  end

  // -------------------------------------------------------------------------
  // Times of clock edges
  // -------------------------------------------------------------------------
  function real next_edge;
    input real t;
    input real first;
    input real period;
    real n;
    begin
      n = $ceil((t - first) / period);
      if (first + n * period <= t) begin
        n = n + 1.0;
      end
      next_edge = first + n * period;
    end
  endfunction

  function real next_clk;
    input real t;
    begin
      next_clk = next_edge(t, clk_last, clk_period);
    end
  endfunction

  function real next_pclk;
    input real t;
    begin
      next_pclk = next_edge(t, PCLK_EDGE0_NS, PCLK_PERIOD_NS);
    end
  endfunction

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

  // The clk reset synchronizer releases at the second clk edge after rst_n rises; the
  // pclk side's copy takes it at the first pclk edge after that.
  function real clk_release;
    input real rise;
    begin
      clk_release = next_clk(next_clk(rise));
    end
  endfunction

  function release_late;
    input real rise;
    begin
      release_late = clk_release(rise) > next_pclk(rise);
    end
  endfunction

  function release_near;
    input real rise;
    real gap;
    begin
      gap = clk_release(rise) - next_pclk(rise);
      release_near = (gap < RELEASE_GUARD_NS) && (gap > -RELEASE_GUARD_NS);
    end
  endfunction

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  // One transfer, its setup phase driven from now and sampled at the next rising
  // edge of pclk. Returns the values at the end edge, which the reset edges keep clear
  // of, and the count of that edge.
  task apb_go;
    input         write;
    input  [11:0] addr;
    input  [31:0] data;
    output [31:0] rdata;
    output        err;
    output        ready;
    output integer end_edge;
    begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = addr;
      pwdata = data;
      @(posedge pclk);
      #(1.0);
      penable = 1'b1;
      @(negedge pclk);
      #(PCLK_HALF_NS - 0.1);
      rdata = prdata;
      err = pslverr;
      ready = pready;
      end_edge = pclk_edges + 1;
      @(posedge pclk);
      #(1.0);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  // a transfer outside the cases: it must be served
  task apb_plain;
    input         write;
    input  [11:0] addr;
    input  [31:0] data;
    output [31:0] rdata;
    reg           err;
    reg           ready;
    integer       end_edge;
    begin
      @(negedge pclk);
      apb_go(write, addr, data, rdata, err, ready, end_edge);
      if (err !== 1'b0 || ready !== 1'b1) begin
        errors = errors + 1;
        $display("E2_FAIL at %0.3f ns: %0s 0x%03h outside the cases: PSLVERR %b, PREADY %b", $realtime,
                 write ? "write to" : "read of", addr, err, ready);
      end
    end
  endtask

  task read_status;
    output [31:0] status;
    begin
      apb_plain(1'b0, A_STATUS, 32'd0, status);
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  task pulse;
    input integer kind;
    input real    len;
    begin
      fall_time = $realtime;
      fall_pclk = pclk_edges;
      fall_clk = clk_edges;
      if (kind != K_PRESETN) begin
        rst_n = 1'b0;
      end
      if (kind != K_RSTN) begin
        presetn = 1'b0;
      end
      #(len);
      rst_n = 1'b1;
      presetn = 1'b1;
      rise_time = $realtime;
      rise_pclk = pclk_edges;
    end
  endtask

  // -------------------------------------------------------------------------
  // State before each case: the shadow and CTRL values known, no event, no command;
  // running for presetn alone, so that RUNNING's copy has something to rebuild.
  // -------------------------------------------------------------------------
  task prepare;
    input integer kind;
    reg   [31:0] status;
    integer      n;
    begin
      apb_plain(1'b1, A_CTRL, CTRL_BEFORE, status);
      apb_plain(1'b1, A_SUBLEN, SUBLEN_BEFORE, status);
      apb_plain(1'b1, A_STATUS, S_STICKY, status);
      read_status(status);
      n = 0;
      while (status[S_CMD_PENDING] && n < 40) begin
        read_status(status);
        n = n + 1;
      end
      if ((kind == K_PRESETN) && !status[S_RUNNING]) begin
        apb_plain(1'b1, A_CTRL, CTRL_BEFORE | C_START, status);
        n = 0;
        read_status(status);
        while ((!status[S_RUNNING] || status[S_CMD_PENDING]) && n < 40) begin
          read_status(status);
          n = n + 1;
        end
      end
      if (status[S_CMD_PENDING] || ((kind == K_PRESETN) && !status[S_RUNNING])) begin
        errors = errors + 1;
        $display("E2_FAIL at %0.3f ns: no known state before a case, STATUS %h", $realtime, status);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // One case: the reset of the kind falls between pclk edges f0 and f1 at the phase,
  // and the transfer's setup phase is sampled at edge f0 + setup. After the end edge a
  // command is followed by four STATUS reads, then all settles and the registers are
  // read back. One line gives what was seen.
  // -------------------------------------------------------------------------
  integer case_id;
  string  kind_names [0:2];
  string  type_names [0:8];

  task run_case;
    input integer kind;
    input integer ttype;
    input integer setup;
    input real    phase;
    input real    len;
    input string  label;
    real       f0;
    real       fall_at;
    real       start_at;
    reg        write;
    reg [11:0] addr;
    reg [31:0] data;
    reg [31:0] rdata;
    reg        err;
    reg        ready;
    reg        read_err;
    reg        read_ready;
    integer    end_edge;
    reg [31:0] status;
    reg [31:0] ctrl;
    reg [31:0] sublen;
    reg [3:0]  cmd_seen;
    reg [31:0] first_status;
    integer    cmd_edge [0:3];
    integer    i;
    integer    late;
    integer    predicted;
    real       end_time;
    real       take_time;
    integer    latency;
    begin
      prepare(kind);
      case (ttype)
        T_RID: begin write = 1'b0; addr = A_ID; data = 32'd0; end
        T_RCTRL: begin write = 1'b0; addr = A_CTRL; data = 32'd0; end
        T_RSTATUS: begin write = 1'b0; addr = A_STATUS; data = 32'd0; end
        T_RSUBLEN: begin write = 1'b0; addr = A_SUBLEN; data = 32'd0; end
        T_WSUBLEN: begin write = 1'b1; addr = A_SUBLEN; data = SUBLEN_WRITTEN; end
        T_WCTRL: begin write = 1'b1; addr = A_CTRL; data = CTRL_WRITTEN; end
        T_START: begin write = 1'b1; addr = A_CTRL; data = CTRL_WRITTEN | C_START; end
        T_STOP: begin write = 1'b1; addr = A_CTRL; data = CTRL_WRITTEN | C_STOP; end
        default: begin write = 1'b1; addr = A_CTRL; data = CTRL_WRITTEN | C_START | C_APPLY; end
      endcase

      // edge f0 at least five cycles ahead, and a fall clear of every edge
      f0 = next_pclk($realtime + 5.0 * PCLK_PERIOD_NS);
      fall_at = f0 + phase;
      while (near_edge(fall_at) || near_edge(fall_at + len) || (kind != K_PRESETN && release_near(fall_at + len))) begin
        fall_at = fall_at + 0.1;
      end
      start_at = f0 + setup * PCLK_PERIOD_NS - PCLK_HALF_NS;
      late = (kind != K_PRESETN) && release_late(fall_at + len);

      cmd_seen = 4'd0;
      first_status = 32'd0;
      for (i = 0; i < 4; i = i + 1) begin
        cmd_edge[i] = 0;
      end
      take_clk = -1;
      fork
        begin
          #(fall_at - $realtime);
          pulse(kind, len);
        end
        begin
          #(start_at - $realtime);
          apb_go(write, addr, data, rdata, err, ready, end_edge);
          if (ttype >= T_START) begin
            for (i = 0; i < 4; i = i + 1) begin
              #(1.0);
              apb_go(1'b0, A_STATUS, 32'd0, status, read_err, read_ready, cmd_edge[i]);
              if (i == 0) begin
                first_status = status;
              end
              cmd_seen[i] = status[S_CMD_PENDING];
              if (read_err !== 1'b0 || read_ready !== 1'b1) begin
                cmd_seen[i] = 1'bx;
              end
            end
          end
        end
      join
      // the pclk side fully rebuilt, the command over, then the read-back
      repeat (40) @(posedge pclk);
      read_status(status);
      apb_plain(1'b0, A_CTRL, 32'd0, ctrl);
      apb_plain(1'b0, A_SUBLEN, 32'd0, sublen);

      // A command is taken before the fall when the clk edge that takes it comes
      // first; the prediction counts clk edges from the end edge.
      end_time = PCLK_EDGE0_NS + (end_edge - 1) * PCLK_PERIOD_NS;
      take_time = next_clk(end_time) + (TAKE_EDGES - 1) * clk_period;
      predicted = take_time < fall_time;
      latency = -1;
      if (take_clk >= 0) begin
        latency = $rtoi((take_at - next_clk(end_time)) / clk_period + 0.5) + 1;
      end

      $display("E2_CASE id=%0d label=%0s kind=%0s type=%0s ef=%0d er=%0d late=%0d len=%0.1f pslverr=%b pready=%b rdata=%h status=%h ctrl=%h sublen=%h first=%h cmd=%b%b%b%b cmdef=%0d,%0d,%0d,%0d taken=%0d before_fall=%0d predicted=%0d latency=%0d",
               case_id, label, kind_names[kind], type_names[ttype], end_edge - fall_pclk, end_edge - rise_pclk, late, len,
               err, ready, rdata, status, ctrl, sublen, first_status, cmd_seen[0], cmd_seen[1], cmd_seen[2], cmd_seen[3],
               cmd_edge[0] - fall_pclk, cmd_edge[1] - fall_pclk, cmd_edge[2] - fall_pclk, cmd_edge[3] - fall_pclk,
               take_clk >= 0, take_clk >= 0 && take_clk <= fall_clk, predicted, latency);
      case_id = case_id + 1;
    end
  endtask

  // presetn held low well beyond a microsecond, with transfers started inside it
  task long_presetn;
    reg   [31:0] rdata;
    reg          err;
    reg          ready;
    integer      end_edge;
    integer      i;
    reg   [31:0] status;
    reg   [31:0] ctrl;
    reg   [31:0] sublen;
    begin
      prepare(K_PRESETN);
      @(negedge pclk);
      #(3.0);
      fork
        pulse(K_PRESETN, LONG_NS);
        begin
          #(500.0);
          for (i = 0; i < 4; i = i + 1) begin
            @(negedge pclk);
            case (i)
              0: apb_go(1'b0, A_ID, 32'd0, rdata, err, ready, end_edge);
              1: apb_go(1'b1, A_SUBLEN, SUBLEN_WRITTEN, rdata, err, ready, end_edge);
              2: apb_go(1'b1, A_CTRL, CTRL_WRITTEN | C_START, rdata, err, ready, end_edge);
              default: apb_go(1'b0, A_STATUS, 32'd0, rdata, err, ready, end_edge);
            endcase
            $display("E2_LONG id=%0d index=%0d low=%0.1f ns pslverr=%b pready=%b rdata=%h", case_id, i,
                     $realtime - fall_time, err, ready, rdata);
          end
        end
      join
      repeat (40) @(posedge pclk);
      read_status(status);
      apb_plain(1'b0, A_CTRL, 32'd0, ctrl);
      apb_plain(1'b0, A_SUBLEN, 32'd0, sublen);
      $display("E2_LONG id=%0d after len=%0.1f status=%h ctrl=%h sublen=%h", case_id, LONG_NS, status, ctrl, sublen);
      case_id = case_id + 1;
    end
  endtask

  // -------------------------------------------------------------------------
  // Main. Every case of every kind is numbered; a part runs every parts-th one.
  // -------------------------------------------------------------------------
  integer part;
  integer parts;
  integer planned;
  integer run_count;
  integer kind;
  integer ttype;
  integer setup;
  integer last;
  integer pass_index;
  real    phase;
  reg [31:0] id_value;
  integer version;

  initial begin
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("parts=%d", parts)) parts = 1;
    if (!$value$plusargs("version=%d", version)) version = 3;
    kind_names[K_PRESETN] = "presetn";
    kind_names[K_RSTN] = "rst_n";
    kind_names[K_BOTH] = "both";
    type_names[T_RID] = "read_id";
    type_names[T_RCTRL] = "read_ctrl";
    type_names[T_RSTATUS] = "read_status";
    type_names[T_RSUBLEN] = "read_sublen";
    type_names[T_WSUBLEN] = "write_sublen";
    type_names[T_WCTRL] = "write_ctrl";
    type_names[T_START] = "start";
    type_names[T_STOP] = "stop";
    type_names[T_START_APPLY] = "start_apply";
    case_id = 0;

    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;

    // power-up reset, both synchronizers taking it
    #(45.0);
    pulse(K_BOTH, 200.0);
    repeat (8) @(posedge pclk);
    apb_plain(1'b0, A_ID, 32'd0, id_value);
    $display("E2_ID %h version %0d", id_value, version);
    if (id_value[31:16] !== 16'hDD4D || id_value[7:0] !== version[7:0]) begin
      $display("E2_FAIL the ID %h is not that of version %0d", id_value, version);
      $display("E2_SUMMARY part %0d of %0d: 0 cases of 0 planned, 1 errors", part, parts);
      $finish;
    end

    // Cases. presetn and both: setup edges f0 (a transfer in flight at the fall) to
    // four edges after the rise. rst_n: end edges from four before the fall to five
    // after the rise, at a phase whose clk release comes before the first pclk edge
    // after the rise and at one whose release comes after it.
    planned = 0;
    run_count = 0;
    for (pass_index = 0; pass_index < 4; pass_index = pass_index + 1) begin
      kind = pass_index == 0 ? K_PRESETN : (pass_index == 3 ? K_BOTH : K_RSTN);
      phase = pass_index == 2 ? 14.5 : 3.5;
      last = kind == K_RSTN ? 10 : 6;
      for (setup = (kind == K_RSTN ? -4 : 0); setup <= last; setup = setup + 1) begin
        for (ttype = 0; ttype < TYPES; ttype = ttype + 1) begin
          if (planned % parts == part) begin
            run_case(kind, ttype, setup, phase, kind == K_RSTN ? RSTN_NS : (kind == K_BOTH ? BOTH_NS : PRESETN_NS),
                     "sweep");
            run_count = run_count + 1;
          end
          planned = planned + 1;
        end
      end
    end

    // START and STOP whose access phase ends at the first or the second pclk edge after
    // rst_n falls, the fall early (1.5 ns after a pclk edge) and late (1.5 ns before
    // one) in its pclk cycle, rst_n held 400 ns
    for (pass_index = 0; pass_index < 8; pass_index = pass_index + 1) begin
      if (planned % parts == part) begin
        run_case(K_RSTN, pass_index % 2 == 0 ? T_START : T_STOP, (pass_index / 2) % 2,
                 pass_index < 4 ? 1.5 : PCLK_PERIOD_NS - 1.5, FALL_NS, "fall");
        run_count = run_count + 1;
      end
      planned = planned + 1;
    end

    // START with APPLY in the refusal window after rst_n falls, and in the first cycle
    // after presetn's recovery
    if (planned % parts == part) begin
      run_case(K_RSTN, T_START_APPLY, 4, 3.5, RSTN_NS, "apply");
      run_count = run_count + 1;
    end
    planned = planned + 1;
    if (planned % parts == part) begin
      run_case(K_PRESETN, T_START_APPLY, 4, 3.5, PRESETN_NS, "apply");
      run_count = run_count + 1;
    end
    planned = planned + 1;

    if (planned % parts == part) begin
      long_presetn;
      run_count = run_count + 1;
    end
    planned = planned + 1;

    $display("E2_SUMMARY part %0d of %0d: %0d cases of %0d planned, %0d errors", part, parts, run_count, planned, errors);
    $finish;
  end

endmodule
