// ============================================================================
// a2a_relay.sv : registered relay between the top and the buckets
// ============================================================================

module a2a_relay
  import a2a_pkg::*;
(
  input  logic                          clk,

  // Reset pipeline
  input  logic                          rst,
  output logic                          rst_q,
  output logic                          bkt_rst,

  // Fill reports
  input  logic [SOURCES-1:0]            bkt_rpt_valid,
  input  logic [SOURCES*4-1:0]          bkt_rpt_dest,
  input  logic [SOURCES*CNT_W-1:0]      bkt_rpt_count,
  input  logic [SOURCES*ROW_W-1:0]      bkt_rpt_row,
  input  logic [SOURCES*BANK_W-1:0]     bkt_rpt_bank,
  input  logic [SOURCES-1:0]            bkt_rpt_done,
  output logic [SOURCES-1:0]            rpt_valid,
  output logic [SOURCES*4-1:0]          rpt_dest,
  output logic [SOURCES*CNT_W-1:0]      rpt_count,
  output logic [SOURCES*ROW_W-1:0]      rpt_row,
  output logic [SOURCES*BANK_W-1:0]     rpt_bank,
  output logic [SOURCES-1:0]            rpt_done,
  output logic [SOURCES-1:0]            top_rpt_valid,
  output logic [SOURCES*4-1:0]          top_rpt_dest,
  output logic [SOURCES*CNT_W-1:0]      top_rpt_count,
  output logic [SOURCES-1:0]            top_rpt_done,

  // Errors, busy and hold
  input  logic [SOURCES*4-1:0]          bkt_err,
  input  logic [SOURCES-1:0]            bkt_busy,
  input  logic [SOURCES-1:0]            bkt_hold_ack,
  input  logic [SOURCES-1:0]            bkt_hold_busy,
  output logic [SOURCES*4-1:0]          top_err,
  output logic                          top_busy,
  output logic [SOURCES-1:0]            top_hold_ack,
  output logic [SOURCES-1:0]            top_hold_busy,
  input  logic                          top_hold,
  output logic                          bkt_hold,

  // BIST bus
  input  logic                          top_bist_mode,
  input  logic                          top_bist_ce,
  input  logic                          top_bist_we,
  input  logic [ROW_W-1:0]              top_bist_addr,
  input  logic [1:0]                    top_bist_pat,
  input  logic                          top_bist_cmp,
  input  logic                          top_bist_clear,
  output logic                          bkt_bist_mode,
  output logic                          bkt_bist_ce,
  output logic                          bkt_bist_we,
  output logic [ROW_W-1:0]              bkt_bist_addr,
  output logic [1:0]                    bkt_bist_pat,
  output logic                          bkt_bist_cmp,
  output logic                          bkt_bist_clear,
  input  logic [NUM_MACROS-1:0]         bkt_bist_fail,
  output logic [NUM_MACROS-1:0]         top_bist_fail,

  // Drain end
  input  logic                          drain_end,
  output logic                          bkt_drain_done
);

  logic [SOURCES*4-1:0]    err_q;
  logic [SOURCES-1:0]      busy_q;
  logic [SOURCES-1:0]      hold_ack_q;
  logic [SOURCES-1:0]      hold_busy_q;
  logic                    hold_q;
  logic                    bist_mode_q;
  logic                    bist_ce_q;
  logic                    bist_we_q;
  logic [ROW_W-1:0]        bist_addr_q;
  logic [1:0]              bist_pat_q;
  logic                    bist_cmp_q;
  logic                    bist_clear_q;
  logic [NUM_MACROS-1:0]   bist_fail_q;

  // Reset pipeline, switch input and output stages
  always_ff @(posedge clk) begin
    rst_q   <= rst;
    bkt_rst <= rst_q;
  end

  // ==========================================================================
  // Control bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rpt_valid      <= '0;
      rpt_done       <= '0;
      top_rpt_valid  <= '0;
      top_rpt_done   <= '0;
      err_q          <= '0;
      top_err        <= '0;
      busy_q         <= '0;
      top_busy       <= 1'b0;
      hold_ack_q     <= '0;
      top_hold_ack   <= '0;
      hold_busy_q    <= '0;
      top_hold_busy  <= '0;
      hold_q         <= 1'b0;
      bkt_hold       <= 1'b0;
      bist_mode_q    <= 1'b0;
      bkt_bist_mode  <= 1'b0;
      bist_ce_q      <= 1'b0;
      bkt_bist_ce    <= 1'b0;
      bist_we_q      <= 1'b0;
      bkt_bist_we    <= 1'b0;
      bist_cmp_q     <= 1'b0;
      bkt_bist_cmp   <= 1'b0;
      bist_clear_q   <= 1'b0;
      bkt_bist_clear <= 1'b0;
      bkt_drain_done <= 1'b0;
    end else begin
      rpt_valid      <= bkt_rpt_valid;
      rpt_done       <= bkt_rpt_done;
      top_rpt_valid  <= rpt_valid;
      top_rpt_done   <= rpt_done;
      err_q          <= bkt_err;
      top_err        <= err_q;
      busy_q         <= bkt_busy;
      top_busy       <= |busy_q;
      hold_ack_q     <= bkt_hold_ack;
      top_hold_ack   <= hold_ack_q;
      hold_busy_q    <= bkt_hold_busy;
      top_hold_busy  <= hold_busy_q;
      hold_q         <= top_hold;
      bkt_hold       <= hold_q;
      bist_mode_q    <= top_bist_mode;
      bkt_bist_mode  <= bist_mode_q;
      bist_ce_q      <= top_bist_ce;
      bkt_bist_ce    <= bist_ce_q;
      bist_we_q      <= top_bist_we;
      bkt_bist_we    <= bist_we_q;
      bist_cmp_q     <= top_bist_cmp;
      bkt_bist_cmp   <= bist_cmp_q;
      bist_clear_q   <= top_bist_clear;
      bkt_bist_clear <= bist_clear_q;
      bkt_drain_done <= drain_end;
    end
  end

  // ==========================================================================
  // Data fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    rpt_dest      <= bkt_rpt_dest;
    rpt_count     <= bkt_rpt_count;
    rpt_row       <= bkt_rpt_row;
    rpt_bank      <= bkt_rpt_bank;
    top_rpt_dest  <= rpt_dest;
    top_rpt_count <= rpt_count;
    bist_addr_q   <= top_bist_addr;
    bkt_bist_addr <= bist_addr_q;
    bist_pat_q    <= top_bist_pat;
    bkt_bist_pat  <= bist_pat_q;
    bist_fail_q   <= bkt_bist_fail;
    top_bist_fail <= bist_fail_q;
  end

endmodule
