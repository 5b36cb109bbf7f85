// ============================================================================
// a2a_select.sv : read-data selection from the banks to the ports
// ============================================================================

module a2a_select
  import a2a_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_enable,

  // Bank read data at the pins
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0]     rd_data,

  // Grants, loaded at edge 1
  input  logic [PORTS-1:0]                     read_valid,
  input  logic [PORTS-1:0][1:0]                read_source,
  input  logic [PORTS-1:0][BANK_W-1:0]         read_bank,
  input  logic [PORTS-1:0][3:0]                read_dest,

  // First selection level, loaded at edge 6
  output logic [PORTS-1:0][1:0][FLIT_W-1:0]    half_data,
  output logic [PORTS-1:0]                     flit_valid,
  output logic [PORTS-1:0][1:0]                flit_source,
  output logic [PORTS-1:0][3:0]                flit_dest,

  output logic                                 busy
);

  // Tag registers by the edge that loads them
  logic [PORTS-1:0]                  edge_valid  [2:5];
  logic [PORTS-1:0][1:0]             edge_source [2:5];
  logic [PORTS-1:0][BANK_W-1:0]      edge_bank   [2:5];
  logic [PORTS-1:0][3:0]             edge_dest   [2:5];

  logic [NUM_BANKS-1:0]              capture;
  logic [FLIT_W-1:0]                 bank_data   [NUM_BANKS];

  // ==========================================================================
  // Flit tags, edges 2 to 6
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 2; e <= 5; e++) begin
        edge_valid[e] <= '0;
      end
      flit_valid <= '0;
    end else begin
      edge_valid[2] <= read_valid;
      for (int e = 3; e <= 5; e++) begin
        edge_valid[e] <= edge_valid[e-1];
      end
      flit_valid <= edge_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    edge_source[2] <= read_source;
    edge_bank[2]   <= read_bank;
    edge_dest[2]   <= read_dest;
    for (int e = 3; e <= 5; e++) begin
      edge_source[e] <= edge_source[e-1];
      edge_bank[e]   <= edge_bank[e-1];
      edge_dest[e]   <= edge_dest[e-1];
    end
    flit_source <= edge_source[5];
    flit_dest   <= edge_dest[5];
  end

  always_comb begin
    busy = |flit_valid;
    for (int e = 2; e <= 5; e++) begin
      busy = busy | (|edge_valid[e]);
    end
  end

  // ==========================================================================
  // Read data capture, edge 5
  // ==========================================================================

  // A bank is captured in the cycle after its data leaves the bucket
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        capture[s*BANKS + b] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          capture[s*BANKS + b] = capture[s*BANKS + b]
                               | (edge_valid[4][p]
                                  & (edge_source[4][p] == 2'(s))
                                  & (edge_bank[4][p] == BANK_W'(b)));
        end
      end
    end
  end

  for (genvar i = 0; i < NUM_BANKS; i++) begin : bank_capture
    logic              bank_clk;
    logic [FLIT_W-1:0] data_q;

    a2a_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture[i]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data_q <= rd_data[i];
    end

    assign bank_data[i] = data_q;
  end

  // ==========================================================================
  // First selection level, edge 6
  // ==========================================================================

  // Half 0 holds the western sources 0 and 2, half 1 the eastern sources 1
  // and 3, so that no half gathers read data from both ends of the strip
  for (genvar p = 0; p < PORTS; p++) begin : port_select
    logic [1:0]         source;
    logic [BANK_W-1:0]  bank;
    logic [2*BANKS-1:0] pick;

    assign source = edge_source[5][p];
    assign bank   = edge_bank[5][p];

    always_comb begin
      for (int j = 0; j < 2*BANKS; j++) begin
        pick[j] = (source[1] == (j >= BANKS)) & (bank == BANK_W'(j % BANKS));
      end
    end

    for (genvar h = 0; h < 2; h++) begin : half
      logic              load;
      logic [FLIT_W-1:0] data_next;
      logic              half_clk;
      logic [FLIT_W-1:0] data_q;

      assign load = edge_valid[5][p] & (source[0] == 1'(h));

      always_comb begin
        data_next = '0;
        for (int j = 0; j < 2*BANKS; j++) begin
          if (pick[j]) begin
            data_next = data_next | bank_data[(h + 2*(j / BANKS))*BANKS + j % BANKS];
          end
        end
      end

      a2a_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        data_q <= data_next;
      end

      assign half_data[p][h] = data_q;
    end
  end

endmodule
