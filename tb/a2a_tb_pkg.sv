// ============================================================================
// a2a_tb_pkg.sv : testbench verdict, random numbers and field helpers
// ============================================================================

package a2a_tb_pkg;

  // Verdict
  localparam int FAILURE_LIMIT = 20;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Random numbers
  // Every agent keeps its own xorshift state, so a run repeats exactly for one
  // +seed whatever the simulator does to $urandom.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_random(input int seed, input int stream);
    logic [31:0] x;
    x = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    repeat (4) x = next_random(x);
    return x;
  endfunction

  // Header fields
  function automatic int header_total(input logic [127:0] first, input logic [127:0] second);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += int'(first[16*i +: 16]);
      total += int'(second[16*i +: 16]);
    end
    return total;
  endfunction

endpackage
