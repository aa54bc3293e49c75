// ----------------------------------------------------------------------------
// rtl/ddm_ctrl.v: run, period and sub-block sequencing
// ----------------------------------------------------------------------------
module ddm_ctrl (
  input  wire        clk,
  input  wire        rst_n,
`ifdef DDM_LP
  input  wire        scan_en,
`endif
  // commands and bundle
  input  wire        cmd_start,
  input  wire        cmd_stop,
  input  wire        cfg_valid,
  input  wire [15:0] cfg_seq,
  input  wire [31:0] cfg_freq,
  input  wire [31:0] cfg_phase,
  input  wire [12:0] cfg_sublen,
  input  wire [15:0] cfg_nint,
  input  wire [4:0]  cfg_pshift,
  output reg         cfg_take,
  output reg         running,
  // front end
  output reg         nco_load,
  output wire [31:0] nco_phase,
  output wire [31:0] nco_freq,
  output reg         s2_first,
  output reg         s2_dump,
  input  wire        acc_sat,
  // dump chains and corner turn
  input  wire        dump_valid,
  input  wire [4:0]  dump_lag,
  output reg  [4:0]  wr_sub,
  output reg         wr_bank,
  input  wire        bank_closed,
  // drain jobs
  input  wire        drain_idle,
  input  wire        ctm_abandon,
  input  wire        job_done,
  input  wire        fifo_empty,
  output reg         job_start,
  output reg         job_read,
  output reg         job_bank,
  output reg         job_first,
  output reg         job_last,
  output reg         job_stop,
  output reg         job_acc_sat,
  output reg  [15:0] job_map,
  output reg  [15:0] job_seq,
  output reg  [4:0]  job_pshift,
  output reg         run_start,
  // status events
  output reg         ev_overrun,
  output reg         ev_acc_sat,
  output reg         ev_idle
);

  localparam [2:0] ST_IDLE = 3'd0;
  localparam [2:0] ST_WAIT = 3'd1;
  localparam [2:0] ST_RUN = 3'd2;
  localparam [2:0] ST_FLUSH = 3'd3;
  localparam [2:0] ST_PASS = 3'd4;

  reg  [2:0]  state;
  reg  [11:0] s1_index;
  reg         stop_req;
  // active configuration bundle
  reg  [15:0] act_seq;
  reg  [31:0] act_freq;
  reg  [31:0] act_phase;
  reg  [12:0] act_sublen;
  reg  [15:0] act_nint;
  reg  [4:0]  act_pshift;
  // period in progress
  reg  [12:0] per_l1;
  reg  [15:0] per_n1;
  reg  [12:0] cnt;
  reg         sub_first;
  reg  [4:0]  sub;
  reg  [15:0] intg;
  reg  [15:0] map;
  reg         run_bank;
  reg         run_first;
  reg         final_pend;
  reg         final_closed;
  reg         pass_done;
  reg         fill_sat;
  // bank descriptors
  reg  [1:0]  desc_first;
  reg  [1:0]  desc_last;
  reg  [1:0]  desc_acc;
  reg  [15:0] desc_map [0:1];
  reg  [15:0] desc_seq [0:1];
  reg  [4:0]  desc_pshift [0:1];
  reg  [1:0]  bank_ready;
  reg         next_bank;
  // lost-job record
  reg         ld_valid;
  reg         ld_first;
  reg         ld_last;
  reg         ld_acc;
  reg  [15:0] ld_map;
  reg  [15:0] ld_seq;
  reg  [4:0]  ld_pshift;
  reg  [5:0]  run_sat_d;

  // period and job conditions
  wire in_run = (state == ST_RUN);
  wire end_sub = in_run & (cnt == 13'd0);
  wire pre_sub = in_run & (cnt == 13'd1);
  wire last_int = (intg == per_n1);
  wire end_int = end_sub & (sub == 5'd31);
  wire epoch_pre = (s1_index == 12'd4094) & (((state == ST_WAIT) & ~cmd_stop) | ((state == ST_IDLE) & cmd_start));
  wire epoch_now = (s1_index == 12'd4095) & (state == ST_WAIT) & ~cmd_stop;
  wire per_pre = pre_sub & (sub == 5'd31) & last_int & ~stop_req & ~cmd_stop;
  wire pre = epoch_pre | per_pre;
  wire take = cfg_valid & ~cfg_take & ((state == ST_IDLE) | pre);
  wire first_wr = in_run & dump_valid & (dump_lag == 5'd0) & (wr_sub == 5'd0);
  wire lost = first_wr & bank_ready[wr_bank];
  wire idle_ok = drain_idle & ~job_start;
  wire start_ld = idle_ok & ld_valid & ~first_wr;
  wire start_bank = idle_ok & ~ld_valid & bank_ready[next_bank] & ~first_wr;
  wire start_stop = idle_ok & (state == ST_FLUSH) & final_closed & ~ld_valid & (bank_ready == 2'd0);
  // Clamp window: the run delayed by six cycles. acc_sat follows the sample in
  // S1 by five cycles; the extra cycle drops only the run's first sample, which
  // restarts the accumulators and cannot clamp.
  wire sat_window = run_sat_d[5] | ((state == ST_FLUSH) & ~final_closed);
  wire [12:0] new_l1 = act_sublen - 13'd1;
  wire [15:0] new_n1 = act_nint - 16'd1;

  assign nco_phase = act_phase;
  assign nco_freq = act_freq;

  // run window, delayed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sat_d <= 6'd0;
    end else begin
      run_sat_d <= {run_sat_d[4:0], in_run};
    end
  end

`ifdef DDM_LP
  // configuration take, NCO load
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_index <= 12'd0;
      cfg_take <= 1'b0;
      nco_load <= 1'b0;
    end else begin
      s1_index <= s1_index + 12'd1;
      cfg_take <= take;
      nco_load <= pre;
    end
  end

  // active bundle at a take
  wire act_gclk;

  ddm_clock_gate u_cg_act (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (act_gclk)
  );

  always @(posedge act_gclk or negedge rst_n) begin
    if (!rst_n) begin
      act_seq <= 16'd0;
      act_freq <= 32'd0;
      act_phase <= 32'd0;
      act_sublen <= 13'd4096;
      act_nint <= 16'd1;
      act_pshift <= 5'd0;
    end else begin
      act_seq <= cfg_seq;
      act_freq <= cfg_freq;
      act_phase <= cfg_phase;
      act_sublen <= cfg_sublen;
      act_nint <= cfg_nint;
      act_pshift <= cfg_pshift;
    end
  end
`else
  // configuration take, NCO load
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_index <= 12'd0;
      cfg_take <= 1'b0;
      nco_load <= 1'b0;
      act_seq <= 16'd0;
      act_freq <= 32'd0;
      act_phase <= 32'd0;
      act_sublen <= 13'd4096;
      act_nint <= 16'd1;
      act_pshift <= 5'd0;
    end else begin
      s1_index <= s1_index + 12'd1;
      cfg_take <= take;
      nco_load <= pre;
      if (take) begin
        act_seq <= cfg_seq;
        act_freq <= cfg_freq;
        act_phase <= cfg_phase;
        act_sublen <= cfg_sublen;
        act_nint <= cfg_nint;
        act_pshift <= cfg_pshift;
      end
    end
  end
`endif

`ifdef DDM_LP
  // run state and counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      running <= 1'b0;
      stop_req <= 1'b0;
      cnt <= 13'd0;
      sub_first <= 1'b0;
      run_first <= 1'b0;
      final_pend <= 1'b0;
      final_closed <= 1'b0;
      pass_done <= 1'b0;
      s2_first <= 1'b0;
      s2_dump <= 1'b0;
      run_start <= 1'b0;
      ev_idle <= 1'b0;
    end else begin
      running <= (state != ST_IDLE);
      s2_first <= (in_run & sub_first) | final_pend;
      s2_dump <= (in_run & sub_first & ~run_first) | final_pend;
      run_start <= (state == ST_IDLE) & cmd_start;
      ev_idle <= ((state == ST_WAIT) & cmd_stop) | ((state == ST_PASS) & pass_done & fifo_empty);
      final_pend <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (cmd_start) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (cmd_stop) begin
            state <= ST_IDLE;
          end else if (epoch_now) begin
            state <= ST_RUN;
            stop_req <= 1'b0;
            cnt <= new_l1;
            sub_first <= 1'b1;
            run_first <= 1'b1;
            final_closed <= 1'b0;
          end
        end
        ST_RUN: begin
          run_first <= 1'b0;
          if (cmd_stop) begin
            stop_req <= 1'b1;
          end
          if (end_sub) begin
            sub_first <= 1'b1;
            cnt <= per_l1;
            if (end_int & last_int) begin
              cnt <= new_l1;
              if (stop_req | cmd_stop) begin
                state <= ST_FLUSH;
                final_pend <= 1'b1;
              end
            end
          end else begin
            cnt <= cnt - 13'd1;
            sub_first <= 1'b0;
          end
        end
        ST_FLUSH: begin
          if (bank_closed) begin
            final_closed <= 1'b1;
          end
          if (start_stop) begin
            state <= ST_PASS;
            pass_done <= 1'b0;
          end
        end
        ST_PASS: begin
          if (job_done) begin
            pass_done <= 1'b1;
          end
          if (pass_done & fifo_empty) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // sub-block index, write target
  wire sub_en = epoch_now | end_sub;
  wire sub_gclk;

  ddm_clock_gate u_cg_sub (
    .clk     (clk),
    .en      (sub_en),
    .test_en (scan_en),
    .gclk    (sub_gclk)
  );

  always @(posedge sub_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sub <= 5'd0;
      wr_sub <= 5'd0;
      wr_bank <= 1'b0;
    end else if (epoch_now) begin
      sub <= 5'd0;
    end else begin
      // Otherwise the gate opened for a sub-block end.
      wr_sub <= sub;
      wr_bank <= run_bank;
      sub <= sub + 5'd1;
    end
  end

  // period registers
  wire period_en = epoch_now | end_int;
  wire period_gclk;

  ddm_clock_gate u_cg_period (
    .clk     (clk),
    .en      (period_en),
    .test_en (scan_en),
    .gclk    (period_gclk)
  );

  always @(posedge period_gclk or negedge rst_n) begin
    if (!rst_n) begin
      per_l1 <= 13'd4095;
      per_n1 <= 16'd0;
      intg <= 16'd0;
      map <= 16'd0;
      run_bank <= 1'b0;
    end else if (epoch_now) begin
      per_l1 <= new_l1;
      per_n1 <= new_n1;
      intg <= 16'd0;
      map <= 16'd0;
      run_bank <= 1'b0;
    end else begin
      // Otherwise the gate opened for an integration end.
      run_bank <= ~run_bank;
      intg <= intg + 16'd1;
      if (last_int) begin
        intg <= 16'd0;
        map <= map + 16'd1;
        per_l1 <= new_l1;
        per_n1 <= new_n1;
      end
    end
  end
`else
  // run state and counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      running <= 1'b0;
      stop_req <= 1'b0;
      per_l1 <= 13'd4095;
      per_n1 <= 16'd0;
      cnt <= 13'd0;
      sub_first <= 1'b0;
      sub <= 5'd0;
      intg <= 16'd0;
      map <= 16'd0;
      run_bank <= 1'b0;
      run_first <= 1'b0;
      final_pend <= 1'b0;
      final_closed <= 1'b0;
      pass_done <= 1'b0;
      s2_first <= 1'b0;
      s2_dump <= 1'b0;
      wr_sub <= 5'd0;
      wr_bank <= 1'b0;
      run_start <= 1'b0;
      ev_idle <= 1'b0;
    end else begin
      running <= (state != ST_IDLE);
      s2_first <= (in_run & sub_first) | final_pend;
      s2_dump <= (in_run & sub_first & ~run_first) | final_pend;
      run_start <= (state == ST_IDLE) & cmd_start;
      ev_idle <= ((state == ST_WAIT) & cmd_stop) | ((state == ST_PASS) & pass_done & fifo_empty);
      final_pend <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (cmd_start) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (cmd_stop) begin
            state <= ST_IDLE;
          end else if (epoch_now) begin
            state <= ST_RUN;
            stop_req <= 1'b0;
            per_l1 <= new_l1;
            per_n1 <= new_n1;
            cnt <= new_l1;
            sub_first <= 1'b1;
            sub <= 5'd0;
            intg <= 16'd0;
            map <= 16'd0;
            run_bank <= 1'b0;
            run_first <= 1'b1;
            final_closed <= 1'b0;
          end
        end
        ST_RUN: begin
          run_first <= 1'b0;
          if (cmd_stop) begin
            stop_req <= 1'b1;
          end
          if (end_sub) begin
            sub_first <= 1'b1;
            wr_sub <= sub;
            wr_bank <= run_bank;
            sub <= sub + 5'd1;
            cnt <= per_l1;
            if (end_int) begin
              run_bank <= ~run_bank;
              intg <= intg + 16'd1;
              if (last_int) begin
                intg <= 16'd0;
                map <= map + 16'd1;
                per_l1 <= new_l1;
                per_n1 <= new_n1;
                cnt <= new_l1;
                if (stop_req | cmd_stop) begin
                  state <= ST_FLUSH;
                  final_pend <= 1'b1;
                end
              end
            end
          end else begin
            cnt <= cnt - 13'd1;
            sub_first <= 1'b0;
          end
        end
        ST_FLUSH: begin
          if (bank_closed) begin
            final_closed <= 1'b1;
          end
          if (start_stop) begin
            state <= ST_PASS;
            pass_done <= 1'b0;
          end
        end
        ST_PASS: begin
          if (job_done) begin
            pass_done <= 1'b1;
          end
          if (pass_done & fifo_empty) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end
`endif

`ifdef DDM_LP
  // descriptors, lost jobs, job start
  wire run_clear = (state == ST_IDLE) & cmd_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_acc <= 2'd0;
      bank_ready <= 2'd0;
      next_bank <= 1'b0;
      ld_valid <= 1'b0;
      fill_sat <= 1'b0;
      job_start <= 1'b0;
      ev_overrun <= 1'b0;
      ev_acc_sat <= 1'b0;
    end else begin
      ev_overrun <= lost | ctm_abandon;
      ev_acc_sat <= acc_sat & sat_window;
      job_start <= start_ld | start_bank | start_stop;
      if (run_clear) begin
        bank_ready <= 2'd0;
        next_bank <= 1'b0;
        ld_valid <= 1'b0;
        fill_sat <= 1'b0;
      end else begin
        // Clamps of the integration being written. A clamp before bank_closed
        // belongs to the integration that ended: a sub-block cannot clamp in its
        // first 900 samples.
        if (bank_closed) begin
          desc_acc[wr_bank] <= fill_sat | (acc_sat & sat_window);
          fill_sat <= 1'b0;
          bank_ready[wr_bank] <= 1'b1;
        end else if (acc_sat & sat_window) begin
          fill_sat <= 1'b1;
        end
        // lost integration
        if (lost) begin
          bank_ready[wr_bank] <= 1'b0;
          next_bank <= ~wr_bank;
          ld_valid <= 1'b1;
        end
        // job start
        if (start_ld) begin
          ld_valid <= 1'b0;
        end else if (start_bank) begin
          bank_ready[next_bank] <= 1'b0;
          next_bank <= ~next_bank;
        end
      end
    end
  end

  // descriptor at first write
  wire desc_gclk;

  ddm_clock_gate u_cg_desc (
    .clk     (clk),
    .en      (first_wr),
    .test_en (scan_en),
    .gclk    (desc_gclk)
  );

  always @(posedge desc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      desc_first <= 2'd0;
      desc_last <= 2'd0;
      desc_map[0] <= 16'd0;
      desc_map[1] <= 16'd0;
      desc_seq[0] <= 16'd0;
      desc_seq[1] <= 16'd0;
      desc_pshift[0] <= 5'd0;
      desc_pshift[1] <= 5'd0;
    end else begin
      desc_first[wr_bank] <= (intg == 16'd0);
      desc_last[wr_bank] <= last_int;
      desc_map[wr_bank] <= map;
      desc_seq[wr_bank] <= act_seq;
      desc_pshift[wr_bank] <= act_pshift;
    end
  end

  // lost-job record
  wire lost_gclk;

  ddm_clock_gate u_cg_lost (
    .clk     (clk),
    .en      (lost),
    .test_en (scan_en),
    .gclk    (lost_gclk)
  );

  always @(posedge lost_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ld_first <= 1'b0;
      ld_last <= 1'b0;
      ld_acc <= 1'b0;
      ld_map <= 16'd0;
      ld_seq <= 16'd0;
      ld_pshift <= 5'd0;
    end else begin
      ld_first <= desc_first[wr_bank] | (ld_valid & ld_first);
      ld_last <= desc_last[wr_bank];
      ld_map <= desc_map[wr_bank];
      ld_seq <= desc_seq[wr_bank];
      ld_pshift <= desc_pshift[wr_bank];
      ld_acc <= desc_acc[wr_bank] | (ld_valid & ~desc_first[wr_bank] & ld_acc);
    end
  end

  // job descriptor
  wire job_en = ~run_clear & (start_ld | start_bank | start_stop);
  wire job_gclk;

  ddm_clock_gate u_cg_job (
    .clk     (clk),
    .en      (job_en),
    .test_en (scan_en),
    .gclk    (job_gclk)
  );

  always @(posedge job_gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_read <= 1'b0;
      job_bank <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_stop <= 1'b0;
      job_acc_sat <= 1'b0;
      job_map <= 16'd0;
      job_seq <= 16'd0;
      job_pshift <= 5'd0;
    end else if (start_ld) begin
      job_read <= 1'b0;
      job_first <= ld_first;
      job_last <= ld_last;
      job_stop <= 1'b0;
      job_acc_sat <= ld_acc;
      job_map <= ld_map;
      job_seq <= ld_seq;
      job_pshift <= ld_pshift;
    end else if (start_bank) begin
      job_read <= 1'b1;
      job_bank <= next_bank;
      job_first <= desc_first[next_bank];
      job_last <= desc_last[next_bank];
      job_stop <= 1'b0;
      job_acc_sat <= desc_acc[next_bank];
      job_map <= desc_map[next_bank];
      job_seq <= desc_seq[next_bank];
      job_pshift <= desc_pshift[next_bank];
    end else begin
      // Otherwise the gate opened for start_stop.
      job_read <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_stop <= 1'b1;
      job_acc_sat <= 1'b0;
    end
  end
`else
  // descriptors, lost jobs, job start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_first <= 2'd0;
      desc_last <= 2'd0;
      desc_acc <= 2'd0;
      desc_map[0] <= 16'd0;
      desc_map[1] <= 16'd0;
      desc_seq[0] <= 16'd0;
      desc_seq[1] <= 16'd0;
      desc_pshift[0] <= 5'd0;
      desc_pshift[1] <= 5'd0;
      bank_ready <= 2'd0;
      next_bank <= 1'b0;
      ld_valid <= 1'b0;
      ld_first <= 1'b0;
      ld_last <= 1'b0;
      ld_acc <= 1'b0;
      ld_map <= 16'd0;
      ld_seq <= 16'd0;
      ld_pshift <= 5'd0;
      fill_sat <= 1'b0;
      job_start <= 1'b0;
      job_read <= 1'b0;
      job_bank <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_stop <= 1'b0;
      job_acc_sat <= 1'b0;
      job_map <= 16'd0;
      job_seq <= 16'd0;
      job_pshift <= 5'd0;
      ev_overrun <= 1'b0;
      ev_acc_sat <= 1'b0;
    end else begin
      ev_overrun <= lost | ctm_abandon;
      ev_acc_sat <= acc_sat & sat_window;
      job_start <= start_ld | start_bank | start_stop;
      if ((state == ST_IDLE) & cmd_start) begin
        bank_ready <= 2'd0;
        next_bank <= 1'b0;
        ld_valid <= 1'b0;
        fill_sat <= 1'b0;
      end else begin
        // Clamps of the integration being written. A clamp before bank_closed
        // belongs to the integration that ended: a sub-block cannot clamp in its
        // first 900 samples.
        if (bank_closed) begin
          desc_acc[wr_bank] <= fill_sat | (acc_sat & sat_window);
          fill_sat <= 1'b0;
          bank_ready[wr_bank] <= 1'b1;
        end else if (acc_sat & sat_window) begin
          fill_sat <= 1'b1;
        end
        // descriptor at first write
        if (first_wr) begin
          desc_first[wr_bank] <= (intg == 16'd0);
          desc_last[wr_bank] <= last_int;
          desc_map[wr_bank] <= map;
          desc_seq[wr_bank] <= act_seq;
          desc_pshift[wr_bank] <= act_pshift;
        end
        // lost integration
        if (lost) begin
          bank_ready[wr_bank] <= 1'b0;
          next_bank <= ~wr_bank;
          ld_valid <= 1'b1;
          ld_first <= desc_first[wr_bank] | (ld_valid & ld_first);
          ld_last <= desc_last[wr_bank];
          ld_map <= desc_map[wr_bank];
          ld_seq <= desc_seq[wr_bank];
          ld_pshift <= desc_pshift[wr_bank];
          ld_acc <= desc_acc[wr_bank] | (ld_valid & ~desc_first[wr_bank] & ld_acc);
        end
        // job start
        if (start_ld) begin
          ld_valid <= 1'b0;
          job_read <= 1'b0;
          job_first <= ld_first;
          job_last <= ld_last;
          job_stop <= 1'b0;
          job_acc_sat <= ld_acc;
          job_map <= ld_map;
          job_seq <= ld_seq;
          job_pshift <= ld_pshift;
        end else if (start_bank) begin
          bank_ready[next_bank] <= 1'b0;
          next_bank <= ~next_bank;
          job_read <= 1'b1;
          job_bank <= next_bank;
          job_first <= desc_first[next_bank];
          job_last <= desc_last[next_bank];
          job_stop <= 1'b0;
          job_acc_sat <= desc_acc[next_bank];
          job_map <= desc_map[next_bank];
          job_seq <= desc_seq[next_bank];
          job_pshift <= desc_pshift[next_bank];
        end else if (start_stop) begin
          job_read <= 1'b0;
          job_first <= 1'b0;
          job_last <= 1'b0;
          job_stop <= 1'b1;
          job_acc_sat <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
