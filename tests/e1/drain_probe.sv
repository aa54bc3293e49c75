// -----------------------------------------------------------------------------
// tests/e1/drain_probe.sv: drain position at each abandoned drain
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module ddm_drain_probe (
  input wire       clk,
  input wire       rst_n,
  input wire       abandon_now,
  input wire       job_start,
  input wire       first_ready,
  input wire       rd_done,
  input wire       slot_go,
  input wire       slot_data,
  input wire [5:0] lag_rd,
  input wire [3:0] j_rd,
  input wire [4:0] fc
);

  localparam int MAX_EXPECTED = 64;

  int          cyc = 0;
  int          seen = 0;
  int          n_expected = 0;
  int          matched = 0;
  bit          trace;
  bit          rd_done_prev = 1'b1;
  logic [31:0] expected [0:3 * MAX_EXPECTED];
  string       test;

  // Position word: lag_rd in bits 29:24, j_rd 19:16, fc 12:8, slot_go 4, first_ready 0.
  function automatic logic [31:0] position();
    return {2'd0, lag_rd, 4'd0, j_rd, 3'd0, fc, 3'd0, slot_go, 3'd0, first_ready};
  endfunction

  // the case's expected positions, when it has them
  initial begin
    int fd;
    string path;
    trace = $test$plusargs("drain_trace");
    for (int i = 0; i <= 3 * MAX_EXPECTED; i++) begin
      expected[i] = 32'hFFFFFFFF;
    end
    if ($value$plusargs("test=%s", test)) begin
      path = {"tests/cases/", test, "/abandon.hex"};
      fd = $fopen(path, "r");
      if (fd != 0) begin
        $fclose(fd);
        $readmemh(path, expected);
        n_expected = int'(expected[0]);
        if (n_expected < 1 || n_expected > MAX_EXPECTED || expected[3 * n_expected] === 32'hFFFFFFFF) begin
          $display("BENCH FAIL: cannot read %s", path);
          $fatal(1, "BENCH FAIL");
        end
      end
    end
  end

  always @(posedge clk) begin
    logic [5:0] feed;
    if (rst_n) begin
      if (abandon_now) begin
        // the lag still fed: one behind the read from its word 15 to that word's slot
        feed = ((j_rd == 4'd0) && (lag_rd != 6'd0)) ? lag_rd - 6'd1 : lag_rd;
        $display("DRAIN_AT cycle %0d lag_rd %0d j_rd %0d fc %0d slot %0d first_ready %0d position %08h feed_lag %0d",
                 cyc, lag_rd, j_rd, fc, slot_go, first_ready, position(), feed);
        seen++;
        for (int i = 0; i < n_expected; i++) begin
          if (int'(expected[1 + 3 * i]) == cyc) begin
            if (expected[2 + 3 * i] !== position()) begin
              $display("BENCH FAIL cycle %0d: abandonment at drain position %08h, the case places it at %08h",
                       cyc, position(), expected[2 + 3 * i]);
              $fatal(1, "BENCH FAIL");
            end
            matched++;
          end
        end
      end
      if (trace && job_start) begin
        $display("DRAIN_START cycle %0d", cyc);
      end
      if (trace && slot_data) begin
        $display("DRAIN_SLOT cycle %0d lag_rd %0d j_rd %0d fc %0d", cyc, lag_rd, j_rd, fc);
      end
      if (trace && rd_done && !rd_done_prev) begin
        $display("DRAIN_READ_DONE cycle %0d", cyc);
      end
      rd_done_prev = rd_done;
    end
    cyc <= cyc + 1;
  end

  final begin
    if (matched != n_expected) begin
      $display("BENCH FAIL: %0d of the case's %0d abandonments fell at their cycle (%0d abandonments seen)",
               matched, n_expected, seen);
    end else if (n_expected > 0) begin
      $display("DRAIN_CHECK %0d abandonments at the positions the case gives", matched);
    end
  end

endmodule

bind ddm_ctm ddm_drain_probe u_drain_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .abandon_now (abandon_now),
  .job_start   (job_start),
  .first_ready (first_ready),
  .rd_done     (rd_done),
  .slot_go     (slot_go),
  .slot_data   (slot_data),
  .lag_rd      (lag_rd),
  .j_rd        (j_rd),
  .fc          (fc)
);
