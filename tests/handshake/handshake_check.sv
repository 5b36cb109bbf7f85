// ============================================================================
// handshake_check.sv : request handshake properties, slave to register file
// ============================================================================

module handshake_check
  import a2a_pkg::*;
(
  input  logic        clk,
  input  logic        aclken,
  input  logic        axi_run,
  input  logic        core_run,
  input  logic        rst,

  // AXI4-Lite master
  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  input  logic        axi_rready,

  // Register file inputs
  input  logic                                     fill_busy,
  input  logic                                     drain_active,
  input  logic                                     bist_busy,
  input  logic                                     bist_done,
  input  logic                                     bist_pass,
  input  logic [1:0]                               set_done,
  input  logic                                     exch_parity,
  input  logic [NUM_MACROS-1:0]                    bist_fail,
  input  logic                                     layer_done,
  input  logic                                     bist_end,
  input  logic                                     set_done_event,
  input  logic [SOURCES-1:0][3:0]                  bucket_error,
  input  logic                                     ring_error,
  input  logic                                     bist_error,
  input  logic [SOURCES-1:0][DESTS-1:0][CNT_W-1:0] count,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            total,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset1,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset2,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset3,
  input  logic [1:0][DESTS-1:0][TOTAL_W-1:0]       rx_total,
  input  logic [1:0][DESTS-1:0]                    rx_flag,

  // Replaces req_* at the second register file outside access
  input  logic [46:0]                              noise
);

  // ==========================================================================
  // Slave, register file and clock divider as the top level wires them
  // ==========================================================================

  logic        axi_clk;
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_decode_error;
  logic        irq;

  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;
  logic [3:0]  cluster;
  logic        bist_start;

  a2a_clock_div u_clock_div (
    .clk         (clk),
    .aclken      (aclken),
    .test_enable (1'b0),
    .axi_clk     (axi_clk)
  );

  a2a_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_run          (axi_run),
    .core_run         (core_run),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_irq          (axi_irq),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_decode_error (ack_decode_error),
    .irq              (irq)
  );

  a2a_csr u_csr (
    .clk              (clk),
    .rst              (rst),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_decode_error (ack_decode_error),
    .irq              (irq),
    .cluster          (cluster),
    .bist_start       (bist_start),
    .fill_busy        (fill_busy),
    .drain_active     (drain_active),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .set_done         (set_done),
    .exch_parity      (exch_parity),
    .bist_fail        (bist_fail),
    .layer_done       (layer_done),
    .bist_end         (bist_end),
    .set_done_event   (set_done_event),
    .bucket_error     (bucket_error),
    .ring_error       (ring_error),
    .bist_error       (bist_error),
    .count            (count),
    .total            (total),
    .offset1          (offset1),
    .offset2          (offset2),
    .offset3          (offset3),
    .rx_total         (rx_total),
    .rx_flag          (rx_flag)
  );

  // Second register file, which sees req_* only where access is true and
  // noise in every other cycle
  logic        access;
  logic [46:0] request;
  logic [46:0] blind_request;
  logic        blind_ack;
  logic [31:0] blind_ack_rdata;
  logic        blind_ack_decode_error;
  logic        blind_irq;
  logic [3:0]  blind_cluster;
  logic        blind_bist_start;

  assign access        = u_csr.access;
  assign request       = {req_write, req_addr, req_wdata, req_wstrb};
  assign blind_request = access ? request : noise;

  a2a_csr u_csr_blind (
    .clk              (clk),
    .rst              (rst),
    .req              (req),
    .req_write        (blind_request[46]),
    .req_addr         (blind_request[45:36]),
    .req_wdata        (blind_request[35:4]),
    .req_wstrb        (blind_request[3:0]),
    .ack              (blind_ack),
    .ack_rdata        (blind_ack_rdata),
    .ack_decode_error (blind_ack_decode_error),
    .irq              (blind_irq),
    .cluster          (blind_cluster),
    .bist_start       (blind_bist_start),
    .fill_busy        (fill_busy),
    .drain_active     (drain_active),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .set_done         (set_done),
    .exch_parity      (exch_parity),
    .bist_fail        (bist_fail),
    .layer_done       (layer_done),
    .bist_end         (bist_end),
    .set_done_event   (set_done_event),
    .bucket_error     (bucket_error),
    .ring_error       (ring_error),
    .bist_error       (bist_error),
    .count            (count),
    .total            (total),
    .offset1          (offset1),
    .offset2          (offset2),
    .offset3          (offset3),
    .rx_total         (rx_total),
    .rx_flag          (rx_flag)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  formal_clock u_formal_clock (
    .clk (clk)
  );

  // Both resets are held for the first four core edges, so that the slave
  // sees one at an axi_clk edge whatever the aclken phase. After that the
  // resets and every input are free.
  logic [2:0] start = '0;

  always_ff @(posedge clk) begin
    if (start != 3'd4) begin
      start <= start + 3'd1;
    end
  end

  always_comb begin
    if (start != 3'd4) begin
      assume (!axi_run && !core_run && rst);
    end
  end

  // The clock controller raises aclken in every other core cycle
  logic aclken_q;
  logic aclken_q2;

  always_ff @(posedge clk) begin
    aclken_q  <= aclken;
    aclken_q2 <= aclken_q;
    if (start != 3'd0) begin
      assume (aclken != aclken_q);
    end
  end

  // ==========================================================================
  // Properties, sampled at every core edge
  // ==========================================================================

  logic [46:0] request_q;
  logic [1:0]  axi_edges;
  logic [1:0]  axi_edges_q;

  always_ff @(posedge axi_clk) begin
    axi_edges <= axi_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    request_q   <= request;
    axi_edges_q <= axi_edges;
    if (start >= 3'd2) begin

      // axi_clk rises at the core edge after each one with aclken high
      axi_clk_edges : assert (axi_edges - axi_edges_q == {1'b0, aclken_q2});
    end
    if (start != 3'd0) begin

      // Launched at least two core periods before the register file samples
      multicycle : assert (!access || request == request_q);

      // Held for the whole of the four-phase handshake
      held_with_req : assert (!req || request == request_q);
    end
    if (start == 3'd4) begin

      // The register file reads req_* in access cycles alone
      read_in_access : assert ({ack, ack_rdata, ack_decode_error, irq, cluster, bist_start}
                               == {blind_ack, blind_ack_rdata, blind_ack_decode_error, blind_irq,
                                   blind_cluster, blind_bist_start});
    end
  end

  // Non-vacuity
  always_ff @(posedge clk) begin
    if (start == 3'd4) begin
      write_access : cover (access && req_write);
      read_access  : cover (access && !req_write);
    end
  end

endmodule
