// ============================================================================
// a2a_switch.sv : switch partition of Dobelet-A2A
// ============================================================================

module a2a_switch
  import a2a_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,
  input  logic [3:0]                    cluster,

  // Buckets
  output logic                          bkt_rst,
  output logic [NUM_BANKS-1:0]          bkt_rd_en,
  output logic [NUM_BANKS*ROW_W-1:0]    bkt_rd_row,
  input  logic [NUM_BANKS*FLIT_W-1:0]   bkt_rd_data,
  input  logic [SOURCES-1:0]            bkt_rpt_valid,
  input  logic [SOURCES*4-1:0]          bkt_rpt_dest,
  input  logic [SOURCES*CNT_W-1:0]      bkt_rpt_count,
  input  logic [SOURCES*ROW_W-1:0]      bkt_rpt_row,
  input  logic [SOURCES*BANK_W-1:0]     bkt_rpt_bank,
  input  logic [SOURCES-1:0]            bkt_rpt_done,
  output logic                          bkt_drain_done,
  input  logic [SOURCES*4-1:0]          bkt_err,
  input  logic [SOURCES-1:0]            bkt_busy,
  output logic                          bkt_hold,
  input  logic [SOURCES-1:0]            bkt_hold_ack,
  input  logic [SOURCES-1:0]            bkt_hold_busy,
  output logic                          bkt_bist_mode,
  output logic                          bkt_bist_ce,
  output logic                          bkt_bist_we,
  output logic [ROW_W-1:0]              bkt_bist_addr,
  output logic [1:0]                    bkt_bist_pat,
  output logic                          bkt_bist_cmp,
  output logic                          bkt_bist_clear,
  input  logic [NUM_MACROS-1:0]         bkt_bist_fail,

  // Top
  output logic [SOURCES-1:0]            top_rpt_valid,
  output logic [SOURCES*4-1:0]          top_rpt_dest,
  output logic [SOURCES*CNT_W-1:0]      top_rpt_count,
  output logic [SOURCES-1:0]            top_rpt_done,
  output logic [SOURCES*4-1:0]          top_err,
  output logic                          top_busy,
  output logic [SOURCES-1:0]            top_hold_ack,
  output logic [SOURCES-1:0]            top_hold_busy,
  output logic [NUM_MACROS-1:0]         top_bist_fail,
  input  logic                          top_hold,
  input  logic                          top_bist_mode,
  input  logic                          top_bist_ce,
  input  logic                          top_bist_we,
  input  logic [ROW_W-1:0]              top_bist_addr,
  input  logic [1:0]                    top_bist_pat,
  input  logic                          top_bist_cmp,
  input  logic                          top_bist_clear,
  output logic                          drain_active,
  output logic                          layer_done,

  // Egress link 0
  output logic                          egr0_valid,
  output logic [FLIT_W-1:0]             egr0_data,
  output logic [3:0]                    egr0_dest,
  output logic [1:0]                    egr0_src,
  input  logic                          egr0_credit,

  // Egress link 1
  output logic                          egr1_valid,
  output logic [FLIT_W-1:0]             egr1_data,
  output logic [3:0]                    egr1_dest,
  output logic [1:0]                    egr1_src,
  input  logic                          egr1_credit,

  // Egress link 2
  output logic                          egr2_valid,
  output logic [FLIT_W-1:0]             egr2_data,
  output logic [3:0]                    egr2_dest,
  output logic [1:0]                    egr2_src,
  input  logic                          egr2_credit,

  // Egress link 3
  output logic                          egr3_valid,
  output logic [FLIT_W-1:0]             egr3_data,
  output logic [3:0]                    egr3_dest,
  output logic [1:0]                    egr3_src,
  input  logic                          egr3_credit,

  // Test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_SWITCH-1:0]        scan_in,
  output logic [SCAN_SWITCH-1:0]        scan_out
);

  logic                                 rst_q;
  logic                                 test_enable;

  logic [SOURCES-1:0]                   rpt_valid;
  logic [SOURCES*4-1:0]                 rpt_dest;
  logic [SOURCES*CNT_W-1:0]             rpt_count;
  logic [SOURCES*ROW_W-1:0]             rpt_row;
  logic [SOURCES*BANK_W-1:0]            rpt_bank;
  logic [SOURCES-1:0]                   rpt_done;

  logic [PORTS-1:0]                     read_valid;
  logic [PORTS-1:0][1:0]                read_source;
  logic [PORTS-1:0][BANK_W-1:0]         read_bank;
  logic [PORTS-1:0][3:0]                read_dest;

  logic [PORTS-1:0][1:0][FLIT_W-1:0]    half_data;
  logic [PORTS-1:0]                     flit_valid;
  logic [PORTS-1:0][1:0]                flit_source;
  logic [PORTS-1:0][3:0]                flit_dest;

  logic [PORTS-1:0]                     credit;
  logic [PORTS-1:0]                     egress_busy;
  logic                                 select_busy;
  logic                                 pipeline_busy;
  logic                                 drain_end;

  // Clock gates pass the clock in both test modes
  assign test_enable = scan_en | test_mode;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Relay
  // ==========================================================================

  a2a_relay u_relay (
    .clk            (clk),
    .rst            (rst),
    .rst_q          (rst_q),
    .bkt_rst        (bkt_rst),
    .bkt_rpt_valid  (bkt_rpt_valid),
    .bkt_rpt_dest   (bkt_rpt_dest),
    .bkt_rpt_count  (bkt_rpt_count),
    .bkt_rpt_row    (bkt_rpt_row),
    .bkt_rpt_bank   (bkt_rpt_bank),
    .bkt_rpt_done   (bkt_rpt_done),
    .rpt_valid      (rpt_valid),
    .rpt_dest       (rpt_dest),
    .rpt_count      (rpt_count),
    .rpt_row        (rpt_row),
    .rpt_bank       (rpt_bank),
    .rpt_done       (rpt_done),
    .top_rpt_valid  (top_rpt_valid),
    .top_rpt_dest   (top_rpt_dest),
    .top_rpt_count  (top_rpt_count),
    .top_rpt_done   (top_rpt_done),
    .bkt_err        (bkt_err),
    .bkt_busy       (bkt_busy),
    .bkt_hold_ack   (bkt_hold_ack),
    .bkt_hold_busy  (bkt_hold_busy),
    .top_err        (top_err),
    .top_busy       (top_busy),
    .top_hold_ack   (top_hold_ack),
    .top_hold_busy  (top_hold_busy),
    .top_hold       (top_hold),
    .bkt_hold       (bkt_hold),
    .top_bist_mode  (top_bist_mode),
    .top_bist_ce    (top_bist_ce),
    .top_bist_we    (top_bist_we),
    .top_bist_addr  (top_bist_addr),
    .top_bist_pat   (top_bist_pat),
    .top_bist_cmp   (top_bist_cmp),
    .top_bist_clear (top_bist_clear),
    .bkt_bist_mode  (bkt_bist_mode),
    .bkt_bist_ce    (bkt_bist_ce),
    .bkt_bist_we    (bkt_bist_we),
    .bkt_bist_addr  (bkt_bist_addr),
    .bkt_bist_pat   (bkt_bist_pat),
    .bkt_bist_cmp   (bkt_bist_cmp),
    .bkt_bist_clear (bkt_bist_clear),
    .bkt_bist_fail  (bkt_bist_fail),
    .top_bist_fail  (top_bist_fail),
    .drain_end      (drain_end),
    .bkt_drain_done (bkt_drain_done)
  );

  // ==========================================================================
  // Scheduler and allocator
  // ==========================================================================

  a2a_sched u_sched (
    .clk           (clk),
    .rst           (rst_q),
    .test_enable   (test_enable),
    .cluster       (cluster),
    .rpt_valid     (rpt_valid),
    .rpt_dest      (rpt_dest),
    .rpt_count     (rpt_count),
    .rpt_row       (rpt_row),
    .rpt_bank      (rpt_bank),
    .rpt_done      (rpt_done),
    .credit        (credit),
    .pipeline_busy (pipeline_busy),
    .rd_en         (bkt_rd_en),
    .rd_row        (bkt_rd_row),
    .read_valid    (read_valid),
    .read_source   (read_source),
    .read_bank     (read_bank),
    .read_dest     (read_dest),
    .drain_active  (drain_active),
    .drain_end     (drain_end),
    .layer_done    (layer_done)
  );

  assign pipeline_busy = select_busy | (|egress_busy);

  // ==========================================================================
  // Read data selection
  // ==========================================================================

  a2a_select u_select (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (test_enable),
    .rd_data     (bkt_rd_data),
    .read_valid  (read_valid),
    .read_source (read_source),
    .read_bank   (read_bank),
    .read_dest   (read_dest),
    .half_data   (half_data),
    .flit_valid  (flit_valid),
    .flit_source (flit_source),
    .flit_dest   (flit_dest),
    .busy        (select_busy)
  );

  // ==========================================================================
  // Egress links
  // ==========================================================================

  a2a_egress u_egress0 (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run),
    .test_enable (test_enable),
    .half_data   (half_data[0]),
    .flit_valid  (flit_valid[0]),
    .flit_source (flit_source[0]),
    .flit_dest   (flit_dest[0]),
    .egr_valid   (egr0_valid),
    .egr_data    (egr0_data),
    .egr_dest    (egr0_dest),
    .egr_src     (egr0_src),
    .egr_credit  (egr0_credit),
    .credit      (credit[0]),
    .busy        (egress_busy[0])
  );

  a2a_egress u_egress1 (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run),
    .test_enable (test_enable),
    .half_data   (half_data[1]),
    .flit_valid  (flit_valid[1]),
    .flit_source (flit_source[1]),
    .flit_dest   (flit_dest[1]),
    .egr_valid   (egr1_valid),
    .egr_data    (egr1_data),
    .egr_dest    (egr1_dest),
    .egr_src     (egr1_src),
    .egr_credit  (egr1_credit),
    .credit      (credit[1]),
    .busy        (egress_busy[1])
  );

  a2a_egress u_egress2 (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run),
    .test_enable (test_enable),
    .half_data   (half_data[2]),
    .flit_valid  (flit_valid[2]),
    .flit_source (flit_source[2]),
    .flit_dest   (flit_dest[2]),
    .egr_valid   (egr2_valid),
    .egr_data    (egr2_data),
    .egr_dest    (egr2_dest),
    .egr_src     (egr2_src),
    .egr_credit  (egr2_credit),
    .credit      (credit[2]),
    .busy        (egress_busy[2])
  );

  a2a_egress u_egress3 (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run),
    .test_enable (test_enable),
    .half_data   (half_data[3]),
    .flit_valid  (flit_valid[3]),
    .flit_source (flit_source[3]),
    .flit_dest   (flit_dest[3]),
    .egr_valid   (egr3_valid),
    .egr_data    (egr3_data),
    .egr_dest    (egr3_dest),
    .egr_src     (egr3_src),
    .egr_credit  (egr3_credit),
    .credit      (credit[3]),
    .busy        (egress_busy[3])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Report beats at the pins (interface section 4.2). The report table has
  // no reset and is read while a drain runs. A beat out of order, one that
  // reaches the table during a drain, or one sent while the buckets are held
  // in reset can leave a drain reading another beat's entry.
  for (genvar s = 0; s < SOURCES; s++) begin : report_check
    report_first : assert property (@(posedge clk) disable iff (rst_q)
      $rose(bkt_rpt_valid[s]) |-> bkt_rpt_dest[4*s +: 4] == 4'd0);

    report_next : assert property (@(posedge clk) disable iff (rst_q)
      bkt_rpt_valid[s] && bkt_rpt_dest[4*s +: 4] != 4'd15
      |=> bkt_rpt_valid[s] && bkt_rpt_dest[4*s +: 4] == $past(bkt_rpt_dest[4*s +: 4]) + 4'd1);

    report_last : assert property (@(posedge clk) disable iff (rst_q)
      bkt_rpt_valid[s] && bkt_rpt_dest[4*s +: 4] == 4'd15
      |=> !bkt_rpt_valid[s] && bkt_rpt_done[s]);

    report_done : assert property (@(posedge clk) disable iff (rst_q)
      bkt_rpt_done[s] |-> $past(bkt_rpt_valid[s] && bkt_rpt_dest[4*s +: 4] == 4'd15));

    report_idle : assert property (@(posedge clk) disable iff (rst_q)
      bkt_rpt_valid[s] |=> !drain_active);

    // Checked through the reset, which the other checks skip
    report_reset : assert property (@(posedge clk)
      $past(bkt_rst, 2) |-> !bkt_rpt_valid[s] && !bkt_rpt_done[s]);
  end

  // A reset of two cycles can drop a report's last beat unchecked and still
  // pass its rpt_done
  reset_length : assert property (@(posedge clk)
    $fell(rst) |-> $past(rst, 2) && $past(rst, 3) && $past(rst, 4));

endmodule
