// ============================================================================
// a2a_clock_div.sv : AXI4-Lite clock from the registered aclken
// ============================================================================

module a2a_clock_div (
  input  logic clk,
  input  logic aclken,
  input  logic test_enable,
  output logic axi_clk
);

  logic enable;

  // No reset, so axi_clk keeps running through every reset
  always_ff @(posedge clk) begin
    enable <= aclken;
  end

  a2a_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (axi_clk)
  );

endmodule
