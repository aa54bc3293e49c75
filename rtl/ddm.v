// ----------------------------------------------------------------------------
// rtl/ddm.v: top level of the delay-Doppler map correlator
// ----------------------------------------------------------------------------
// Stepping lp (define DDM_LP) has stepping m2's function (doc/plan.rst, section 16).
`ifdef DDM_LP
`ifndef DDM_M2
`define DDM_M2
`endif
`endif
module ddm #(
`ifdef DDM_LAGS64
  parameter LAGS = 64
`else
  parameter LAGS = 48
`endif
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  fe_i,
  input  wire [1:0]  fe_q,
  input  wire [1:0]  cr_code,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire        m_axis_tlast,
  output wire        m_axis_tuser,
  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output wire        irq,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // scan outputs, tied until stitching
  assign scan_out = 9'd0;

  // reset synchronizers
  wire rst_clk_n;
  wire rst_pclk_n;

  ddm_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  ddm_reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_pclk_n)
  );

  // internal nets
  wire [1:0]        s1_i;
  wire [1:0]        s1_q;
  wire [1:0]        s1_c;
  wire signed [2:0] nco_cos;
  wire signed [2:0] nco_sin;
  wire signed [4:0] w_i;
  wire signed [4:0] w_q;

  wire        nco_load;
  wire [31:0] nco_phase;
  wire [31:0] nco_freq;
  wire        s2_first;
  wire        s2_dump;
  wire        dump_valid;
  wire [4:0]  dump_lag;
  wire [31:0] dump_a;
  wire [31:0] dump_b;
  wire        acc_sat;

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
  wire        running;

  wire [4:0]  wr_sub;
  wire        wr_bank;
  wire        bank_closed;
  wire        drain_idle;
  wire        abandon;
  wire        ab_valid;
  wire [5:0]  ab_lag;
  wire        job_done;
  wire        job_start;
  wire        job_read;
  wire        job_bank;
  wire        job_first;
  wire        job_last;
  wire        job_stop;
  wire        job_acc_sat;
  wire [15:0] job_map;
  wire [15:0] job_seq;
  wire [4:0]  job_pshift;
  wire        run_start;

  wire        ev_map;
  wire        ev_overrun;
  wire        ev_acc_sat;
  wire        ev_fft_sat;
  wire        ev_bin_sat;
  wire        ev_idle;

  wire        pipe_en;
  wire        afull;
  wire        fifo_empty;
  wire        fft_in_start;
  wire [15:0] fft_in_re;
  wire [15:0] fft_in_im;
  wire [7:0]  fft_in_tag;
  wire        fft_out_start;
  wire [15:0] fft_out_re;
  wire [15:0] fft_out_im;
  wire [7:0]  fft_out_tag;
  wire        fft_sat;
  wire        pw_start;
  wire [31:0] pw_p;
  wire [7:0]  pw_tag;

  wire        push;
  wire [63:0] push_data;
  wire        push_user;
  wire        push_last;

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
`ifdef DDM_M2
  wire        clk_up_s;
`endif

  // macro ports
  wire        ct0_men;
  wire        ct0_wen;
  wire        ct0_ren;
  wire [8:0]  ct0_addr;
  wire [63:0] ct0_din;
  wire [63:0] ct0_bm;
  wire [63:0] ct0_dout;
  wire        ct1_men;
  wire        ct1_wen;
  wire        ct1_ren;
  wire [8:0]  ct1_addr;
  wire [63:0] ct1_din;
  wire [63:0] ct1_bm;
  wire [63:0] ct1_dout;
  wire        ct2_men;
  wire        ct2_wen;
  wire        ct2_ren;
  wire [8:0]  ct2_addr;
  wire [63:0] ct2_din;
  wire [63:0] ct2_bm;
  wire [63:0] ct2_dout;
  wire        ct3_men;
  wire        ct3_wen;
  wire        ct3_ren;
  wire [8:0]  ct3_addr;
  wire [63:0] ct3_din;
  wire [63:0] ct3_bm;
  wire [63:0] ct3_dout;
  wire        bin0_men;
  wire        bin0_wen;
  wire        bin0_ren;
  wire [8:0]  bin0_addr;
  wire [63:0] bin0_din;
  wire [63:0] bin0_bm;
  wire [63:0] bin0_dout;
  wire        bin1_men;
  wire        bin1_wen;
  wire        bin1_ren;
  wire [8:0]  bin1_addr;
  wire [63:0] bin1_din;
  wire [63:0] bin1_bm;
  wire [63:0] bin1_dout;

  // sample path
  ddm_input u_input (
    .clk     (clk),
    .fe_i    (fe_i),
    .fe_q    (fe_q),
    .cr_code (cr_code),
    .s1_i    (s1_i),
    .s1_q    (s1_q),
    .s1_c    (s1_c)
  );

  ddm_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .load       (nco_load),
    .phase_init (nco_phase),
    .freq       (nco_freq),
    .nco_cos    (nco_cos),
    .nco_sin    (nco_sin)
  );

  ddm_wipe u_wipe (
    .clk     (clk),
    .s1_i    (s1_i),
    .s1_q    (s1_q),
    .nco_cos (nco_cos),
    .nco_sin (nco_sin),
    .w_i     (w_i),
    .w_q     (w_q)
  );

  ddm_corr_array #(
    .LAGS (LAGS)
  ) u_array (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .w_i        (w_i),
    .w_q        (w_q),
    .s1_c       (s1_c),
    .s2_first   (s2_first),
    .s2_dump    (s2_dump),
    .dump_valid (dump_valid),
    .dump_lag   (dump_lag),
    .dump_a     (dump_a),
    .dump_b     (dump_b),
    .acc_sat    (acc_sat)
  );

  // run sequencing
  ddm_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_clk_n),
`ifdef DDM_LP
    .scan_en     (scan_en),
`endif
    .cmd_start   (cmd_start),
    .cmd_stop    (cmd_stop),
    .cfg_valid   (cfg_valid),
    .cfg_seq     (cfg_seq),
    .cfg_freq    (cfg_freq),
    .cfg_phase   (cfg_phase),
    .cfg_sublen  (cfg_sublen),
    .cfg_nint    (cfg_nint),
    .cfg_pshift  (cfg_pshift),
    .cfg_take    (cfg_take),
    .running     (running),
    .nco_load    (nco_load),
    .nco_phase   (nco_phase),
    .nco_freq    (nco_freq),
    .s2_first    (s2_first),
    .s2_dump     (s2_dump),
    .acc_sat     (acc_sat),
    .dump_valid  (dump_valid),
    .dump_lag    (dump_lag),
    .wr_sub      (wr_sub),
    .wr_bank     (wr_bank),
    .bank_closed (bank_closed),
    .drain_idle  (drain_idle),
    .ctm_abandon (abandon),
    .fifo_empty  (fifo_empty),
    .job_done    (job_done),
    .job_start   (job_start),
    .job_read    (job_read),
    .job_bank    (job_bank),
    .job_first   (job_first),
    .job_last    (job_last),
    .job_stop    (job_stop),
    .job_acc_sat (job_acc_sat),
    .job_map     (job_map),
    .job_seq     (job_seq),
    .job_pshift  (job_pshift),
    .run_start   (run_start),
    .ev_overrun  (ev_overrun),
    .ev_acc_sat  (ev_acc_sat),
    .ev_idle     (ev_idle)
  );

  // corner turn
  ddm_ctm #(
    .LAGS (LAGS)
  ) u_ctm (
    .clk          (clk),
    .rst_n        (rst_clk_n),
`ifdef DDM_LP
    .scan_en      (scan_en),
`endif
    .dump_valid   (dump_valid),
    .dump_lag     (dump_lag),
    .dump_a       (dump_a),
    .dump_b       (dump_b),
    .wr_sub       (wr_sub),
    .wr_bank      (wr_bank),
    .bank_closed  (bank_closed),
    .job_start    (job_start),
    .job_read     (job_read),
    .job_bank     (job_bank),
    .job_done     (job_done),
    .drain_idle   (drain_idle),
    .abandon      (abandon),
    .ab_valid     (ab_valid),
    .ab_lag       (ab_lag),
    .afull        (afull),
    .pipe_en      (pipe_en),
    .fft_in_start (fft_in_start),
    .fft_in_re    (fft_in_re),
    .fft_in_im    (fft_in_im),
    .fft_in_tag   (fft_in_tag),
    .ct0_men      (ct0_men),
    .ct0_wen      (ct0_wen),
    .ct0_ren      (ct0_ren),
    .ct0_addr     (ct0_addr),
    .ct0_din      (ct0_din),
    .ct0_bm       (ct0_bm),
    .ct0_dout     (ct0_dout),
    .ct1_men      (ct1_men),
    .ct1_wen      (ct1_wen),
    .ct1_ren      (ct1_ren),
    .ct1_addr     (ct1_addr),
    .ct1_din      (ct1_din),
    .ct1_bm       (ct1_bm),
    .ct1_dout     (ct1_dout),
    .ct2_men      (ct2_men),
    .ct2_wen      (ct2_wen),
    .ct2_ren      (ct2_ren),
    .ct2_addr     (ct2_addr),
    .ct2_din      (ct2_din),
    .ct2_bm       (ct2_bm),
    .ct2_dout     (ct2_dout),
    .ct3_men      (ct3_men),
    .ct3_wen      (ct3_wen),
    .ct3_ren      (ct3_ren),
    .ct3_addr     (ct3_addr),
    .ct3_din      (ct3_din),
    .ct3_bm       (ct3_bm),
    .ct3_dout     (ct3_dout)
  );

  ddm_sram CT0 (
    .clk  (clk),
    .men  (ct0_men),
    .wen  (ct0_wen),
    .ren  (ct0_ren),
    .addr (ct0_addr),
    .din  (ct0_din),
    .bm   (ct0_bm),
    .dout (ct0_dout)
  );

  ddm_sram CT1 (
    .clk  (clk),
    .men  (ct1_men),
    .wen  (ct1_wen),
    .ren  (ct1_ren),
    .addr (ct1_addr),
    .din  (ct1_din),
    .bm   (ct1_bm),
    .dout (ct1_dout)
  );

  ddm_sram CT2 (
    .clk  (clk),
    .men  (ct2_men),
    .wen  (ct2_wen),
    .ren  (ct2_ren),
    .addr (ct2_addr),
    .din  (ct2_din),
    .bm   (ct2_bm),
    .dout (ct2_dout)
  );

  ddm_sram CT3 (
    .clk  (clk),
    .men  (ct3_men),
    .wen  (ct3_wen),
    .ren  (ct3_ren),
    .addr (ct3_addr),
    .din  (ct3_din),
    .bm   (ct3_bm),
    .dout (ct3_dout)
  );

  // Doppler and power
  ddm_fft #(
    .TW (8)
  ) u_fft (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .en        (pipe_en),
    .scan_en   (scan_en),
    .in_start  (fft_in_start),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .in_tag    (fft_in_tag),
    .out_start (fft_out_start),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .out_tag   (fft_out_tag),
    .sat       (fft_sat)
  );

  ddm_power #(
    .TW (8)
  ) u_power (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .en        (pipe_en),
    .scan_en   (scan_en),
    .in_start  (fft_out_start),
    .in_re     (fft_out_re),
    .in_im     (fft_out_im),
    .in_tag    (fft_out_tag),
    .pshift    (job_pshift),
    .out_start (pw_start),
    .out_p     (pw_p),
    .out_tag   (pw_tag)
  );

  // bins and stream
  ddm_nci #(
    .LAGS (LAGS)
  ) u_nci (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .pipe_en     (pipe_en),
    .pw_start    (pw_start),
    .pw_p        (pw_p),
    .pw_tag      (pw_tag),
    .fft_sat     (fft_sat),
    .run_start   (run_start),
    .job_start   (job_start),
    .job_first   (job_first),
    .job_last    (job_last),
    .job_stop    (job_stop),
    .job_acc_sat (job_acc_sat),
    .job_map     (job_map),
    .job_seq     (job_seq),
    .ab_valid    (ab_valid),
    .ab_lag      (ab_lag),
    .job_done    (job_done),
    .push        (push),
    .push_data   (push_data),
    .push_user   (push_user),
    .push_last   (push_last),
    .ev_map      (ev_map),
    .ev_bin_sat  (ev_bin_sat),
    .ev_fft_sat  (ev_fft_sat),
    .bin0_men    (bin0_men),
    .bin0_wen    (bin0_wen),
    .bin0_ren    (bin0_ren),
    .bin0_addr   (bin0_addr),
    .bin0_din    (bin0_din),
    .bin0_bm     (bin0_bm),
    .bin0_dout   (bin0_dout),
    .bin1_men    (bin1_men),
    .bin1_wen    (bin1_wen),
    .bin1_ren    (bin1_ren),
    .bin1_addr   (bin1_addr),
    .bin1_din    (bin1_din),
    .bin1_bm     (bin1_bm),
    .bin1_dout   (bin1_dout)
  );

  ddm_sram BIN0 (
    .clk  (clk),
    .men  (bin0_men),
    .wen  (bin0_wen),
    .ren  (bin0_ren),
    .addr (bin0_addr),
    .din  (bin0_din),
    .bm   (bin0_bm),
    .dout (bin0_dout)
  );

  ddm_sram BIN1 (
    .clk  (clk),
    .men  (bin1_men),
    .wen  (bin1_wen),
    .ren  (bin1_ren),
    .addr (bin1_addr),
    .din  (bin1_din),
    .bm   (bin1_bm),
    .dout (bin1_dout)
  );

  ddm_axis u_axis (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_user     (push_user),
    .push_last     (push_last),
    .afull         (afull),
    .fifo_empty    (fifo_empty),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // registers and crossings
  ddm_apb #(
    .LAGS (LAGS)
  ) u_apb (
    .pclk          (pclk),
    .rst_pclk_n    (rst_pclk_n),
    .scan_en       (scan_en),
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
`ifdef DDM_M2
    .clk_up        (clk_up_s),
`endif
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
`ifdef DDM_M2
    .clk_up_s      (clk_up_s),
`endif
`ifdef DDM_LP
    .scan_en       (scan_en),
`endif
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
    .running       (running),
    .ev_map        (ev_map),
    .ev_overrun    (ev_overrun),
    .ev_acc_sat    (ev_acc_sat),
    .ev_fft_sat    (ev_fft_sat),
    .ev_bin_sat    (ev_bin_sat),
    .ev_idle       (ev_idle)
  );

endmodule
