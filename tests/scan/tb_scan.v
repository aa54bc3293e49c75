// -----------------------------------------------------------------------------
// tests/scan/tb_scan.v: scan flush bench of the ddm netlist
// -----------------------------------------------------------------------------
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

  // Shift mode: scan_en = 1, test_mode = 1, resets high, both clocks at 40 ns in
  // phase. At each falling edge the bench records scan_out, then applies the next
  // stimulus word, which the next rising edge shifts in: a chain of L flip-flops
  // returns the bit applied at t in the word recorded at t + L.
  // +stimulus=FILE (9-bit words), +response=FILE (written), +cycles=N.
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
