// ============================================================================
// dobelet_a2a.sv : Dobelet-A2A top level
// ============================================================================

module dobelet_a2a
  import a2a_pkg::*;
(
  // Clock, reset and test
  input  logic                clk,
  input  logic                aclken,
  input  logic                rst_n,
  input  logic                axi_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [SCAN_ALL-1:0] scan_in,
  output logic [SCAN_ALL-1:0] scan_out,

  // Tile ingress 0
  input  logic                ing0_valid,
  output logic                ing0_ready,
  input  logic                ing0_head,
  input  logic [3:0]          ing0_dest,
  input  logic [FLIT_W-1:0]   ing0_data,

  // Tile ingress 1
  input  logic                ing1_valid,
  output logic                ing1_ready,
  input  logic                ing1_head,
  input  logic [3:0]          ing1_dest,
  input  logic [FLIT_W-1:0]   ing1_data,

  // Tile ingress 2
  input  logic                ing2_valid,
  output logic                ing2_ready,
  input  logic                ing2_head,
  input  logic [3:0]          ing2_dest,
  input  logic [FLIT_W-1:0]   ing2_data,

  // Tile ingress 3
  input  logic                ing3_valid,
  output logic                ing3_ready,
  input  logic                ing3_head,
  input  logic [3:0]          ing3_dest,
  input  logic [FLIT_W-1:0]   ing3_data,

  // Egress link 0
  output logic                egr0_valid,
  output logic [FLIT_W-1:0]   egr0_data,
  output logic [3:0]          egr0_dest,
  output logic [1:0]          egr0_src,
  input  logic                egr0_credit,

  // Egress link 1
  output logic                egr1_valid,
  output logic [FLIT_W-1:0]   egr1_data,
  output logic [3:0]          egr1_dest,
  output logic [1:0]          egr1_src,
  input  logic                egr1_credit,

  // Egress link 2
  output logic                egr2_valid,
  output logic [FLIT_W-1:0]   egr2_data,
  output logic [3:0]          egr2_dest,
  output logic [1:0]          egr2_src,
  input  logic                egr2_credit,

  // Egress link 3
  output logic                egr3_valid,
  output logic [FLIT_W-1:0]   egr3_data,
  output logic [3:0]          egr3_dest,
  output logic [1:0]          egr3_src,
  input  logic                egr3_credit,

  // Count ring
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [63:0]         ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [63:0]         ring_out_data,

  // AXI4-Lite
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_irq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axi_clk;
  logic test_enable;
  logic run;
  logic [4:0] partition_run;
  logic rst;
  logic axi_run;
  logic axi_core_run;

  // Clock gates pass the clock in scan shift and test mode
  assign test_enable = scan_en | test_mode;

  a2a_clock_div u_clock_div (
    .clk         (clk),
    .aclken      (aclken),
    .test_enable (test_enable),
    .axi_clk     (axi_clk)
  );

  // Each partition takes run from its own copy of the synchronizer's last
  // stage, placed beside its pin, because a single output driven across the
  // die missed the partitions' input budget.
  a2a_reset_sync #(.COPIES(5)) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (run),
    .rst_n_copy (partition_run)
  );

  a2a_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_run),
    .rst_n_copy ()
  );

  // The core reset again on axi_clk, so that the AXI4-Lite readies fall at
  // its assertion without a path from clk to an AXI4-Lite output.
  a2a_reset_sync u_axi_core_reset (
    .clk        (axi_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_core_run),
    .rst_n_copy ()
  );

  // First register of the reset pipeline to the partitions
  always_ff @(posedge clk) begin
    rst <= ~run;
  end

  // ==========================================================================
  // Partition wiring
  // ==========================================================================

  // Switch and buckets
  logic                              bkt_rst;
  logic [SOURCES*BANKS-1:0]          bkt_rd_en;
  logic [SOURCES*BANKS*ROW_W-1:0]    bkt_rd_row;
  logic [SOURCES*BANKS*FLIT_W-1:0]   bkt_rd_data;
  logic [SOURCES-1:0]                bkt_rpt_valid;
  logic [SOURCES*4-1:0]              bkt_rpt_dest;
  logic [SOURCES*CNT_W-1:0]          bkt_rpt_count;
  logic [SOURCES*ROW_W-1:0]          bkt_rpt_row;
  logic [SOURCES*BANK_W-1:0]         bkt_rpt_bank;
  logic [SOURCES-1:0]                bkt_rpt_done;
  logic                              bkt_drain_done;
  logic                              drain_end;
  logic [SOURCES*4-1:0]              bkt_err;
  logic [SOURCES-1:0]                bkt_busy;
  logic                              bkt_hold;
  logic [SOURCES-1:0]                bkt_hold_ack;
  logic [SOURCES-1:0]                bkt_hold_busy;
  logic                              bkt_bist_mode;
  logic                              bkt_bist_ce;
  logic                              bkt_bist_we;
  logic [ROW_W-1:0]                  bkt_bist_addr;
  logic [1:0]                        bkt_bist_pat;
  logic                              bkt_bist_cmp;
  logic                              bkt_bist_clear;
  logic [NUM_MACROS-1:0]             bkt_bist_fail;

  // Switch and top
  logic [SOURCES-1:0]                top_rpt_valid;
  logic [SOURCES*4-1:0]              top_rpt_dest;
  logic [SOURCES*CNT_W-1:0]          top_rpt_count;
  logic [SOURCES-1:0]                top_rpt_done;
  logic [SOURCES*4-1:0]              top_err;
  logic                              top_busy;
  logic [SOURCES-1:0]                top_hold_ack;
  logic [SOURCES-1:0]                top_hold_busy;
  logic [NUM_MACROS-1:0]             top_bist_fail;
  logic                              top_hold;
  logic                              top_bist_mode;
  logic                              top_bist_ce;
  logic                              top_bist_we;
  logic [ROW_W-1:0]                  top_bist_addr;
  logic [1:0]                        top_bist_pat;
  logic                              top_bist_cmp;
  logic                              top_bist_clear;
  logic                              drain_active;
  logic                              layer_done;

  // Top units
  logic [3:0]                        cluster;

  // ==========================================================================
  // Bucket partition 0
  // ==========================================================================

  a2a_bucket u_bucket0 (
    .clk        (clk),
    .rst        (bkt_rst),
    .run        (partition_run[0]),
    .ing_valid  (ing0_valid),
    .ing_ready  (ing0_ready),
    .ing_head   (ing0_head),
    .ing_dest   (ing0_dest),
    .ing_data   (ing0_data),
    .rd_en      (bkt_rd_en[0 +: BANKS]),
    .rd_row     (bkt_rd_row[0 +: BANKS*ROW_W]),
    .rd_data    (bkt_rd_data[0 +: BANKS*FLIT_W]),
    .rpt_valid  (bkt_rpt_valid[0]),
    .rpt_dest   (bkt_rpt_dest[0 +: 4]),
    .rpt_count  (bkt_rpt_count[0 +: CNT_W]),
    .rpt_row    (bkt_rpt_row[0 +: ROW_W]),
    .rpt_bank   (bkt_rpt_bank[0 +: BANK_W]),
    .rpt_done   (bkt_rpt_done[0]),
    .drain_done (bkt_drain_done),
    .err        (bkt_err[0 +: 4]),
    .busy       (bkt_busy[0]),
    .bist_hold  (bkt_hold),
    .hold_ack   (bkt_hold_ack[0]),
    .hold_busy  (bkt_hold_busy[0]),
    .bist_mode  (bkt_bist_mode),
    .bist_ce    (bkt_bist_ce),
    .bist_we    (bkt_bist_we),
    .bist_addr  (bkt_bist_addr),
    .bist_pat   (bkt_bist_pat),
    .bist_cmp   (bkt_bist_cmp),
    .bist_clear (bkt_bist_clear),
    .bist_fail  (bkt_bist_fail[0 +: 2*BANKS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP +: SCAN_BUCKET]),
    .scan_out   (scan_out[SCAN_TOP +: SCAN_BUCKET])
  );

  // ==========================================================================
  // Bucket partition 1
  // ==========================================================================

  a2a_bucket u_bucket1 (
    .clk        (clk),
    .rst        (bkt_rst),
    .run        (partition_run[1]),
    .ing_valid  (ing1_valid),
    .ing_ready  (ing1_ready),
    .ing_head   (ing1_head),
    .ing_dest   (ing1_dest),
    .ing_data   (ing1_data),
    .rd_en      (bkt_rd_en[BANKS +: BANKS]),
    .rd_row     (bkt_rd_row[BANKS*ROW_W +: BANKS*ROW_W]),
    .rd_data    (bkt_rd_data[BANKS*FLIT_W +: BANKS*FLIT_W]),
    .rpt_valid  (bkt_rpt_valid[1]),
    .rpt_dest   (bkt_rpt_dest[4 +: 4]),
    .rpt_count  (bkt_rpt_count[CNT_W +: CNT_W]),
    .rpt_row    (bkt_rpt_row[ROW_W +: ROW_W]),
    .rpt_bank   (bkt_rpt_bank[BANK_W +: BANK_W]),
    .rpt_done   (bkt_rpt_done[1]),
    .drain_done (bkt_drain_done),
    .err        (bkt_err[4 +: 4]),
    .busy       (bkt_busy[1]),
    .bist_hold  (bkt_hold),
    .hold_ack   (bkt_hold_ack[1]),
    .hold_busy  (bkt_hold_busy[1]),
    .bist_mode  (bkt_bist_mode),
    .bist_ce    (bkt_bist_ce),
    .bist_we    (bkt_bist_we),
    .bist_addr  (bkt_bist_addr),
    .bist_pat   (bkt_bist_pat),
    .bist_cmp   (bkt_bist_cmp),
    .bist_clear (bkt_bist_clear),
    .bist_fail  (bkt_bist_fail[2*BANKS +: 2*BANKS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP + SCAN_BUCKET +: SCAN_BUCKET]),
    .scan_out   (scan_out[SCAN_TOP + SCAN_BUCKET +: SCAN_BUCKET])
  );

  // ==========================================================================
  // Bucket partition 2
  // ==========================================================================

  a2a_bucket u_bucket2 (
    .clk        (clk),
    .rst        (bkt_rst),
    .run        (partition_run[2]),
    .ing_valid  (ing2_valid),
    .ing_ready  (ing2_ready),
    .ing_head   (ing2_head),
    .ing_dest   (ing2_dest),
    .ing_data   (ing2_data),
    .rd_en      (bkt_rd_en[2*BANKS +: BANKS]),
    .rd_row     (bkt_rd_row[2*BANKS*ROW_W +: BANKS*ROW_W]),
    .rd_data    (bkt_rd_data[2*BANKS*FLIT_W +: BANKS*FLIT_W]),
    .rpt_valid  (bkt_rpt_valid[2]),
    .rpt_dest   (bkt_rpt_dest[2*4 +: 4]),
    .rpt_count  (bkt_rpt_count[2*CNT_W +: CNT_W]),
    .rpt_row    (bkt_rpt_row[2*ROW_W +: ROW_W]),
    .rpt_bank   (bkt_rpt_bank[2*BANK_W +: BANK_W]),
    .rpt_done   (bkt_rpt_done[2]),
    .drain_done (bkt_drain_done),
    .err        (bkt_err[2*4 +: 4]),
    .busy       (bkt_busy[2]),
    .bist_hold  (bkt_hold),
    .hold_ack   (bkt_hold_ack[2]),
    .hold_busy  (bkt_hold_busy[2]),
    .bist_mode  (bkt_bist_mode),
    .bist_ce    (bkt_bist_ce),
    .bist_we    (bkt_bist_we),
    .bist_addr  (bkt_bist_addr),
    .bist_pat   (bkt_bist_pat),
    .bist_cmp   (bkt_bist_cmp),
    .bist_clear (bkt_bist_clear),
    .bist_fail  (bkt_bist_fail[2*2*BANKS +: 2*BANKS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP + 2*SCAN_BUCKET +: SCAN_BUCKET]),
    .scan_out   (scan_out[SCAN_TOP + 2*SCAN_BUCKET +: SCAN_BUCKET])
  );

  // ==========================================================================
  // Bucket partition 3
  // ==========================================================================

  a2a_bucket u_bucket3 (
    .clk        (clk),
    .rst        (bkt_rst),
    .run        (partition_run[3]),
    .ing_valid  (ing3_valid),
    .ing_ready  (ing3_ready),
    .ing_head   (ing3_head),
    .ing_dest   (ing3_dest),
    .ing_data   (ing3_data),
    .rd_en      (bkt_rd_en[3*BANKS +: BANKS]),
    .rd_row     (bkt_rd_row[3*BANKS*ROW_W +: BANKS*ROW_W]),
    .rd_data    (bkt_rd_data[3*BANKS*FLIT_W +: BANKS*FLIT_W]),
    .rpt_valid  (bkt_rpt_valid[3]),
    .rpt_dest   (bkt_rpt_dest[3*4 +: 4]),
    .rpt_count  (bkt_rpt_count[3*CNT_W +: CNT_W]),
    .rpt_row    (bkt_rpt_row[3*ROW_W +: ROW_W]),
    .rpt_bank   (bkt_rpt_bank[3*BANK_W +: BANK_W]),
    .rpt_done   (bkt_rpt_done[3]),
    .drain_done (bkt_drain_done),
    .err        (bkt_err[3*4 +: 4]),
    .busy       (bkt_busy[3]),
    .bist_hold  (bkt_hold),
    .hold_ack   (bkt_hold_ack[3]),
    .hold_busy  (bkt_hold_busy[3]),
    .bist_mode  (bkt_bist_mode),
    .bist_ce    (bkt_bist_ce),
    .bist_we    (bkt_bist_we),
    .bist_addr  (bkt_bist_addr),
    .bist_pat   (bkt_bist_pat),
    .bist_cmp   (bkt_bist_cmp),
    .bist_clear (bkt_bist_clear),
    .bist_fail  (bkt_bist_fail[3*2*BANKS +: 2*BANKS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP + 3*SCAN_BUCKET +: SCAN_BUCKET]),
    .scan_out   (scan_out[SCAN_TOP + 3*SCAN_BUCKET +: SCAN_BUCKET])
  );

  // ==========================================================================
  // Switch partition
  // ==========================================================================

  a2a_switch u_switch (
    .clk            (clk),
    .rst            (rst),
    .run            (partition_run[4]),
    .cluster        (cluster),
    .bkt_rst        (bkt_rst),
    .bkt_rd_en      (bkt_rd_en),
    .bkt_rd_row     (bkt_rd_row),
    .bkt_rd_data    (bkt_rd_data),
    .bkt_rpt_valid  (bkt_rpt_valid),
    .bkt_rpt_dest   (bkt_rpt_dest),
    .bkt_rpt_count  (bkt_rpt_count),
    .bkt_rpt_row    (bkt_rpt_row),
    .bkt_rpt_bank   (bkt_rpt_bank),
    .bkt_rpt_done   (bkt_rpt_done),
    .bkt_drain_done (drain_end),
    .bkt_err        (bkt_err),
    .bkt_busy       (bkt_busy),
    .bkt_hold       (bkt_hold),
    .bkt_hold_ack   (bkt_hold_ack),
    .bkt_hold_busy  (bkt_hold_busy),
    .bkt_bist_mode  (bkt_bist_mode),
    .bkt_bist_ce    (bkt_bist_ce),
    .bkt_bist_we    (bkt_bist_we),
    .bkt_bist_addr  (bkt_bist_addr),
    .bkt_bist_pat   (bkt_bist_pat),
    .bkt_bist_cmp   (bkt_bist_cmp),
    .bkt_bist_clear (bkt_bist_clear),
    .bkt_bist_fail  (bkt_bist_fail),
    .top_rpt_valid  (top_rpt_valid),
    .top_rpt_dest   (top_rpt_dest),
    .top_rpt_count  (top_rpt_count),
    .top_rpt_done   (top_rpt_done),
    .top_err        (top_err),
    .top_busy       (top_busy),
    .top_hold_ack   (top_hold_ack),
    .top_hold_busy  (top_hold_busy),
    .top_bist_fail  (top_bist_fail),
    .top_hold       (top_hold),
    .top_bist_mode  (top_bist_mode),
    .top_bist_ce    (top_bist_ce),
    .top_bist_we    (top_bist_we),
    .top_bist_addr  (top_bist_addr),
    .top_bist_pat   (top_bist_pat),
    .top_bist_cmp   (top_bist_cmp),
    .top_bist_clear (top_bist_clear),
    .drain_active   (drain_active),
    .layer_done     (layer_done),
    .egr0_valid     (egr0_valid),
    .egr0_data      (egr0_data),
    .egr0_dest      (egr0_dest),
    .egr0_src       (egr0_src),
    .egr0_credit    (egr0_credit),
    .egr1_valid     (egr1_valid),
    .egr1_data      (egr1_data),
    .egr1_dest      (egr1_dest),
    .egr1_src       (egr1_src),
    .egr1_credit    (egr1_credit),
    .egr2_valid     (egr2_valid),
    .egr2_data      (egr2_data),
    .egr2_dest      (egr2_dest),
    .egr2_src       (egr2_src),
    .egr2_credit    (egr2_credit),
    .egr3_valid     (egr3_valid),
    .egr3_data      (egr3_data),
    .egr3_dest      (egr3_dest),
    .egr3_src       (egr3_src),
    .egr3_credit    (egr3_credit),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SCAN_ALL-1 -: SCAN_SWITCH]),
    .scan_out       (scan_out[SCAN_ALL-1 -: SCAN_SWITCH])
  );

  // Top chains are stitched by the flow
  assign scan_out[SCAN_TOP-1:0] = '0;

  // ==========================================================================
  // Count unit and ring
  // ==========================================================================

  logic                                     inject_valid;
  logic                                     inject_ready;
  logic [63:0]                              inject_data;
  logic                                     receive_valid;
  logic [63:0]                              receive_data;
  logic [SOURCES-1:0][DESTS-1:0][CNT_W-1:0] count;
  logic [DESTS-1:0][TOTAL_W-1:0]            total;
  logic [DESTS-1:0][TOTAL_W-1:0]            offset1;
  logic [DESTS-1:0][TOTAL_W-1:0]            offset2;
  logic [DESTS-1:0][TOTAL_W-1:0]            offset3;
  logic [1:0][DESTS-1:0][TOTAL_W-1:0]       rx_total;
  logic [1:0][DESTS-1:0]                    rx_flag;
  logic [1:0]                               set_done;
  logic                                     exch_parity;
  logic                                     set_done_event;
  logic                                     ring_error;

  a2a_count u_count (
    .clk            (clk),
    .rst            (rst),
    .cluster        (cluster),
    .test_enable    (test_enable),
    .rpt_valid      (top_rpt_valid),
    .rpt_dest       (top_rpt_dest),
    .rpt_count      (top_rpt_count),
    .rpt_done       (top_rpt_done),
    .drain_end      (drain_end),
    .drain_release  (bkt_drain_done),
    .inject_valid   (inject_valid),
    .inject_ready   (inject_ready),
    .inject_data    (inject_data),
    .receive_valid  (receive_valid),
    .receive_data   (receive_data),
    .count          (count),
    .total          (total),
    .offset1        (offset1),
    .offset2        (offset2),
    .offset3        (offset3),
    .rx_total       (rx_total),
    .rx_flag        (rx_flag),
    .set_done       (set_done),
    .exch_parity    (exch_parity),
    .set_done_event (set_done_event),
    .ring_error     (ring_error)
  );

  a2a_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .cluster        (cluster),
    .test_enable    (test_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .inject_valid   (inject_valid),
    .inject_ready   (inject_ready),
    .inject_data    (inject_data),
    .receive_valid  (receive_valid),
    .receive_data   (receive_data)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic bist_end;
  logic bist_error;

  a2a_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .drain_active (drain_active),
    .hold_ack     (top_hold_ack),
    .hold_busy    (top_hold_busy),
    .fail         (top_bist_fail),
    .hold         (top_hold),
    .bist_mode    (top_bist_mode),
    .bist_ce      (top_bist_ce),
    .bist_we      (top_bist_we),
    .bist_addr    (top_bist_addr),
    .bist_pat     (top_bist_pat),
    .bist_cmp     (top_bist_cmp),
    .bist_clear   (top_bist_clear),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .end_event    (bist_end),
    .start_error  (bist_error)
  );

  // ==========================================================================
  // Registers and AXI4-Lite
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_decode_error;
  logic        irq;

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
    .fill_busy        (top_busy),
    .drain_active     (drain_active),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .set_done         (set_done),
    .exch_parity      (exch_parity),
    .bist_fail        (top_bist_fail),
    .layer_done       (layer_done),
    .bist_end         (bist_end),
    .set_done_event   (set_done_event),
    .bucket_error     (top_err),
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

  a2a_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_run          (axi_run),
    .core_run         (axi_core_run),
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

endmodule
