// ============================================================================
// ring_loop_tb.sv : sixteen ring units in a loop, all injecting
// ============================================================================

module ring_loop_tb;
  import a2a_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES    = 16;
  localparam int MESSAGES = NODES - 1;

  // 1,920 message hops over 16 links need at least 120 cycles
  localparam int BOUND    = 5 * 120;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Sixteen ring units, link n from node n to node n + 1
  // ==========================================================================

  logic [NODES-1:0] link_valid;
  logic [NODES-1:0] link_ready;
  logic [63:0]      link_data [NODES];

  logic [NODES-1:0] inject_valid;
  logic [NODES-1:0] inject_ready;
  logic [63:0]      inject_data [NODES];
  logic [NODES-1:0] receive_valid;
  logic [63:0]      receive_data [NODES];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    localparam int PREVIOUS = (n + NODES - 1) % NODES;

    a2a_ring u_ring (
      .clk            (clk),
      .rst            (rst),
      .run            (run),
      .cluster        (4'(n)),
      .test_enable    (1'b0),
      .ring_in_valid  (link_valid[PREVIOUS]),
      .ring_in_ready  (link_ready[PREVIOUS]),
      .ring_in_data   (link_data[PREVIOUS]),
      .ring_out_valid (link_valid[n]),
      .ring_out_ready (link_ready[n]),
      .ring_out_data  (link_data[n]),
      .inject_valid   (inject_valid[n]),
      .inject_ready   (inject_ready[n]),
      .inject_data    (inject_data[n]),
      .receive_valid  (receive_valid[n]),
      .receive_data   (receive_data[n])
    );
  end

  // ==========================================================================
  // Messages
  // ==========================================================================

  // Payload fields carry source and destination, so a swap shows
  function automatic logic [63:0] message(int source, int dest);
    logic [63:0] word;
    word                              = '0;
    word[MSG_DEST_LSB +: 4]           = 4'(dest);
    word[MSG_SRC_LSB +: 4]            = 4'(source);
    word[MSG_LAYER]                   = 1'((source + dest) % 2);
    word[MSG_TOTAL_LSB +: TOTAL_W]    = TOTAL_W'(source * 256 + dest);
    word[MSG_OFF1_LSB +: TOTAL_W]     = TOTAL_W'(dest * 256 + source);
    word[MSG_OFF2_LSB +: TOTAL_W]     = TOTAL_W'(7 * source + 3 * dest + 1);
    word[MSG_OFF3_LSB +: TOTAL_W]     = TOTAL_W'(8191 - source - 16 * dest);
    return word;
  endfunction

  // ==========================================================================
  // Count unit model: each node sends to own + 1 upwards
  // ==========================================================================

  int start_cycle [NODES];
  int step        [NODES];
  int cycle;

  for (genvar n = 0; n < NODES; n++) begin : g_sender
    assign inject_valid[n] = !rst && cycle >= start_cycle[n] && step[n] <= MESSAGES;
    assign inject_data[n]  = message(n, (n + step[n]) % NODES);

    always @(posedge clk) begin
      if (rst) begin
        step[n] <= 1;
      end else if (inject_valid[n] && inject_ready[n]) begin
        step[n] <= step[n] + 1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit               expected [NODES][NODES];
  bit               received [NODES][NODES];
  logic [NODES-1:0] waiting;
  logic [63:0]      waiting_data [NODES];
  int               arrivals;
  int               errors;

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(posedge clk) begin
    if (!rst) begin

      // A message not taken stays on its link unchanged
      for (int n = 0; n < NODES; n++) begin
        if (waiting[n] && (!link_valid[n] || link_data[n] !== waiting_data[n])) begin
          fail($sformatf("link %0d withdrew or changed a message before it was taken", n));
        end
      end

      // Arrivals at their destinations
      for (int n = 0; n < NODES; n++) begin
        if (receive_valid[n]) begin
          int source;
          int dest;
          source = int'(receive_data[n][MSG_SRC_LSB +: 4]);
          dest   = int'(receive_data[n][MSG_DEST_LSB +: 4]);
          if (dest != n) begin
            fail($sformatf("node %0d received a message for %0d", n, dest));
          end else if (!expected[source][dest]) begin
            fail($sformatf("node %0d received an unexpected message from %0d", n, source));
          end else if (received[source][dest]) begin
            fail($sformatf("node %0d received the message from %0d twice", n, source));
          end else if (receive_data[n] !== message(source, dest)) begin
            fail($sformatf("node %0d received a corrupt message from %0d", n, source));
          end else begin
            received[source][dest] = 1'b1;
            arrivals++;
          end
        end
      end
    end
    for (int n = 0; n < NODES; n++) begin
      waiting[n]      <= !rst && link_valid[n] && !link_ready[n];
      waiting_data[n] <= link_data[n];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;
  int spread;
  int wanted;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    spread = seed == 0 ? 0 : 64;

    // Every node at once, or from random cycles within the spread
    for (int n = 0; n < NODES; n++) begin
      start_cycle[n] = spread == 0 ? 0 : $urandom(seed * NODES + n) % spread;
    end

    wanted = 0;
    for (int source = 0; source < NODES; source++) begin
      for (int dest = 0; dest < NODES; dest++) begin
        expected[source][dest] = source != dest;
        received[source][dest] = 1'b0;
        wanted += int'(expected[source][dest]);
      end
    end

    cycle    = 0;
    arrivals = 0;
    errors   = 0;

    // Reset as the top releases it, run a cycle before rst. The test drives
    // its inputs at falling edges, clear of the clock gates' latches.
    repeat (4) @(negedge clk);
    run = 1'b1;
    @(negedge clk);
    rst = 1'b0;

    while (arrivals < wanted && cycle < BOUND) begin
      @(negedge clk);
      cycle++;
    end

    for (int source = 0; source < NODES; source++) begin
      for (int dest = 0; dest < NODES; dest++) begin
        if (expected[source][dest] && !received[source][dest]) begin
          fail($sformatf("message from %0d to %0d never arrived", source, dest));
        end
      end
    end

    // Anything still moving after the last arrival is a duplicate
    repeat (2 * NODES) @(negedge clk);
    if (link_valid != '0) begin
      fail("links still busy after the last arrival");
    end

    $display("FIGURE ring_loop_cycles %0d", cycle);
    $display("arrivals %0d of %0d, seed %0d", arrivals, wanted, seed);
    if (errors == 0) begin
      $display("RING LOOP PASS");
    end else begin
      $display("RING LOOP FAIL");
    end
    $finish;
  end

endmodule
