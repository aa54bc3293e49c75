// ----------------------------------------------------------------------------
// rtl/ddm_cdc.v: crossings between the APB and sample clocks
// ----------------------------------------------------------------------------
// Stepping lp (define DDM_LP) has stepping m2's function (doc/plan.rst, section 16).
`ifdef DDM_LP
`ifndef DDM_M2
`define DDM_M2
`endif
`endif
module ddm_cdc (
  // pclk side
  input  wire        pclk,
  input  wire        rst_pclk_n,
  input  wire        cmd_start_wr,
  input  wire        cmd_stop_wr,
  input  wire        apply_wr,
  input  wire [15:0] app_seq,
  input  wire [31:0] app_freq,
  input  wire [31:0] app_phase,
  input  wire [12:0] app_sublen,
  input  wire [15:0] app_nint,
  input  wire [4:0]  app_pshift,
  output wire        cmd_pending,
  output wire        apply_pending,
  output wire [5:0]  ev_set,
  output wire        running_s,
`ifdef DDM_M2
  output wire        clk_up_s,
`endif
`ifdef DDM_LP
  input  wire        scan_en,
`endif
  // clk side
  input  wire        clk,
  input  wire        rst_clk_n,
  output wire        cmd_start,
  output wire        cmd_stop,
  output wire        cfg_valid,
  output wire [15:0] cfg_seq,
  output wire [31:0] cfg_freq,
  output wire [31:0] cfg_phase,
  output wire [12:0] cfg_sublen,
  output wire [15:0] cfg_nint,
  output wire [4:0]  cfg_pshift,
  input  wire        cfg_take,
  input  wire        running,
  input  wire        ev_map,
  input  wire        ev_overrun,
  input  wire        ev_acc_sat,
  input  wire        ev_fft_sat,
  input  wire        ev_bin_sat,
  input  wire        ev_idle
);

  localparam BW = 114;

  // other domain's reset copies
  wire pclk_up;
  wire clk_up;

  ddm_sync u_pclk_up (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (rst_pclk_n),
    .q     (pclk_up)
  );

`ifdef DDM_M2
  // Stepping m2: the clk domain's reset also clears its copy, so that clk_up falls as
  // rst_n falls and the APB refuses START and STOP from the first pclk edge after the
  // fall; pclk edges alone release it (doc/crossings.rst, section 4).
  wire clk_up_rst_n = rst_pclk_n & rst_clk_n;
`else
  wire clk_up_rst_n = rst_pclk_n;
`endif

  ddm_sync u_clk_up (
    .clk   (pclk),
    .rst_n (clk_up_rst_n),
    .d     (rst_clk_n),
    .q     (clk_up)
  );
`ifdef DDM_M2

  // The pclk side's copy of the clk domain's reset, for the APB's refusal of
  // START and STOP (stepping m2)
  assign clk_up_s = clk_up;
`endif

  // commands, pclk to clk
  wire       cmd_send;
  wire       cmd_tx_start;
  wire       cmd_req;
  wire       cmd_ack;
  wire       cmd_valid;
  wire [1:0] cmd_q;
  reg  [1:0] cmd_code;

  assign cmd_send = cmd_start_wr | cmd_stop_wr;

  ddm_cdc_tx u_cmd_tx (
    .clk     (pclk),
    .rst_n   (rst_pclk_n),
    .peer_up (clk_up),
    .send    (cmd_send),
    .ack     (cmd_ack),
    .req     (cmd_req),
    .start   (cmd_tx_start),
    .done    (),
    .busy    (cmd_pending)
  );

  // held command, no reset
  always @(posedge pclk) begin
    if (cmd_tx_start) begin
      cmd_code <= {cmd_stop_wr, cmd_start_wr};
    end
  end

  ddm_cdc_rx #(
    .W (2)
  ) u_cmd_rx (
    .clk     (clk),
    .rst_n   (rst_clk_n),
`ifdef DDM_LP
    .scan_en (scan_en),
`endif
    .peer_up (pclk_up),
    .req     (cmd_req),
    .data    (cmd_code),
    .take    (cmd_valid),
    .valid   (cmd_valid),
    .q       (cmd_q),
    .ack     (cmd_ack)
  );

  assign cmd_start = cmd_valid & cmd_q[0];
  assign cmd_stop = cmd_valid & cmd_q[1];

  // configuration bundle, pclk to clk
  wire          reload_s;
  wire          cfg_send;
  wire          cfg_done;
  wire          cfg_busy;
  wire          cfg_req;
  wire          cfg_ack;
  wire [BW-1:0] cfg_data;
  wire [BW-1:0] cfg_q;
  reg           apply_flag;
  reg           reload;

  // reload after clk reset
  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      reload <= 1'b1;
    end else if (cfg_take) begin
      reload <= 1'b0;
    end
  end

  ddm_sync u_reload_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (reload),
    .q     (reload_s)
  );

  // pending APPLY flag
  always @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      apply_flag <= 1'b0;
    end else if (apply_wr) begin
      apply_flag <= 1'b1;
    end else if (cfg_done) begin
      apply_flag <= 1'b0;
    end
  end

  assign cfg_send = apply_wr | apply_flag | reload_s;
  assign apply_pending = apply_flag | cfg_busy;

  ddm_cdc_tx u_cfg_tx (
    .clk     (pclk),
    .rst_n   (rst_pclk_n),
    .peer_up (clk_up),
    .send    (cfg_send),
    .ack     (cfg_ack),
    .req     (cfg_req),
    .start   (),
    .done    (cfg_done),
    .busy    (cfg_busy)
  );

  assign cfg_data = {app_seq, app_freq, app_phase, app_sublen, app_nint, app_pshift};

  ddm_cdc_rx #(
    .W (BW)
  ) u_cfg_rx (
    .clk     (clk),
    .rst_n   (rst_clk_n),
`ifdef DDM_LP
    .scan_en (scan_en),
`endif
    .peer_up (pclk_up),
    .req     (cfg_req),
    .data    (cfg_data),
    .take    (cfg_take),
    .valid   (cfg_valid),
    .q       (cfg_q),
    .ack     (cfg_ack)
  );

  assign cfg_seq = cfg_q[113:98];
  assign cfg_freq = cfg_q[97:66];
  assign cfg_phase = cfg_q[65:34];
  assign cfg_sublen = cfg_q[33:21];
  assign cfg_nint = cfg_q[20:5];
  assign cfg_pshift = cfg_q[4:0];

  // status events, clk to pclk
  wire [5:0] ev_in;
  wire       ev_req;
  wire       ev_ack;
  wire [5:0] ev_data;
  wire       ev_valid;
  wire [5:0] ev_q;

  assign ev_in = {ev_idle, ev_bin_sat, ev_fft_sat, ev_acc_sat, ev_overrun, ev_map};

  ddm_cdc_ev_tx #(
    .W (6)
  ) u_ev_tx (
    .clk     (clk),
    .rst_n   (rst_clk_n),
`ifdef DDM_LP
    .scan_en (scan_en),
`endif
    .peer_up (pclk_up),
    .ev      (ev_in),
    .ack     (ev_ack),
    .req     (ev_req),
    .data    (ev_data)
  );

  ddm_cdc_rx #(
    .W (6)
  ) u_ev_rx (
    .clk     (pclk),
    .rst_n   (rst_pclk_n),
`ifdef DDM_LP
    .scan_en (scan_en),
`endif
    .peer_up (clk_up),
    .req     (ev_req),
    .data    (ev_data),
    .take    (ev_valid),
    .valid   (ev_valid),
    .q       (ev_q),
    .ack     (ev_ack)
  );

  assign ev_set = ev_valid ? ev_q : 6'd0;

  // running level, clk to pclk
  ddm_sync u_running_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (running),
    .q     (running_s)
  );

endmodule
