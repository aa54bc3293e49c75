// -----------------------------------------------------------------------------
// tests/reset/tb_reset.v: four-state reset check bench of ddm
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_reset;

  // clock half periods
  localparam real CLK_HALF_NS = 4.2134;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  // reset pulse length
  localparam real PULSE_NS = 101.7;
  // Check window: 256 clk cycles (2.16 us, 108 pclk cycles) from each release. It
  // covers the synchronizers' two-cycle release, the clk side's reload of the
  // configuration bundle over the crossing (at most 96 clk cycles, doc/verification.rst
  // section 3) and the status return to pclk; an idle block then changes no register.
  localparam integer WINDOW = 256;
  localparam integer GAP = 16;
  localparam integer OUTPUTS = 15;

  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [8:0]  scan_out;
  wire [OUTPUTS-1:0] control;

  ddm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_i          (2'b00),
    .fe_q          (2'b00),
    .cr_code       (2'b00),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  assign control = {scan_out, irq, pslverr, pready, m_axis_tuser, m_axis_tlast, m_axis_tvalid};

  // Spare flip-flops of a layout netlist (tests/reset/spares.py writes spares.vh from the
  // netlist): their data inputs are held at 1 through each reset pulse, so that at its
  // end a spare whose domain is in reset holds 0 and any other holds 1; after the
  // release the data inputs go back to their tie cells and every spare holds 0 at the
  // end of the window.
  // A spare flip-flop that a metal-only change made a functional register (listed in its
  // pairing list; spares.vh then defines DDM_USED_SPARES) is not forced: it must hold 0
  // at the end of each pulse of its domain's reset and at the end of each window.
`ifdef DDM_SPARES
  `include "spares.vh"
`ifdef DDM_USED_SPARES
  integer used_wrong;
`endif
  integer spare_wrong;
  integer spare_total_wrong;
  integer s;
  reg     spare_want;
`endif

  // output names
  function [8*16-1:0] output_name;
    input integer k;
    begin
      case (k)
        0: output_name = "m_axis_tvalid";
        1: output_name = "m_axis_tlast";
        2: output_name = "m_axis_tuser";
        3: output_name = "pready";
        4: output_name = "pslverr";
        5: output_name = "irq";
        default: begin
          output_name = "scan_out[0]";
          output_name[15:8] = "0" + k - 6;
        end
      endcase
    end
  endfunction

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

  // sampling at both clocks' falling edges
  reg     checking;
  integer samples;
  integer unknown [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  integer k;

  task sample;
    begin
      samples = samples + 1;
      for (k = 0; k < OUTPUTS; k = k + 1) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          if (unknown[k] == 0) begin
            first_unknown[k] = $realtime;
          end
          unknown[k] = unknown[k] + 1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample;
    end
  end

  // one reset case
  integer total_unknown;
  real    released;
  integer j;

  task reset_case;
    input [8*8-1:0] label;
    input           pulse_clk;
    input           pulse_pclk;
    begin
      if (released > 0.0) begin
        repeat (GAP) @(posedge clk);
      end
`ifdef DDM_SPARES
      spares_force;
`endif
      #(1.7);
      if (pulse_clk) begin
        rst_n = 1'b0;
      end
      if (pulse_pclk) begin
        presetn = 1'b0;
      end
      #(PULSE_NS);
`ifdef DDM_SPARES
      spare_wrong = 0;
      for (s = 0; s < SPARES; s = s + 1) begin
        spare_want = SPARE_PCLK[s] ? !pulse_pclk : !pulse_clk;
        if (spare_q[s] !== spare_want) begin
          $display("SPARE_WRONG %0s %0s holds %b at the end of the pulse, not %b", label, spare_name(s),
                   spare_q[s], spare_want);
          spare_wrong = spare_wrong + 1;
        end
      end
`endif
`ifdef DDM_USED_SPARES
      used_wrong = 0;
      for (s = 0; s < USED; s = s + 1) begin
        if ((USED_PCLK[s] ? pulse_pclk : pulse_clk) && used_q[s] !== 1'b0) begin
          $display("USED_WRONG %0s %0s holds %b at the end of its reset's pulse, not 0", label, used_name(s),
                   used_q[s]);
          used_wrong = used_wrong + 1;
        end
      end
`endif
      rst_n = 1'b1;
      presetn = 1'b1;
`ifdef DDM_SPARES
      spares_release;
`endif
      released = $realtime;
      samples = 0;
      for (j = 0; j < OUTPUTS; j = j + 1) begin
        unknown[j] = 0;
      end
      checking = 1'b1;
      repeat (WINDOW) @(posedge clk);
      checking = 1'b0;
`ifdef DDM_SPARES
      for (s = 0; s < SPARES; s = s + 1) begin
        if (spare_q[s] !== 1'b0) begin
          $display("SPARE_WRONG %0s %0s holds %b at the end of the window, not 0", label, spare_name(s),
                   spare_q[s]);
          spare_wrong = spare_wrong + 1;
        end
      end
      $display("SPARE_CASE %0s %0d spare flip-flops, %0d on pclk, %0d wrong", label, SPARES,
               $countones(SPARE_PCLK), spare_wrong);
`ifdef DDM_USED_SPARES
      for (s = 0; s < USED; s = s + 1) begin
        if (used_q[s] !== 1'b0) begin
          $display("USED_WRONG %0s %0s holds %b at the end of the window, not 0", label, used_name(s), used_q[s]);
          used_wrong = used_wrong + 1;
        end
      end
      $display("USED_CASE %0s %0d used spare flip-flops, %0d on pclk, %0d wrong", label, USED,
               $countones(USED_PCLK), used_wrong);
`endif
      spare_total_wrong = spare_total_wrong + spare_wrong;
`endif
      $display("RESET_CASE %0s release %0.3f ns, %0d samples to %0.3f ns", label, released,
               samples, $realtime);
      for (j = 0; j < OUTPUTS; j = j + 1) begin
        if (unknown[j] != 0) begin
          $display("UNKNOWN %0s %0s %0d of %0d samples, first %0.3f ns after release", label,
                   output_name(j), unknown[j], samples, first_unknown[j] - released);
          total_unknown = total_unknown + 1;
        end
      end
      $display("VALUES %0s m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b pready=%b pslverr=%b irq=%b scan_out=%b",
               label, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pready, pslverr, irq, scan_out);
    end
  endtask

  // The first reset falls at 1.7 ns, before the first clock edge, on an all-X state:
  // only both resets together can define both domains from there. The one-domain
  // resets follow on the defined state, where they must not bring an unknown back.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b0;
    total_unknown = 0;
    released = 0.0;
`ifdef DDM_SPARES
    spare_total_wrong = 0;
`endif
    reset_case("both", 1'b1, 1'b1);
    reset_case("rst_n", 1'b1, 1'b0);
    reset_case("presetn", 1'b0, 1'b1);
    $display("RESET_SUMMARY %0d unknown in %0d cases, window %0d clk cycles", total_unknown, 3, WINDOW);
    $finish;
  end

endmodule
