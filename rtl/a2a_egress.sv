// ============================================================================
// a2a_egress.sv : egress link register and credit input
// ============================================================================

module a2a_egress
  import a2a_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,
  input  logic                          test_enable,

  // First selection level
  input  logic [1:0][FLIT_W-1:0]        half_data,
  input  logic                          flit_valid,
  input  logic [1:0]                    flit_source,
  input  logic [3:0]                    flit_dest,

  // Link
  output logic                          egr_valid,
  output logic [FLIT_W-1:0]             egr_data,
  output logic [3:0]                    egr_dest,
  output logic [1:0]                    egr_src,
  input  logic                          egr_credit,

  output logic                          credit,
  output logic                          busy
);

  logic valid_q;
  logic link_clk;

  // Egress register, edge 7
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= flit_valid;
    end
  end

  a2a_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    egr_data <= half_data[flit_source[0]];
    egr_dest <= flit_dest;
    egr_src  <= flit_source;
  end

  // Low from the assertion of rst_n, ahead of the reset pipeline
  assign egr_valid = valid_q & run;

  assign busy = valid_q;

  // Credit input at the pin. It is cleared in reset, so a return seen in the
  // last reset cycle is not added to the reloaded count.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= egr_credit;
    end
  end

endmodule
