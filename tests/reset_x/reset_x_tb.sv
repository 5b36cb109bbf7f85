// ============================================================================
// reset_x_tb.sv : four-state run, control outputs known after reset
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths of the specification, in clk cycles
  localparam int CORE_RESET = 32;
  localparam int AXI_RESET  = 8;

  localparam int IDLE_CYCLES = 64;
  localparam int TIMEOUT     = 200;
  localparam int CONTROLS    = 19;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [31:0] ID_VALUE     = 32'hA2A0_0100;

  // ==========================================================================
  // Clock and aclken
  // ==========================================================================

  logic clk    = 1'b0;
  logic aclken = 1'b0;
  logic axi_next;

  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // axi_clk rises at the core edge after each one with aclken high.
  // axi_next mirrors the design's aclken register, so it is high in the
  // core cycles that end with an axi_clk edge.
  always @(posedge clk) begin
    aclken   <= ~aclken;
    axi_next <= aclken;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Data and side inputs are unknown while their valid is low
  logic         rst_n       = 1'b0;
  logic         axi_rst_n   = 1'b1;
  logic [55:0]  scan_in     = '0;
  logic [55:0]  scan_out;
  logic [3:0]   ing_valid   = '0;
  logic [3:0]   ing_ready;
  logic [3:0]   ing_head    = 'x;
  logic [15:0]  ing_dest    = 'x;
  logic [511:0] ing_data    = 'x;
  logic [3:0]   egr_valid;
  logic [511:0] egr_data;
  logic [15:0]  egr_dest;
  logic [7:0]   egr_src;
  logic [3:0]   egr_credit  = '0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data   = 'x;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [63:0]  ring_out_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = 'x;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = 'x;
  logic [3:0]   axi_wstrb   = 'x;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = 'x;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b1;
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
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_head      (ing_head[0]),
    .ing0_dest      (ing_dest[3:0]),
    .ing0_data      (ing_data[127:0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_head      (ing_head[1]),
    .ing1_dest      (ing_dest[7:4]),
    .ing1_data      (ing_data[255:128]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_head      (ing_head[2]),
    .ing2_dest      (ing_dest[11:8]),
    .ing2_data      (ing_data[383:256]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_head      (ing_head[3]),
    .ing3_dest      (ing_dest[15:12]),
    .ing3_data      (ing_data[511:384]),
    .egr0_valid     (egr_valid[0]),
    .egr0_data      (egr_data[127:0]),
    .egr0_dest      (egr_dest[3:0]),
    .egr0_src       (egr_src[1:0]),
    .egr0_credit    (egr_credit[0]),
    .egr1_valid     (egr_valid[1]),
    .egr1_data      (egr_data[255:128]),
    .egr1_dest      (egr_dest[7:4]),
    .egr1_src       (egr_src[3:2]),
    .egr1_credit    (egr_credit[1]),
    .egr2_valid     (egr_valid[2]),
    .egr2_data      (egr_data[383:256]),
    .egr2_dest      (egr_dest[11:8]),
    .egr2_src       (egr_src[5:4]),
    .egr2_credit    (egr_credit[2]),
    .egr3_valid     (egr_valid[3]),
    .egr3_data      (egr_data[511:384]),
    .egr3_dest      (egr_dest[15:12]),
    .egr3_src       (egr_src[7:6]),
    .egr3_credit    (egr_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  string  names [CONTROLS] = '{"ing0_ready", "ing1_ready", "ing2_ready", "ing3_ready",
                               "egr0_valid", "egr1_valid", "egr2_valid", "egr3_valid",
                               "ring_in_ready", "ring_out_valid",
                               "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                               "axi_rvalid", "axi_irq",
                               "axi_bresp", "axi_rresp", "axi_rdata"};
  logic   checking = 1'b0;
  int     unknown  [CONTROLS];
  real    first_ns [CONTROLS];
  int     failures = 0;
  longint cycle    = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The responses count only while their valid is high
  function automatic logic [CONTROLS-1:0] unknown_now();
    logic [CONTROLS-1:0] value;
    value[3:0]   = {$isunknown(ing_ready[3]), $isunknown(ing_ready[2]), $isunknown(ing_ready[1]),
                    $isunknown(ing_ready[0])};
    value[7:4]   = {$isunknown(egr_valid[3]), $isunknown(egr_valid[2]), $isunknown(egr_valid[1]),
                    $isunknown(egr_valid[0])};
    value[8]     = $isunknown(ring_in_ready);
    value[9]     = $isunknown(ring_out_valid);
    value[10]    = $isunknown(axi_awready);
    value[11]    = $isunknown(axi_wready);
    value[12]    = $isunknown(axi_bvalid);
    value[13]    = $isunknown(axi_arready);
    value[14]    = $isunknown(axi_rvalid);
    value[15]    = $isunknown(axi_irq);
    value[16]    = axi_bvalid === 1'b1 && $isunknown(axi_bresp);
    value[17]    = axi_rvalid === 1'b1 && $isunknown(axi_rresp);
    value[18]    = axi_rvalid === 1'b1 && $isunknown(axi_rdata);
    return value;
  endfunction

  // Sampled just after each clk edge and in the middle of each half cycle
  always @(clk) begin
    logic [CONTROLS-1:0] value;
    for (int step = 0; step < 2; step++) begin
      #0.010;
      if (checking) begin
        value = unknown_now();
        for (int i = 0; i < CONTROLS; i++)
          if (value[i]) begin
            if (unknown[i] == 0)
              first_ns[i] = $realtime;
            unknown[i]++;
          end
      end
      #0.200;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Waits for the falling edge before the next axi_clk edge, where the
  // handshakes of that edge are read without a race against the design
  task automatic axi_edge();
    do @(negedge clk); while (axi_next !== 1'b1);
  endtask

  // Inputs change a quarter period after the axi_clk edge
  task automatic after_edge();
    @(posedge clk);
    #0.236;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int waited  = 0;

    axi_edge();
    after_edge();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    while (!(aw_done && w_done) && waited < TIMEOUT) begin
      axi_edge();
      aw_done |= axi_awvalid && axi_awready === 1'b1;
      w_done  |= axi_wvalid && axi_wready === 1'b1;
      after_edge();
      if (aw_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
      waited++;
    end
    do begin
      axi_edge();
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < TIMEOUT);
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'd0) begin
      $display("write of 0x%03h: bvalid %b bresp %b after %0d axi_clk cycles", address, axi_bvalid, axi_bresp,
               waited);
      failures++;
    end
    after_edge();
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int waited = 0;

    axi_edge();
    after_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      axi_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < TIMEOUT);
    after_edge();
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    do begin
      axi_edge();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < TIMEOUT);
    if (axi_rvalid !== 1'b1 || axi_rresp !== 2'd0 || axi_rdata !== expected) begin
      $display("read of 0x%03h: rvalid %b rresp %b rdata %h, expected %h", address, axi_rvalid, axi_rresp,
               axi_rdata, expected);
      failures++;
    end
    after_edge();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // +axi_delay=N asserts axi_rst_n N cycles after rst_n, so that it is
  // released after the core reset. Both start from the simulator's unknown
  // state, with rst_n asserted from time 0.
  initial begin
    int axi_delay;

    axi_delay = 0;
    void'($value$plusargs("axi_delay=%d", axi_delay));
    for (int i = 0; i < CONTROLS; i++)
      unknown[i] = 0;

    $display("reset x: rst_n for %0d cycles, axi_rst_n for %0d cycles from cycle %0d", CORE_RESET, AXI_RESET,
             axi_delay);
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #0.236 rst_n = 1'b1;
      end
      begin
        if (axi_delay > 0) begin
          repeat (axi_delay) @(posedge clk);
          #0.236;
        end
        axi_rst_n = 1'b0;
        repeat (AXI_RESET) @(posedge clk);
        #0.236 axi_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("reset x: both resets released at %.3f ns, cycle %0d", $realtime, cycle);

    // Idle, then one write and two reads
    repeat (IDLE_CYCLES) @(posedge clk);
    axi_write(ADDR_CONTROL, 32'h5);
    axi_read(ADDR_CONTROL, 32'h5);
    axi_read(ADDR_ID, ID_VALUE);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("reset x: checked to %.3f ns, cycle %0d", $realtime, cycle);

    // Report
    $display("%-15s  %-5s  %s", "output", "state", "first unknown");
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0)
        $display("%-15s  PASS", names[i]);
      else
        $display("%-15s  FAIL   %.3f ns, unknown in %0d samples", names[i], first_ns[i], unknown[i]);
      if (unknown[i] != 0)
        failures++;
    end
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL %0d", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("RESET X FAIL watchdog at %.3f ns", $realtime);
    $finish;
  end

endmodule
