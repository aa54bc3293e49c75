// ----------------------------------------------------------------------------
// rtl/ddm_apb.v: APB register file and interrupt
// ----------------------------------------------------------------------------
// Stepping lp (define DDM_LP) has stepping m2's function (doc/plan.rst, section 16).
`ifdef DDM_LP
`ifndef DDM_M2
`define DDM_M2
`endif
`endif
// Stepping m2 (define DDM_M2) implies stepping m1's function (doc/interface.rst,
// section 7).
`ifdef DDM_M2
`ifndef DDM_M1
`define DDM_M1
`endif
`endif
module ddm_apb #(
  parameter LAGS = 64
) (
  input  wire        pclk,
  input  wire        rst_pclk_n,
  input  wire        scan_en,
  // APB slave
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output wire        irq,
  // to ddm_cdc
  output wire        cmd_start_wr,
  output wire        cmd_stop_wr,
  output wire        apply_wr,
  output wire [15:0] app_seq,
  output wire [31:0] app_freq,
  output wire [31:0] app_phase,
  output wire [12:0] app_sublen,
  output wire [15:0] app_nint,
  output wire [4:0]  app_pshift,
  // from ddm_cdc
  input  wire        cmd_pending,
  input  wire        apply_pending,
  input  wire [5:0]  ev_set,
`ifdef DDM_M2
  input  wire        clk_up,
`endif
  input  wire        running_s
);

  // word indices
  localparam [3:0] R_ID = 4'd0;
  localparam [3:0] R_CTRL = 4'd1;
  localparam [3:0] R_STATUS = 4'd2;
  localparam [3:0] R_CFG_SEQ = 4'd3;
  localparam [3:0] R_NCO_FREQ = 4'd4;
  localparam [3:0] R_NCO_PHASE = 4'd5;
  localparam [3:0] R_SUBLEN = 4'd6;
  localparam [3:0] R_NINT = 4'd7;
  localparam [3:0] R_PSHIFT = 4'd8;
  localparam [3:0] R_APPLIED_SEQ = 4'd9;

  localparam [7:0] LAGS_BYTE = LAGS;
  // Version byte of ID: 0x01 for the first stepping, 0x02 for stepping m1
  // (define DDM_M1), 0x03 for stepping m2 (define DDM_M2; doc/interface.rst,
  // section 7).
`ifdef DDM_M2
  localparam [7:0] VERSION = 8'h03;
`elsif DDM_M1
  localparam [7:0] VERSION = 8'h02;
`else
  localparam [7:0] VERSION = 8'h01;
`endif
  localparam [31:0] ID_VALUE = {16'hDD4D, LAGS_BYTE, VERSION};

  // setup phase: decode, checks
  wire        setup;
  wire [3:0]  idx;
  wire        in_map;
  wire        sublen_ok;
  wire        bad_write;
  wire        err_static;
  wire        want_cmd;
  wire        want_apply;

  assign setup = psel & ~penable;
  assign idx = paddr[5:2];
  assign in_map = (paddr[11:6] == 6'd0) & (idx <= R_APPLIED_SEQ);
  assign sublen_ok = (pwdata[12:0] >= 13'd128) & (pwdata[12:0] <= 13'd4096);
  assign bad_write = (idx == R_ID)
                   | (idx == R_APPLIED_SEQ)
                   | ((idx == R_SUBLEN) & ~sublen_ok)
                   | ((idx == R_NINT) & (pwdata[15:0] == 16'd0))
                   | ((idx == R_CTRL) & pwdata[0] & pwdata[1]);
  assign err_static = ~in_map | (pwrite & bad_write);
  assign want_cmd = pwrite & in_map & (idx == R_CTRL) & (pwdata[0] | pwdata[1]);
  assign want_apply = pwrite & in_map & (idx == R_CTRL) & pwdata[2];

  reg        acc_q;
  reg        wr_q;
  reg [3:0]  idx_q;
  reg        err_q;
  reg        want_cmd_q;
  reg        want_apply_q;

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      acc_q <= 1'b0;
      wr_q <= 1'b0;
      idx_q <= 4'd0;
      err_q <= 1'b0;
      want_cmd_q <= 1'b0;
      want_apply_q <= 1'b0;
    end else begin
      acc_q <= setup;
      if (setup) begin
        wr_q <= pwrite;
        idx_q <= idx;
        err_q <= err_static;
        want_cmd_q <= want_cmd;
        want_apply_q <= want_apply;
      end
    end
  end

  // access phase: strobes
  wire err;
  wire wr_ok;
  wire wr_ctrl;
  wire wr_status;
  wire wr_seq;
  wire wr_freq;
  wire wr_phase;
  wire wr_sublen;
  wire wr_nint;
  wire wr_pshift;

`ifdef DDM_M2
  // Stepping m2 (erratum E2): a START or STOP is refused while the clk domain is
  // held by its reset or its copy clk_up is not yet rebuilt, and an access phase
  // whose setup phase fell while this block was held by its reset (acc_q 0)
  // completes with PSLVERR and no effect (doc/interface.rst, section 6.1).
  assign err = err_q | (want_cmd_q & (cmd_pending | ~clk_up)) | (want_apply_q & apply_pending);
  assign pslverr = (acc_q & err) | (psel & penable & ~acc_q);
`else
  assign err = err_q | (want_cmd_q & cmd_pending) | (want_apply_q & apply_pending);
  assign pslverr = acc_q & err;
`endif
  assign pready = 1'b1;
  assign wr_ok = acc_q & wr_q & psel & penable & ~err;
  assign wr_ctrl = wr_ok & (idx_q == R_CTRL);
  assign wr_status = wr_ok & (idx_q == R_STATUS);
  assign wr_seq = wr_ok & (idx_q == R_CFG_SEQ);
  assign wr_freq = wr_ok & (idx_q == R_NCO_FREQ);
  assign wr_phase = wr_ok & (idx_q == R_NCO_PHASE);
  assign wr_sublen = wr_ok & (idx_q == R_SUBLEN);
  assign wr_nint = wr_ok & (idx_q == R_NINT);
  assign wr_pshift = wr_ok & (idx_q == R_PSHIFT);

  assign cmd_start_wr = wr_ctrl & pwdata[0];
  assign cmd_stop_wr = wr_ctrl & pwdata[1];
  assign apply_wr = wr_ctrl & pwdata[2];

  // CTRL interrupt enables
  reg [3:0] ie;

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      ie <= 4'd0;
    end else if (wr_ctrl) begin
      ie <= pwdata[11:8];
    end
  end

`ifdef DDM_M1
  // CTRL bit 12, IE_BINSAT (stepping m1): set by an accepted CTRL write alone, as
  // the other enables; a write refused with PSLVERR leaves it as it was.
  reg ie_binsat;

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      ie_binsat <= 1'b0;
    end else if (wr_ctrl) begin
      ie_binsat <= pwdata[12];
    end
  end

`endif
  // STATUS sticky events
  reg  [5:0] sticky;
  wire [5:0] clear;

  assign clear = wr_status ? pwdata[13:8] : 6'd0;

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~clear) | ev_set;
    end
  end

  // interrupt, registered
  reg  irq_q;
  wire irq_next;

`ifdef DDM_M1
  // Stepping m1 adds BIN_SAT (sticky[4]) with IE_BINSAT; IE_SAT keeps its meaning.
  assign irq_next = (sticky[0] & ie[0])
                  | (sticky[1] & ie[1])
                  | ((sticky[2] | sticky[3] | sticky[4]) & ie[2])
                  | (sticky[5] & ie[3])
                  | (sticky[4] & ie_binsat);
`else
  assign irq_next = (sticky[0] & ie[0])
                  | (sticky[1] & ie[1])
                  | ((sticky[2] | sticky[3] | sticky[4]) & ie[2])
                  | (sticky[5] & ie[3]);
`endif

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_next;
    end
  end

  assign irq = irq_q;

  // configuration shadows
  wire        gclk_seq;
  wire        gclk_freq;
  wire        gclk_phase;
  wire        gclk_sublen;
  wire        gclk_nint;
  wire        gclk_pshift;
  reg  [15:0] sh_seq;
  reg  [31:0] sh_freq;
  reg  [31:0] sh_phase;
  reg  [12:0] sh_sublen;
  reg  [15:0] sh_nint;
  reg  [4:0]  sh_pshift;

  ddm_clock_gate u_cg_seq (
    .clk     (pclk),
    .en      (wr_seq),
    .test_en (scan_en),
    .gclk    (gclk_seq)
  );

  ddm_clock_gate u_cg_freq (
    .clk     (pclk),
    .en      (wr_freq),
    .test_en (scan_en),
    .gclk    (gclk_freq)
  );

  ddm_clock_gate u_cg_phase (
    .clk     (pclk),
    .en      (wr_phase),
    .test_en (scan_en),
    .gclk    (gclk_phase)
  );

  ddm_clock_gate u_cg_sublen (
    .clk     (pclk),
    .en      (wr_sublen),
    .test_en (scan_en),
    .gclk    (gclk_sublen)
  );

  ddm_clock_gate u_cg_nint (
    .clk     (pclk),
    .en      (wr_nint),
    .test_en (scan_en),
    .gclk    (gclk_nint)
  );

  ddm_clock_gate u_cg_pshift (
    .clk     (pclk),
    .en      (wr_pshift),
    .test_en (scan_en),
    .gclk    (gclk_pshift)
  );

  always @(posedge gclk_seq or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_seq <= 16'd0;
    end else begin
      sh_seq <= pwdata[15:0];
    end
  end

  always @(posedge gclk_freq or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_freq <= 32'd0;
    end else begin
      sh_freq <= pwdata;
    end
  end

  always @(posedge gclk_phase or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_phase <= 32'd0;
    end else begin
      sh_phase <= pwdata;
    end
  end

  always @(posedge gclk_sublen or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_sublen <= 13'd4096;
    end else begin
      sh_sublen <= pwdata[12:0];
    end
  end

  always @(posedge gclk_nint or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_nint <= 16'd1;
    end else begin
      sh_nint <= pwdata[15:0];
    end
  end

  always @(posedge gclk_pshift or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      sh_pshift <= 5'd0;
    end else begin
      sh_pshift <= pwdata[4:0];
    end
  end

  // Applied copy. It crosses to clk as held data: an APPLY is refused while a
  // bundle is in flight, so it is stable during every transfer.
  wire        gclk_applied;
  reg  [15:0] ap_seq;
  reg  [31:0] ap_freq;
  reg  [31:0] ap_phase;
  reg  [12:0] ap_sublen;
  reg  [15:0] ap_nint;
  reg  [4:0]  ap_pshift;

  ddm_clock_gate u_cg_applied (
    .clk     (pclk),
    .en      (apply_wr),
    .test_en (scan_en),
    .gclk    (gclk_applied)
  );

  always @(posedge gclk_applied or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      ap_seq <= 16'd0;
      ap_freq <= 32'd0;
      ap_phase <= 32'd0;
      ap_sublen <= 13'd4096;
      ap_nint <= 16'd1;
      ap_pshift <= 5'd0;
    end else begin
      ap_seq <= sh_seq;
      ap_freq <= sh_freq;
      ap_phase <= sh_phase;
      ap_sublen <= sh_sublen;
      ap_nint <= sh_nint;
      ap_pshift <= sh_pshift;
    end
  end

  assign app_seq = ap_seq;
  assign app_freq = ap_freq;
  assign app_phase = ap_phase;
  assign app_sublen = ap_sublen;
  assign app_nint = ap_nint;
  assign app_pshift = ap_pshift;

  // read data, setup phase
  reg  [31:0] rd_value;
  reg  [31:0] prdata_q;

  always @(*) begin
    case (idx)
      R_ID: rd_value = ID_VALUE;
`ifdef DDM_M1
      R_CTRL: rd_value = {19'd0, ie_binsat, ie, 8'd0};
`else
      R_CTRL: rd_value = {20'd0, ie, 8'd0};
`endif
      R_STATUS: rd_value = {18'd0, sticky, 5'd0, cmd_pending, apply_pending, running_s};
      R_CFG_SEQ: rd_value = {16'd0, sh_seq};
      R_NCO_FREQ: rd_value = sh_freq;
      R_NCO_PHASE: rd_value = sh_phase;
      R_SUBLEN: rd_value = {19'd0, sh_sublen};
      R_NINT: rd_value = {16'd0, sh_nint};
      R_PSHIFT: rd_value = {27'd0, sh_pshift};
      R_APPLIED_SEQ: rd_value = {16'd0, ap_seq};
      default: rd_value = 32'd0;
    endcase
  end

  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      prdata_q <= 32'd0;
    end else if (setup & ~pwrite) begin
      prdata_q <= in_map ? rd_value : 32'd0;
    end
  end

  assign prdata = prdata_q;

endmodule
