// ============================================================================
// a2a_alloc.sv : bank to port match, one per cycle
// ============================================================================

module a2a_alloc
  import a2a_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [SOURCES-1:0]  request      [PORTS],
  input  logic [BANK_W-1:0]   request_bank [PORTS][SOURCES],
  output logic [SOURCES-1:0]  grant        [PORTS]
);

  logic [1:0]         rotation;
  logic [SOURCES-1:0] match [SOURCES][PORTS];

  // Rotation counter
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // ==========================================================================
  // Match for each rotation value
  // ==========================================================================

  for (genvar r = 0; r < SOURCES; r++) begin : rotation_match
    logic [SOURCES-1:0] result [PORTS];
    logic [1:0]         port;
    logic [1:0]         source;
    logic               blocked;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        result[p] = '0;
      end

      // Rotation step
      for (int p = 0; p < PORTS; p++) begin
        source            = 2'((p + r) % SOURCES);
        result[p][source] = request[p][source];
      end

      // Fill-in step
      for (int turn = 0; turn < PORTS; turn++) begin
        port = 2'((r + turn) % PORTS);
        for (int k = 1; k < SOURCES; k++) begin
          source  = 2'((int'(port) + r + k) % SOURCES);
          blocked = |result[port];
          for (int q = 0; q < PORTS; q++) begin
            blocked = blocked | (result[q][source] & (request_bank[q][source] == request_bank[port][source]));
          end
          result[port][source] = request[port][source] & ~blocked;
        end
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : port_result
      assign match[r][p] = result[p];
    end
  end

  // All four are built, so the counter only selects at the end of the path
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = match[rotation][p];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : port_check
    grant_requested : assert property (@(posedge clk) disable iff (rst)
      (grant[p] & ~request[p]) == '0);

    grant_single : assert property (@(posedge clk) disable iff (rst)
      (grant[p] & (grant[p] - 1'b1)) == '0);

    for (genvar q = p + 1; q < PORTS; q++) begin : pair_check
      for (genvar s = 0; s < SOURCES; s++) begin : source_check
        bank_single : assert property (@(posedge clk) disable iff (rst)
          !(grant[p][s] && grant[q][s] && request_bank[p][s] == request_bank[q][s]));
      end
    end
  end

endmodule
