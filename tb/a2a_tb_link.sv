// ============================================================================
// a2a_tb_link.sv : network receiver model of one egress link
// ============================================================================

module a2a_tb_link
  import a2a_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic judge,
  input  int   port,
  input  logic flit_valid,
  input  logic remove_enable,
  input  int   delay,
  output logic credit,
  output int   stored
);

  // Receiver and credit loop sizes
  localparam int DEPTH   = 16;
  localparam int LATENCY = 9;
  localparam int HISTORY = 16;

  longint cycle          = 0;
  longint sent_total     = 0;
  longint returned_total = 0;
  longint returned_history [HISTORY];
  longint pending [$];

  initial begin
    credit = 1'b0;
    stored = 0;
  end

  always @(posedge clk) begin
    longint allowed;

    // Link reset with the core
    // The receiver drops its flits and its pending credits, and sends
    // nothing while rst_n is low.
    if (!rst_n) begin
      stored         = 0;
      sent_total     = 0;
      returned_total = 0;
      pending.delete();
      for (int i = 0; i < HISTORY; i++)
        returned_history[i] = 0;
      credit <= 1'b0;
    end else begin

      // Credit sent in the cycle just ended
      if (credit)
        returned_total++;
      returned_history[cycle % HISTORY] = returned_total;

      // Arrival and overflow
      if (flit_valid) begin
        sent_total++;
        stored++;
        if (judge && stored > DEPTH)
          fail($sformatf("egress %0d: receiver overflow, %0d flits for %0d entries", port, stored, DEPTH));

        // Credit loop bound
        // A flit in cycle t may use only the 16 initial credits and those
        // returned up to cycle t - 9.
        allowed = DEPTH;
        if (cycle >= LATENCY)
          allowed += returned_history[(cycle - LATENCY) % HISTORY];
        if (judge && sent_total > allowed)
          fail($sformatf("egress %0d: flit %0d sent with only %0d credits returned 9 cycles before",
                         port, sent_total, allowed - DEPTH));
      end

      // Removal, one a cycle
      if (remove_enable && stored > 0) begin
        stored--;
        pending.push_back(cycle + longint'(delay));
      end

      // Credit of the next cycle
      if (pending.size() > 0 && pending[0] <= cycle + 1) begin
        void'(pending.pop_front());
        credit <= 1'b1;
      end else begin
        credit <= 1'b0;
      end
    end

    cycle++;
  end

endmodule
