// -----------------------------------------------------------------------------
// tests/unit/fft/tb_ddm_fft.v: unit bench of the FFT and power units
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_ddm_fft;

  localparam TW = 8;
  localparam MAX_CYCLES = 65536;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          en = 1'b0;
  reg          in_start = 1'b0;
  reg  [15:0]  in_re = 16'd0;
  reg  [15:0]  in_im = 16'd0;
  reg  [TW-1:0] in_tag = {TW{1'b0}};
  reg          d_start = 1'b0;
  reg  [15:0]  d_re = 16'd0;
  reg  [15:0]  d_im = 16'd0;
  reg  [TW-1:0] d_tag = {TW{1'b0}};
  reg  [4:0]   d_shift = 5'd0;

  wire          out_start;
  wire [15:0]   out_re;
  wire [15:0]   out_im;
  wire [TW-1:0] out_tag;
  wire          sat;
  wire          p_start;
  wire [31:0]   p_p;
  wire [TW-1:0] p_tag;
  wire          pd_start;
  wire [31:0]   pd_p;
  wire [TW-1:0] pd_tag;

  ddm_fft #(.TW(TW)) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (en),
    .scan_en   (1'b0),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_start (out_start),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag),
    .sat       (sat)
  );

  ddm_power #(.TW(TW)) u_pow (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (en),
    .scan_en   (1'b0),
    .in_start  (out_start),
    .in_re     (out_re),
    .in_im     (out_im),
    .in_tag    (out_tag),
    .pshift    (out_tag[4:0]),
    .out_start (p_start),
    .out_p     (p_p),
    .out_tag   (p_tag)
  );

  ddm_power #(.TW(TW)) u_pow_d (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (en),
    .scan_en   (1'b0),
    .in_start  (d_start),
    .in_re     (d_re),
    .in_im     (d_im),
    .in_tag    (d_tag),
    .pshift    (d_shift),
    .out_start (pd_start),
    .out_p     (pd_p),
    .out_tag   (pd_tag)
  );

  // Stimulus word, from bit 0: en; in_start; in_re 17:2; in_im 33:18; in_tag 41:34;
  // d_start 42; d_re 58:43; d_im 74:59; d_tag 82:75; d_shift 87:83. u_pow_d takes the
  // d_* inputs directly; each enabled cycle writes one line of outputs for bench.py.
  reg [127:0] stim [0:MAX_CYCLES-1];
  reg [1023:0] stim_file;
  reg [1023:0] log_file;
  integer cycles;
  integer fd;
  integer c;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("stim=%s", stim_file)) begin
      $display("FAIL: no +stim");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_file)) begin
      $display("FAIL: no +log");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL: no +cycles");
      $finish;
    end
    $readmemh(stim_file, stim, 0, cycles - 1);
    fd = $fopen(log_file, "w");
    // Reset: a falling edge at 1 ns, so that every asynchronous reset sees it, held
    // over three edges, released at a falling edge.
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (c = 0; c < cycles; c = c + 1) begin
      @(negedge clk);
      en = stim[c][0];
      in_start = stim[c][1];
      in_re = stim[c][17:2];
      in_im = stim[c][33:18];
      in_tag = stim[c][41:34];
      d_start = stim[c][42];
      d_re = stim[c][58:43];
      d_im = stim[c][74:59];
      d_tag = stim[c][82:75];
      d_shift = stim[c][87:83];
      #4;
      if (en) begin
        $fwrite(fd, "%0d %0d %h %h %h %0d %0d %h %h %0d %h %h\n",
                c, out_start, out_re, out_im, out_tag, sat,
                p_start, p_p, p_tag, pd_start, pd_p, pd_tag);
      end
    end
    $fclose(fd);
    $display("bench: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
