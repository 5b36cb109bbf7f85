// ============================================================================
// a2a_base.sv : bucket bases, write pointers and written counts
// ============================================================================

module a2a_base
  import a2a_pkg::*;
#(
  localparam int FIELD_W        = 16,
  localparam int HEADER_TOTAL_W = FIELD_W + $clog2(DESTS)
) (
  input  logic                      clk,
  input  logic                      rst,

  // Header counts
  input  logic                      header_load,
  input  logic                      header_second,
  input  logic [FLIT_W-1:0]         header_data,
  input  logic                      cap,

  // Prefix passes
  input  logic                      init_start,
  output logic                      init_done,
  output logic [HEADER_TOTAL_W-1:0] total,
  input  logic                      report_start,
  output logic                      report_valid,
  output logic [3:0]                report_dest,
  output logic [CNT_W-1:0]          report_count,
  output logic [ROW_W-1:0]          report_row,
  output logic [BANK_W-1:0]         report_bank,

  // Token lookup
  input  logic                      token,
  input  logic [DESTS-1:0]          token_select,
  output logic                      token_full,
  output logic                      write_valid,
  output logic [ROW_W-1:0]          write_row,
  output logic [BANK_W-1:0]         write_bank
);

  localparam int INDEX_W = $clog2(BANKS);
  localparam int SPLIT   = CNT_W / 2;

  // One step of long division by BANKS, giving a quotient bit and the new
  // remainder
  function automatic logic [INDEX_W:0] divide_step(input logic [INDEX_W-1:0] remainder,
                                                   input logic               dividend_bit);
    logic [INDEX_W:0] partial;
    partial = {remainder, dividend_bit};
    if (partial >= (INDEX_W + 1)'(BANKS)) begin
      return {1'b1, INDEX_W'(partial - (INDEX_W + 1)'(BANKS))};
    end
    return {1'b0, INDEX_W'(partial)};
  endfunction

  // ==========================================================================
  // Bucket tables
  // ==========================================================================

  // Each bucket keeps its header count, its free slots and a full flag, so
  // the write decision needs no compare after the lookup.
  logic [FIELD_W-1:0] count        [DESTS];
  logic [CNT_W-1:0]   free         [DESTS];
  logic [DESTS-1:0]   full;
  logic [ROW_W-1:0]   pointer_row  [DESTS];
  logic [INDEX_W-1:0] pointer_bank [DESTS];

  logic               prefix_active;
  logic               prefix_report;
  logic [3:0]         prefix_step;
  logic               convert_valid;
  logic               convert_report;
  logic [3:0]         convert_dest;
  logic [CNT_W-1:0]   convert_count;
  logic [CNT_W-1:0]   convert_quotient;
  logic [INDEX_W-1:0] convert_remainder;
  logic [SPLIT-1:0]   convert_low;
  logic [ROW_W-1:0]   base_row;
  logic [INDEX_W-1:0] base_bank;

  logic [DESTS-1:0]   bucket_write;
  logic [CNT_W-1:0]   free_selected;
  logic [ROW_W-1:0]   row_selected;
  logic [INDEX_W-1:0] bank_selected;
  logic [ROW_W-1:0]   row_next;
  logic [INDEX_W-1:0] bank_next;

  // Header counts, destinations 0 to 7 in the first flit. The counts turn
  // one place a step in each prefix pass, so the current bucket is always
  // in entry 0 and a pass of sixteen steps leaves them where they were.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTS; d++) begin
      if (header_load && header_second == (d >= DESTS / 2)) begin
        count[d] <= header_data[FIELD_W*(d % (DESTS / 2)) +: FIELD_W];
      end else if (prefix_active) begin
        count[d] <= count[(d + 1) % DESTS];
      end
    end
  end

  // Lookup by destination
  always_comb begin
    free_selected = '0;
    row_selected  = '0;
    bank_selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      free_selected = free_selected | (free[d]         & {CNT_W{token_select[d]}});
      row_selected  = row_selected  | (pointer_row[d]  & {ROW_W{token_select[d]}});
      bank_selected = bank_selected | (pointer_bank[d] & {INDEX_W{token_select[d]}});
    end
  end

  // Each bucket takes its write enable from its own full flag
  assign bucket_write = {DESTS{token & ~cap}} & token_select & ~full;

  assign token_full  = cap | (|(full & token_select));
  assign write_valid = |bucket_write;
  assign write_row   = row_selected;
  assign write_bank  = BANK_W'(bank_selected);

  // Next slot of the bucket
  always_comb begin
    if (bank_selected == INDEX_W'(BANKS - 1)) begin
      row_next  = row_selected + 1'b1;
      bank_next = '0;
    end else begin
      row_next  = row_selected;
      bank_next = bank_selected + 1'b1;
    end
  end

  // Free slots and full flags, where the free slots turn with the counts.
  // No pass runs while tokens are looked up.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTS; d++) begin
      if (header_load && header_second == (d >= DESTS / 2)) begin
        free[d] <= header_data[FIELD_W*(d % (DESTS / 2)) +: CNT_W];
        full[d] <= header_data[FIELD_W*(d % (DESTS / 2)) +: FIELD_W] == '0;
      end else if (bucket_write[d]) begin
        free[d] <= free_selected - 1'b1;
        full[d] <= free_selected == CNT_W'(1);
      end else if (prefix_active) begin
        free[d] <= free[(d + 1) % DESTS];
      end
    end
  end

  // Write pointers, loaded from the bases by the first pass
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTS; d++) begin
      if (convert_valid && !convert_report && convert_dest == 4'(d)) begin
        pointer_row[d]  <= base_row;
        pointer_bank[d] <= base_bank;
      end else if (bucket_write[d]) begin
        pointer_row[d]  <= row_next;
        pointer_bank[d] <= bank_next;
      end
    end
  end

  // ==========================================================================
  // Prefix sum, one destination a cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_active <= 1'b0;
    end else if (init_start || report_start) begin
      prefix_active <= 1'b1;
    end else if (prefix_step == 4'(DESTS - 1)) begin
      prefix_active <= 1'b0;
    end
  end

  // The first pass also forms the header total
  always_ff @(posedge clk) begin
    if (init_start || report_start) begin
      prefix_report <= report_start;
      prefix_step   <= '0;
      total         <= '0;
    end else if (prefix_active) begin
      prefix_step   <= prefix_step + 1'b1;
      total         <= total + HEADER_TOTAL_W'(count[0]);
    end
  end

  // ==========================================================================
  // Base to row and bank, by long division split over two cycles
  // ==========================================================================

  logic [CNT_W-1:0]   quotient_high;
  logic [INDEX_W-1:0] remainder_high;
  logic [CNT_W-1:0]   quotient;
  logic [INDEX_W-1:0] remainder;

  always_comb begin
    quotient_high  = '0;
    remainder_high = '0;
    for (int i = CNT_W - 1; i >= SPLIT; i--) begin
      {quotient_high[i], remainder_high} = divide_step(remainder_high, total[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= prefix_active;
    end
  end

  // A count wider than CNT_W comes only with cap, and its low bits then
  // equal the free slots, so the written count is 0
  always_ff @(posedge clk) begin
    convert_report    <= prefix_report;
    convert_dest      <= prefix_step;
    convert_count     <= count[0][CNT_W-1:0] - free[0];
    convert_quotient  <= quotient_high;
    convert_remainder <= remainder_high;
    convert_low       <= total[SPLIT-1:0];
  end

  always_comb begin
    quotient  = convert_quotient;
    remainder = convert_remainder;
    for (int i = SPLIT - 1; i >= 0; i--) begin
      {quotient[i], remainder} = divide_step(remainder, convert_low[i]);
    end
  end

  // A base equal to CAPACITY, behind the last slot, wraps to row 0. Only an
  // empty bucket can have it.
  assign base_row  = quotient[ROW_W-1:0];
  assign base_bank = remainder;

  assign init_done = convert_valid & ~convert_report & (convert_dest == 4'(DESTS - 1));

  // Report stream. Under cap every count is taken as 0, so every reported
  // base is 0. The pointers of such a fill are never used, because every
  // flit is dropped.
  assign report_valid = convert_valid & convert_report;
  assign report_dest  = convert_dest;
  assign report_count = convert_count;
  assign report_row   = cap ? '0 : base_row;
  assign report_bank  = cap ? '0 : BANK_W'(base_bank);

endmodule
