// ============================================================================
// bist_tb.sv : memory BIST through AXI4-Lite on the block's netlists
// ============================================================================

module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS       = `BIST_BANKS;
  localparam int MACROS      = 8 * BANKS;
  localparam int CYCLE_LIMIT = 20000;
  localparam int TIMEOUT     = 400;

  localparam logic [11:0] ADDR_CONTROL    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h020;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h024;

  localparam int CLUSTER     = 3;
  localparam int BIST_START  = 8;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_PASS = 4;

  // ==========================================================================
  // Clock and aclken
  // ==========================================================================

  logic   clk    = 1'b0;
  logic   aclken = 1'b0;
  logic   axi_next;
  longint cycle  = 0;

  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // axi_next mirrors the design's aclken register: high in the core cycles
  // that end with an axi_clk edge
  always @(posedge clk) begin
    aclken   <= ~aclken;
    axi_next <= aclken;
    cycle    <= cycle + 1;
  end

  // ==========================================================================
  // Design, idle but for AXI4-Lite
  // ==========================================================================

  logic         rst_n       = 1'b0;
  logic         axi_rst_n   = 1'b0;
  logic [55:0]  scan_out;
  logic [3:0]   ing_ready;
  logic [3:0]   egr_valid;
  logic [511:0] egr_data;
  logic [15:0]  egr_dest;
  logic [7:0]   egr_src;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  dobelet_a2a dut (
    .clk            (clk),
    .aclken         (aclken),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (56'd0),
    .scan_out       (scan_out),
    .ing0_valid     (1'b0),
    .ing0_ready     (ing_ready[0]),
    .ing0_head      (1'b0),
    .ing0_dest      (4'd0),
    .ing0_data      (128'd0),
    .ing1_valid     (1'b0),
    .ing1_ready     (ing_ready[1]),
    .ing1_head      (1'b0),
    .ing1_dest      (4'd0),
    .ing1_data      (128'd0),
    .ing2_valid     (1'b0),
    .ing2_ready     (ing_ready[2]),
    .ing2_head      (1'b0),
    .ing2_dest      (4'd0),
    .ing2_data      (128'd0),
    .ing3_valid     (1'b0),
    .ing3_ready     (ing_ready[3]),
    .ing3_head      (1'b0),
    .ing3_dest      (4'd0),
    .ing3_data      (128'd0),
    .egr0_valid     (egr_valid[0]),
    .egr0_data      (egr_data[127:0]),
    .egr0_dest      (egr_dest[3:0]),
    .egr0_src       (egr_src[1:0]),
    .egr0_credit    (1'b0),
    .egr1_valid     (egr_valid[1]),
    .egr1_data      (egr_data[255:128]),
    .egr1_dest      (egr_dest[7:4]),
    .egr1_src       (egr_src[3:2]),
    .egr1_credit    (1'b0),
    .egr2_valid     (egr_valid[2]),
    .egr2_data      (egr_data[383:256]),
    .egr2_dest      (egr_dest[11:8]),
    .egr2_src       (egr_src[5:4]),
    .egr2_credit    (1'b0),
    .egr3_valid     (egr_valid[3]),
    .egr3_data      (egr_data[511:384]),
    .egr3_dest      (egr_dest[15:12]),
    .egr3_src       (egr_src[7:6]),
    .egr3_credit    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (4'hF),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq)
  );

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int failures = 0;

  // Falling edge before the next axi_clk edge, where that edge's handshakes
  // are read without a race against the netlist
  task automatic axi_edge();
    do @(negedge clk); while (axi_next !== 1'b1);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #0.236;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output longint presented);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int waited  = 0;

    axi_edge();
    after_edge();
    presented   = cycle;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    while (!(aw_done && w_done) && waited < TIMEOUT) begin
      axi_edge();
      aw_done |= axi_awvalid && axi_awready;
      w_done  |= axi_wvalid && axi_wready;
      after_edge();
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      waited++;
    end
    do begin
      axi_edge();
      waited++;
    end while (!axi_bvalid && waited < TIMEOUT);
    if (!axi_bvalid || axi_bresp != 2'd0) begin
      $display("write of 0x%03h: no OKAY response after %0d axi_clk cycles", address, waited);
      failures++;
    end
    after_edge();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    axi_edge();
    after_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      axi_edge();
      waited++;
    end while (!axi_arready && waited < TIMEOUT);
    after_edge();
    axi_arvalid = 1'b0;
    do begin
      axi_edge();
      waited++;
    end while (!axi_rvalid && waited < TIMEOUT);
    data = axi_rdata;
    if (!axi_rvalid || axi_rresp != 2'd0) begin
      $display("read of 0x%03h: no OKAY response after %0d axi_clk cycles", address, waited);
      failures++;
    end
    after_edge();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // +claim=none says that every macro must pass, +claim=M that exactly
  // macro M must fail
  initial begin
    string       claim;
    int          faulty;
    longint      started;
    longint      cycles;
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [63:0] fail;
    logic [63:0] expected;

    faulty = -1;
    if (!$value$plusargs("claim=%s", claim))
      claim = "none";
    if (claim != "none")
      faulty = claim.atoi();
    expected = (faulty >= 0) ? 64'd1 << faulty : 64'd0;
    $display("bist: %0d macros, claim %s", MACROS, claim);

    // Resets of the bench's own runs, both from time 0
    fork
      begin
        repeat (12) @(posedge clk);
        #0.236 axi_rst_n = 1'b1;
      end
      begin
        repeat (40) @(posedge clk);
        #0.236 rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk);

    // Start, then STATUS until done
    axi_write(ADDR_CONTROL, 32'(CLUSTER) | 32'(1 << BIST_START), started);
    do
      axi_read(ADDR_STATUS, status);
    while (!(status[STATUS_DONE] && !status[STATUS_BUSY]) && cycle - started < 2 * CYCLE_LIMIT);
    cycles = cycle - started;
    axi_read(ADDR_BIST_FAIL0, fail0);
    axi_read(ADDR_BIST_FAIL1, fail1);
    fail = {fail1, fail0};

    // Macro table
    $display("%-5s  %-6s  %-4s  %-4s  %-4s  %-8s  %s", "macro", "bucket", "bank", "half", "fail", "expected",
             "state");
    for (int m = 0; m < MACROS; m++)
      $display("%-5d  %-6d  %-4d  %-4s  %-4d  %-8d  %s", m, m / (2 * BANKS), (m / 2) % BANKS,
               m % 2 ? "hi" : "lo", fail[m], expected[m], fail[m] == expected[m] ? "PASS" : "FAIL");

    // Judgement
    $display("FIGURE bist_cycles %0d", cycles);
    if (!status[STATUS_DONE] || status[STATUS_BUSY]) begin
      $display("BIST not done %0d cycles after its start (STATUS %h)", cycles, status);
      failures++;
    end else if (cycles > CYCLE_LIMIT) begin
      $display("BIST took %0d cycles from the start write to done, the limit is %0d", cycles, CYCLE_LIMIT);
      failures++;
    end
    if (fail !== expected) begin
      $display("BIST_FAIL1,0 = %h, expected %h", fail, expected);
      failures++;
    end
    if (status[STATUS_PASS] !== (faulty < 0)) begin
      $display("STATUS.BIST_PASS %b with claim %s", status[STATUS_PASS], claim);
      failures++;
    end
    if (failures == 0)
      $display("NETLIST BIST PASS");
    else
      $display("NETLIST BIST FAIL %0d", failures);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= 4 * CYCLE_LIMIT);
    $display("NETLIST BIST FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
