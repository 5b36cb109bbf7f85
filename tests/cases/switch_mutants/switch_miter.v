// ============================================================================
// switch_miter.v : real and mutated switch side by side
// ============================================================================

// Read with read_verilog -formal for the global clock. A clk period is two
// formal steps, and clk is low in step 0.
module switch_miter (
  input          clk,
  input          rst,
  input          run,
  input  [3:0]   cluster,
  input  [2047:0] bkt_rd_data,
  input  [3:0]   bkt_rpt_valid,
  input  [15:0]  bkt_rpt_dest,
  input  [43:0]  bkt_rpt_count,
  input  [31:0]  bkt_rpt_row,
  input  [7:0]   bkt_rpt_bank,
  input  [3:0]   bkt_rpt_done,
  input  [15:0]  bkt_err,
  input  [3:0]   bkt_busy,
  input  [3:0]   bkt_hold_ack,
  input  [3:0]   bkt_hold_busy,
  input  [31:0]  bkt_bist_fail,
  input          top_hold,
  input          top_bist_mode,
  input          top_bist_ce,
  input          top_bist_we,
  input  [7:0]   top_bist_addr,
  input  [1:0]   top_bist_pat,
  input          top_bist_cmp,
  input          top_bist_clear,
  input  [3:0]   egr_credit,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // clk_q starts high, so that clk is low in step 0
  reg clk_q = 1'b1;

  always @($global_clock) begin
    clk_q <= clk;
  end

  always @* begin
    assume (clk != clk_q);
  end

  // --------------------------------------------------------------------------
  // Inputs launched at the rising edge
  // --------------------------------------------------------------------------

  wire [2259:0] stimulus = {rst, run, cluster, bkt_rd_data, bkt_rpt_valid,
                            bkt_rpt_dest, bkt_rpt_count, bkt_rpt_row,
                            bkt_rpt_bank, bkt_rpt_done, bkt_err, bkt_busy,
                            bkt_hold_ack, bkt_hold_busy, bkt_bist_fail,
                            top_hold, top_bist_mode, top_bist_ce, top_bist_we,
                            top_bist_addr, top_bist_pat, top_bist_cmp,
                            top_bist_clear, egr_credit, scan_en, test_mode,
                            scan_in};
  reg  [2259:0] stimulus_q;
  reg           started;

  always @($global_clock) begin
    stimulus_q <= stimulus;
    started    <= 1'b1;
  end

  // Inputs hold through the low phase, so that every register, on either
  // edge, sees the values launched at the last rising edge. Step 0 is the
  // low phase of the first cycle, whose inputs are free.
  always @* begin
    if (started && !clk) begin
      assume (stimulus == stimulus_q);
    end
  end

`ifdef TEST_PINS_LOW
  always @* begin
    assume (!scan_en && !test_mode);
  end
`endif

  // --------------------------------------------------------------------------
  // Both switches
  // --------------------------------------------------------------------------

  wire [844:0] gold_out;
  wire [844:0] gate_out;

  switch_gold u_gold (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .cluster        (cluster),
    .bkt_rst        (gold_out[0]),
    .bkt_rd_en      (gold_out[16:1]),
    .bkt_rd_row     (gold_out[144:17]),
    .bkt_rd_data    (bkt_rd_data),
    .bkt_rpt_valid  (bkt_rpt_valid),
    .bkt_rpt_dest   (bkt_rpt_dest),
    .bkt_rpt_count  (bkt_rpt_count),
    .bkt_rpt_row    (bkt_rpt_row),
    .bkt_rpt_bank   (bkt_rpt_bank),
    .bkt_rpt_done   (bkt_rpt_done),
    .bkt_drain_done (gold_out[145]),
    .bkt_err        (bkt_err),
    .bkt_busy       (bkt_busy),
    .bkt_hold       (gold_out[146]),
    .bkt_hold_ack   (bkt_hold_ack),
    .bkt_hold_busy  (bkt_hold_busy),
    .bkt_bist_mode  (gold_out[147]),
    .bkt_bist_ce    (gold_out[148]),
    .bkt_bist_we    (gold_out[149]),
    .bkt_bist_addr  (gold_out[157:150]),
    .bkt_bist_pat   (gold_out[159:158]),
    .bkt_bist_cmp   (gold_out[160]),
    .bkt_bist_clear (gold_out[161]),
    .bkt_bist_fail  (bkt_bist_fail),
    .top_rpt_valid  (gold_out[165:162]),
    .top_rpt_dest   (gold_out[181:166]),
    .top_rpt_count  (gold_out[225:182]),
    .top_rpt_done   (gold_out[229:226]),
    .top_err        (gold_out[245:230]),
    .top_busy       (gold_out[246]),
    .top_hold_ack   (gold_out[250:247]),
    .top_hold_busy  (gold_out[254:251]),
    .top_bist_fail  (gold_out[286:255]),
    .top_hold       (top_hold),
    .top_bist_mode  (top_bist_mode),
    .top_bist_ce    (top_bist_ce),
    .top_bist_we    (top_bist_we),
    .top_bist_addr  (top_bist_addr),
    .top_bist_pat   (top_bist_pat),
    .top_bist_cmp   (top_bist_cmp),
    .top_bist_clear (top_bist_clear),
    .drain_active   (gold_out[287]),
    .layer_done     (gold_out[288]),
    .egr0_valid     (gold_out[289]),
    .egr0_data      (gold_out[417:290]),
    .egr0_dest      (gold_out[421:418]),
    .egr0_src       (gold_out[423:422]),
    .egr0_credit    (egr_credit[0]),
    .egr1_valid     (gold_out[424]),
    .egr1_data      (gold_out[552:425]),
    .egr1_dest      (gold_out[556:553]),
    .egr1_src       (gold_out[558:557]),
    .egr1_credit    (egr_credit[1]),
    .egr2_valid     (gold_out[559]),
    .egr2_data      (gold_out[687:560]),
    .egr2_dest      (gold_out[691:688]),
    .egr2_src       (gold_out[693:692]),
    .egr2_credit    (egr_credit[2]),
    .egr3_valid     (gold_out[694]),
    .egr3_data      (gold_out[822:695]),
    .egr3_dest      (gold_out[826:823]),
    .egr3_src       (gold_out[828:827]),
    .egr3_credit    (egr_credit[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (gold_out[844:829])
  );

  switch_gate u_gate (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .cluster        (cluster),
    .bkt_rst        (gate_out[0]),
    .bkt_rd_en      (gate_out[16:1]),
    .bkt_rd_row     (gate_out[144:17]),
    .bkt_rd_data    (bkt_rd_data),
    .bkt_rpt_valid  (bkt_rpt_valid),
    .bkt_rpt_dest   (bkt_rpt_dest),
    .bkt_rpt_count  (bkt_rpt_count),
    .bkt_rpt_row    (bkt_rpt_row),
    .bkt_rpt_bank   (bkt_rpt_bank),
    .bkt_rpt_done   (bkt_rpt_done),
    .bkt_drain_done (gate_out[145]),
    .bkt_err        (bkt_err),
    .bkt_busy       (bkt_busy),
    .bkt_hold       (gate_out[146]),
    .bkt_hold_ack   (bkt_hold_ack),
    .bkt_hold_busy  (bkt_hold_busy),
    .bkt_bist_mode  (gate_out[147]),
    .bkt_bist_ce    (gate_out[148]),
    .bkt_bist_we    (gate_out[149]),
    .bkt_bist_addr  (gate_out[157:150]),
    .bkt_bist_pat   (gate_out[159:158]),
    .bkt_bist_cmp   (gate_out[160]),
    .bkt_bist_clear (gate_out[161]),
    .bkt_bist_fail  (bkt_bist_fail),
    .top_rpt_valid  (gate_out[165:162]),
    .top_rpt_dest   (gate_out[181:166]),
    .top_rpt_count  (gate_out[225:182]),
    .top_rpt_done   (gate_out[229:226]),
    .top_err        (gate_out[245:230]),
    .top_busy       (gate_out[246]),
    .top_hold_ack   (gate_out[250:247]),
    .top_hold_busy  (gate_out[254:251]),
    .top_bist_fail  (gate_out[286:255]),
    .top_hold       (top_hold),
    .top_bist_mode  (top_bist_mode),
    .top_bist_ce    (top_bist_ce),
    .top_bist_we    (top_bist_we),
    .top_bist_addr  (top_bist_addr),
    .top_bist_pat   (top_bist_pat),
    .top_bist_cmp   (top_bist_cmp),
    .top_bist_clear (top_bist_clear),
    .drain_active   (gate_out[287]),
    .layer_done     (gate_out[288]),
    .egr0_valid     (gate_out[289]),
    .egr0_data      (gate_out[417:290]),
    .egr0_dest      (gate_out[421:418]),
    .egr0_src       (gate_out[423:422]),
    .egr0_credit    (egr_credit[0]),
    .egr1_valid     (gate_out[424]),
    .egr1_data      (gate_out[552:425]),
    .egr1_dest      (gate_out[556:553]),
    .egr1_src       (gate_out[558:557]),
    .egr1_credit    (egr_credit[1]),
    .egr2_valid     (gate_out[559]),
    .egr2_data      (gate_out[687:560]),
    .egr2_dest      (gate_out[691:688]),
    .egr2_src       (gate_out[693:692]),
    .egr2_credit    (egr_credit[2]),
    .egr3_valid     (gate_out[694]),
    .egr3_data      (gate_out[822:695]),
    .egr3_dest      (gate_out[826:823]),
    .egr3_src       (gate_out[828:827]),
    .egr3_credit    (egr_credit[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (gate_out[844:829])
  );

  // --------------------------------------------------------------------------
  // Every output at every step
  // --------------------------------------------------------------------------

  always @* begin
    outputs_equal : assert (gold_out == gate_out);
  end

endmodule
