// Scan flush test bench: the stitched netlist of ddm in shift mode.
// scan_en = 1 and test_mode = 1 (reset synchronizers bypassed); rst_n and presetn stay
// high, so no flip-flop is cleared; every other input is 0. clk and pclk both run at
// 40 ns (25 MHz), in phase. Each cycle, at the falling edge, the bench records scan_out
// (the state after the rising edges so far) and then applies the next word of the
// stimulus to scan_in, which the next rising edge shifts in. So, for a chain of L
// flip-flops, the word recorded at falling edge t + L holds the bit applied at t.
//   +stimulus=FILE  one 9-bit word a line, scan_in[8:0], as $readmemb reads it
//   +response=FILE  written: one 9-bit word a line, scan_out[8:0]
//   +cycles=N       number of words applied and recorded (at most MAX_CYCLES)
// tests/scan/scan_chains.py writes the stimulus and checks the response.
`timescale 1ns / 1ps

module tb_scan;

  localparam integer MAX_CYCLES = 16384;
  localparam real HALF_PERIOD_NS = 20.0;

  reg         clk;
  reg         pclk;
  reg  [8:0]  scan_in;
  wire [8:0]  scan_out;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;

  reg [8:0]    stimulus [0:MAX_CYCLES-1];
  reg [8*512-1:0] stimulus_file;
  reg [8*512-1:0] response_file;
  integer      cycles;
  integer      cycle;
  integer      response;

  ddm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fe_i          (2'b00),
    .fe_q          (2'b00),
    .cr_code       (2'b00),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
  end

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  initial begin
    scan_in = 9'd0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "tb_scan: +stimulus=FILE is missing");
    end
    if (!$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "tb_scan: +response=FILE is missing");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "tb_scan: +cycles=N is missing");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "tb_scan: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "tb_scan: cannot write the response file");
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $display("tb_scan: %0d shift cycles at 40 ns", cycles);
    $finish;
  end

endmodule
