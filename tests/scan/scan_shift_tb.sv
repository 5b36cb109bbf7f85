// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of one netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // A chain is measured by the lag at which scan_out repeats scan_in. The
  // lags searched reach twice the specification's 500 flops, so a chain that
  // has grown is still measured, and the compare window follows them.
  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int MAX_LAG = 1024;
  localparam int WINDOW  = 256;
  localparam int CYCLES  = MAX_LAG + WINDOW;

  // ==========================================================================
  // Shift mode at 100 MHz
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  `SCAN_DUT dut (
`ifdef SCAN_TOP_LEVEL
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .aclken    (1'b0),
`endif
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Pattern and capture
  // ==========================================================================

  bit          sent     [CHAINS][CYCLES];
  bit          received [CHAINS][CYCLES];
  logic [31:0] state    [CHAINS];
  int          seed = 1;

  // xorshift32, one stream per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // scan_out is read at the falling edge, before scan_in changes, so a bit
  // sent in cycle t returns in cycle t + length.
  task automatic shift();
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
        state[c]       = next_state(state[c]);
        sent[c][t]     = state[c][0];
        scan_in[c]     = state[c][0];
      end
    end
  endtask

  // ==========================================================================
  // Lag search
  // ==========================================================================

  task automatic measure(input int c);
    int  found;
    int  length;
    int  inversion;
    bit  ones;
    bit  zeros;
    bit  equal;

    found = 0;
    length  = -1;
    for (int lag = 0; lag < MAX_LAG; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        equal = 1'b1;
        for (int t = MAX_LAG; t < CYCLES && equal; t++)
          equal = received[c][t] == (sent[c][t - lag] ^ invert[0]);
        if (equal) begin
          found++;
          length    = lag;
          inversion = invert;
        end
      end
    end

    ones  = 1'b0;
    zeros = 1'b0;
    for (int t = MAX_LAG; t < CYCLES; t++) begin
      ones  |= received[c][t];
      zeros |= !received[c][t];
    end

    if (found == 1)
      $display("CHAIN %0d length %0d inversion %0d", c, length, inversion);
    else if (found > 1)
      $display("CHAIN %0d ambiguous %0d", c, found);
    else if (!ones || !zeros)
      $display("CHAIN %0d constant %0d", c, ones);
    else
      $display("CHAIN %0d lost", c);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h9E37_79B9 * (c + 1) ^ seed;
    $display("scan shift: %0d chains, %0d cycles, lags 0 to %0d", CHAINS, CYCLES, MAX_LAG - 1);
    shift();
    for (int c = 0; c < CHAINS; c++)
      measure(c);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
