// -----------------------------------------------------------------------------
// tests/unit/sim/syntax_error.v: a bench that does not compile
// -----------------------------------------------------------------------------
module syntax_error;

  initial begin
    undeclared_type value;
  end

endmodule
