// ============================================================================
// formal_clock.v : core clock toggling on every formal step
// ============================================================================

// Read with read_verilog -formal, which has the global clock that the slang
// front end lacks
module formal_clock (
  input clk
);

  reg clk_q;

  always @($global_clock) begin
    clk_q <= clk;
  end

  always @* begin
    assume (clk != clk_q);
  end

endmodule
