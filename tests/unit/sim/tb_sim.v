// -----------------------------------------------------------------------------
// tests/unit/sim/tb_sim.v: bench of the simulator wrapper's verdicts
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_sim;

  reg [8*16-1:0] mode;
  reg            flag;

  initial begin
    flag = 1'b1;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "pass";
    end
    #5;
    // assertion on an unknown value at 5 ns
    if (mode == "early") begin
      flag = 1'bx;
      assert (flag);
      flag = 1'b1;
    end
    #15;
    // failures at 20 ns
    if (mode == "error") begin
      $error("tb_sim: error");
    end
    if (mode == "fatal") begin
      $fatal(1, "tb_sim: fatal");
    end
    if (mode == "late") begin
      flag = 1'b0;
      assert (flag);
    end
    if (mode == "hang") begin
      forever #1 flag = ~flag;
    end
    if (mode == "noend") begin
      $display("tb_sim: no finish");
    end else begin
      $display("tb_sim: done");
      $finish;
    end
  end

endmodule
