// ============================================================================
// a2a_bucket.sv : bucket partition of one source tile
// ============================================================================

module a2a_bucket
  import a2a_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    run,

  // Tile ingress
  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic                    ing_head,
  input  logic [3:0]              ing_dest,
  input  logic [FLIT_W-1:0]       ing_data,

  // Bank reads from the switch
  input  logic [BANKS-1:0]        rd_en,
  input  logic [ROW_W*BANKS-1:0]  rd_row,
  output logic [FLIT_W*BANKS-1:0] rd_data,

  // Fill report and layer control
  output logic                    rpt_valid,
  output logic [3:0]              rpt_dest,
  output logic [CNT_W-1:0]        rpt_count,
  output logic [ROW_W-1:0]        rpt_row,
  output logic [BANK_W-1:0]       rpt_bank,
  output logic                    rpt_done,
  input  logic                    drain_done,
  output logic [3:0]              err,
  output logic                    busy,

  // BIST
  input  logic                    bist_hold,
  output logic                    hold_ack,
  output logic                    hold_busy,
  input  logic                    bist_mode,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [ROW_W-1:0]        bist_addr,
  input  logic [1:0]              bist_pat,
  input  logic                    bist_cmp,
  input  logic                    bist_clear,
  output logic [2*BANKS-1:0]      bist_fail,

  // Scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_BUCKET-1:0]  scan_in,
  output logic [SCAN_BUCKET-1:0]  scan_out
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic             rst_q;
  logic             bist_mode_q;
  logic             bist_ce_q;
  logic             bist_we_q;
  logic [ROW_W-1:0] bist_addr_q;
  logic [1:0]       bist_pat_q;
  logic             bist_cmp_q;
  logic             bist_clear_q;
  logic             test_enable;

  // Last stage of the reset pipeline
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // BIST bus
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bist_mode_q  <= 1'b0;
      bist_ce_q    <= 1'b0;
      bist_cmp_q   <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode;
      bist_ce_q    <= bist_ce;
      bist_cmp_q   <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pat_q  <= bist_pat;
  end

  // Clock gates open in scan and test mode
  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Ingress, bucket tables and writer
  // ==========================================================================

  localparam int HEADER_TOTAL_W = 16 + $clog2(DESTS);

  logic                      header_load;
  logic                      header_second;
  logic [FLIT_W-1:0]         flit_data;
  logic                      cap;
  logic                      init_start;
  logic                      init_done;
  logic [HEADER_TOTAL_W-1:0] total;
  logic                      token;
  logic [DESTS-1:0]          token_select;
  logic                      token_full;
  logic                      close;
  logic                      report_done;
  logic                      report_start;
  logic                      report_valid;
  logic [3:0]                report_dest;
  logic [CNT_W-1:0]          report_count;
  logic [ROW_W-1:0]          report_row;
  logic [BANK_W-1:0]         report_bank;
  logic                      write_valid;
  logic [ROW_W-1:0]          write_row;
  logic [BANK_W-1:0]         write_bank;
  logic [BANKS-1:0]          bank_write;

  a2a_ingress u_ingress (
    .clk           (clk),
    .rst           (rst_q),
    .run           (run),
    .test_enable   (test_enable),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_head      (ing_head),
    .ing_dest      (ing_dest),
    .ing_data      (ing_data),
    .drain_done    (drain_done),
    .bist_hold     (bist_hold),
    .hold_ack      (hold_ack),
    .hold_busy     (hold_busy),
    .busy          (busy),
    .err           (err),
    .header_load   (header_load),
    .header_second (header_second),
    .flit_data     (flit_data),
    .cap           (cap),
    .init_start    (init_start),
    .init_done     (init_done),
    .total         (total),
    .token         (token),
    .token_select  (token_select),
    .token_full    (token_full),
    .close         (close),
    .report_done   (report_done)
  );

  a2a_base u_base (
    .clk           (clk),
    .rst           (rst_q),
    .header_load   (header_load),
    .header_second (header_second),
    .header_data   (flit_data),
    .cap           (cap),
    .init_start    (init_start),
    .init_done     (init_done),
    .total         (total),
    .report_start  (report_start),
    .report_valid  (report_valid),
    .report_dest   (report_dest),
    .report_count  (report_count),
    .report_row    (report_row),
    .report_bank   (report_bank),
    .token         (token),
    .token_select  (token_select),
    .token_full    (token_full),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_bank    (write_bank)
  );

  a2a_writer u_writer (
    .clk           (clk),
    .rst           (rst_q),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .bank_write    (bank_write),
    .close         (close),
    .report_start  (report_start),
    .report_valid  (report_valid),
    .report_dest   (report_dest),
    .report_count  (report_count),
    .report_row    (report_row),
    .report_bank   (report_bank),
    .report_done   (report_done),
    .rpt_valid     (rpt_valid),
    .rpt_dest      (rpt_dest),
    .rpt_count     (rpt_count),
    .rpt_row       (rpt_row),
    .rpt_bank      (rpt_bank),
    .rpt_done      (rpt_done)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    a2a_bank u_bank (
      .clk          (clk),
      .rst          (rst_q),
      .test_enable  (test_enable),
      .read_enable  (rd_en[b]),
      .read_row     (rd_row[ROW_W*b +: ROW_W]),
      .read_data    (rd_data[FLIT_W*b +: FLIT_W]),
      .write_enable (bank_write[b]),
      .write_row    (write_row),
      .write_data   (flit_data),
      .bist_mode    (bist_mode_q),
      .bist_ce      (bist_ce_q),
      .bist_we      (bist_we_q),
      .bist_addr    (bist_addr_q),
      .bist_pat     (bist_pat_q),
      .bist_cmp     (bist_cmp_q),
      .bist_clear   (bist_clear_q),
      .bist_fail    (bist_fail[2*b +: 2])
    );
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
