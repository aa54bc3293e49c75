// Sequencing of the map correlator on clk: runs, periods, integrations and sub-blocks;
// configuration take; dump flags; bank descriptors and the order of drain jobs.
//
// Run states: IDLE, WAIT (for the epoch), RUN (with stop_req: the current period is the
// last), FLUSH (last dump and the remaining drains), PASS (stop pass), then IDLE.
//
// Sample timing. s1_index is the index (mod 4096) of the sample in S1. A run starts with
// the first sample whose index is a multiple of 4096 and that enters S1 at least 2 cycles
// after cmd_start. The counters describe the sample in S1: cnt counts the samples left in
// the sub-block after it (sub-block length L: L-1 down to 0), sub the sub-block (0..31),
// intg the integration in the period, map the period's map number. s2_first and s2_dump
// are registered, so they are aligned with the sample in S2.
//
// Period start. Two cycles before the first sample of a period enters S1, a waiting
// configuration bundle is taken (cfg_take); the next cycle nco_load is 1, so the NCO
// loads the bundle's phase as the period's first sample enters S1. The sub-block length
// and integration count in use change only when that sample enters S1. When idle, a
// waiting bundle is taken at once. cfg_valid is expected to fall within one cycle of
// cfg_take.
//
// Bank descriptors. Integration n is written into bank n mod 2 (bank 0 first in a run).
// At the first dump write of an integration (dump of its sub-block 0) its bank's
// descriptor takes: first (integration 0 of the period), last (integration NINT-1), map
// number, configuration sequence number and power shift of the period. At bank_closed the
// descriptor takes acc_sat: an accumulator clamped during the integration. Clamp pulses
// that arrive before bank_closed (about 35 cycles after the integration ends) belong to
// the integration that ended: a sub-block cannot clamp in its first 900 samples.
//
// Drain jobs run one at a time, in integration order (ddm_ctm, ddm_power, ddm_nci):
//   - a closed bank is ready; its job starts when no job runs (drain_idle);
//   - if a bank is still ready (never started) when its next integration's first dump
//     writes it, that integration is lost: its descriptor moves to the lost-job record
//     (ld_*), which runs before the next bank as a job without data (abandoned at lag 0).
//     If the lost-job record is already full, the two are merged: first = either first,
//     last and labels from the newer. Only a stream stall of more than about one
//     integration after an overrun makes this happen; a map whose integrations are all
//     lost that way is then not sent (its map number is missing from the stream) and the
//     next map is marked overrun;
//   - a bank being read when it is written again is abandoned by ddm_ctm (ctm_abandon);
//   - after the last period, when every bank is drained, the stop job streams the held map;
//     the block is idle (ev_idle, running = 0) once the stop job is done and the stream
//     FIFO is empty, so the last map has left the block before idle is reported.
// The map-held flag and record are kept in ddm_nci.
module ddm_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  // commands and configuration bundle from ddm_cdc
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
  // events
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
  // Active configuration bundle.
  reg  [15:0] act_seq;
  reg  [31:0] act_freq;
  reg  [31:0] act_phase;
  reg  [12:0] act_sublen;
  reg  [15:0] act_nint;
  reg  [4:0]  act_pshift;
  // Period in progress.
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
  // Bank descriptors.
  reg  [1:0]  desc_first;
  reg  [1:0]  desc_last;
  reg  [1:0]  desc_acc;
  reg  [15:0] desc_map [0:1];
  reg  [15:0] desc_seq [0:1];
  reg  [4:0]  desc_pshift [0:1];
  reg  [1:0]  bank_ready;
  reg         next_bank;
  // Lost-job record.
  reg         ld_valid;
  reg         ld_first;
  reg         ld_last;
  reg         ld_acc;
  reg  [15:0] ld_map;
  reg  [15:0] ld_seq;
  reg  [4:0]  ld_pshift;
  reg  [5:0]  run_sat_d;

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
  // A clamp of the sample in S1 in cycle c shows on acc_sat in cycle c+6, so the window
  // of counted clamps is the run's S1 window delayed by six cycles: clamps of idle
  // accumulators before the run's first sample are not counted.
  wire sat_window = run_sat_d[5] | ((state == ST_FLUSH) & ~final_closed);
  wire [12:0] new_l1 = act_sublen - 13'd1;
  wire [15:0] new_n1 = act_nint - 16'd1;

  assign nco_phase = act_phase;
  assign nco_freq = act_freq;

  // The run window at the accumulators' clamp flag (see sat_window).
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sat_d <= 6'd0;
    end else begin
      run_sat_d <= {run_sat_d[4:0], in_run};
    end
  end

  // Configuration take, NCO load, S1 index.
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

  // Run state and counters.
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

  // Bank descriptors, ready banks, lost jobs and job start.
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
        // Accumulator clamps of the integration being written.
        if (bank_closed) begin
          desc_acc[wr_bank] <= fill_sat | (acc_sat & sat_window);
          fill_sat <= 1'b0;
          bank_ready[wr_bank] <= 1'b1;
        end else if (acc_sat & sat_window) begin
          fill_sat <= 1'b1;
        end
        // First dump write of an integration: descriptor, and the lost-job rule.
        if (first_wr) begin
          desc_first[wr_bank] <= (intg == 16'd0);
          desc_last[wr_bank] <= last_int;
          desc_map[wr_bank] <= map;
          desc_seq[wr_bank] <= act_seq;
          desc_pshift[wr_bank] <= act_pshift;
        end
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
        // Job start.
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

endmodule
