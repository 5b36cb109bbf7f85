// ============================================================================
// a2a_sched.sv : bucket pointers, destination assignment and credits
// ============================================================================

module a2a_sched
  import a2a_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_enable,
  input  logic [3:0]                                cluster,

  // Fill reports, registered at the pins
  input  logic [SOURCES-1:0]                        rpt_valid,
  input  logic [SOURCES-1:0][3:0]                   rpt_dest,
  input  logic [SOURCES-1:0][CNT_W-1:0]             rpt_count,
  input  logic [SOURCES-1:0][ROW_W-1:0]             rpt_row,
  input  logic [SOURCES-1:0][BANK_W-1:0]            rpt_bank,
  input  logic [SOURCES-1:0]                        rpt_done,

  // Credit returns and read pipeline state
  input  logic [PORTS-1:0]                          credit,
  input  logic                                      pipeline_busy,

  // Bank reads, loaded at edge 1
  output logic [NUM_BANKS-1:0]                      rd_en,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]           rd_row,
  output logic [PORTS-1:0]                          read_valid,
  output logic [PORTS-1:0][1:0]                     read_source,
  output logic [PORTS-1:0][BANK_W-1:0]              read_bank,
  output logic [PORTS-1:0][3:0]                     read_dest,

  // Drain state
  output logic                                      drain_active,
  output logic                                      drain_end,
  output logic                                      layer_done
);

  localparam int ASSIGN_W = $clog2(DESTS + 1);
  localparam int RANK_W   = $clog2(PORTS + 1);

  logic [3:0]                                cluster_q;

  logic [CNT_W-1:0]                          table_count    [SOURCES][DESTS];
  logic [ROW_W-1:0]                          table_row      [SOURCES][DESTS];
  logic [BANK_W-1:0]                         table_bank     [SOURCES][DESTS];

  logic [PORTS-1:0][1:0]                     column_slot;
  logic [CNT_W-1:0]                          column_count   [SOURCES][PORTS];
  logic [ROW_W-1:0]                          column_row     [SOURCES][PORTS];
  logic [BANK_W-1:0]                         column_bank    [SOURCES][PORTS];
  logic [PORTS-1:0][1:0]                     take_column;
  logic [CNT_W-1:0]                          take_count     [PORTS][SOURCES];
  logic [ROW_W-1:0]                          take_row       [PORTS][SOURCES];
  logic [BANK_W-1:0]                         take_bank      [PORTS][SOURCES];

  logic [SOURCES-1:0]                        port_pending   [PORTS];
  logic [CNT_W-1:0]                          port_remaining [PORTS][SOURCES];
  logic [ROW_W-1:0]                          port_row       [PORTS][SOURCES];
  logic [BANK_W-1:0]                         port_bank      [PORTS][SOURCES];
  logic [PORTS-1:0][3:0]                     port_dest;

  logic [PORTS-1:0][CREDIT_W-1:0]            credit_count;
  logic [PORTS-1:0][CREDIT_W-1:0]            credit_total;
  logic [PORTS-1:0]                          credit_ready;

  logic [SOURCES-1:0]                        report_done;
  logic                                      drain_start;
  logic [ASSIGN_W-1:0]                       unassigned;
  logic [3:0]                                next_dest;

  logic [PORTS-1:0]                          port_free;
  logic [PORTS-1:0]                          take;
  logic [PORTS-1:0][3:0]                     take_dest;
  logic [RANK_W-1:0]                         free_below;
  logic [RANK_W-1:0]                         taken;

  logic [SOURCES-1:0]                        request        [PORTS];
  logic [SOURCES-1:0]                        grant          [PORTS];
  logic [PORTS-1:0]                          granted;
  logic [PORTS-1:0]                          bank_select    [NUM_BANKS];
  logic [NUM_BANKS-1:0][ROW_W-1:0]           row_next;
  logic [PORTS-1:0][1:0]                     source_next;
  logic [PORTS-1:0][BANK_W-1:0]              bank_next;

  // Cluster number at the pin
  always_ff @(posedge clk) begin
    cluster_q <= cluster;
  end

  // ==========================================================================
  // Report tables
  // ==========================================================================

  // Written once a layer, before that layer's drain starts, so no reset
  for (genvar s = 0; s < SOURCES; s++) begin : source_table
    for (genvar d = 0; d < DESTS; d++) begin : entry
      logic              entry_load;
      logic              entry_clk;
      logic [CNT_W-1:0]  count_q;
      logic [ROW_W-1:0]  row_q;
      logic [BANK_W-1:0] bank_q;

      assign entry_load = rpt_valid[s] & (rpt_dest[s] == 4'(d));

      a2a_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        count_q <= rpt_count[s];
        row_q   <= rpt_row[s];
        bank_q  <= rpt_bank[s];
      end

      assign table_count[s][d] = count_q;
      assign table_row[s][d]   = row_q;
      assign table_bank[s][d]  = bank_q;
    end
  end

  // Table read for the next four destinations. Destination d lies in column
  // d mod 4, slot d div 4, so four consecutive destinations (modulo 16) fall
  // in four different columns and each column needs one read.
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      column_slot[j] = next_dest[3:2] + 2'(j < int'(next_dest[1:0]));
      for (int s = 0; s < SOURCES; s++) begin
        column_count[s][j] = table_count[s][{column_slot[j], 2'(j)}];
        column_row[s][j]   = table_row[s][{column_slot[j], 2'(j)}];
        column_bank[s][j]  = table_bank[s][{column_slot[j], 2'(j)}];
      end
    end
  end

  // ==========================================================================
  // Drain control
  // ==========================================================================

  assign drain_start = (&report_done) & ~drain_active;

  assign drain_end = drain_active
                   & (unassigned == '0)
                   & (&port_free)
                   & ~(|read_valid)
                   & ~pipeline_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_done  <= '0;
      drain_active <= 1'b0;
      layer_done   <= 1'b0;
    end else begin
      report_done  <= drain_start ? '0 : report_done | rpt_done;
      drain_active <= drain_start | (drain_active & ~drain_end);
      layer_done   <= drain_end;
    end
  end

  // Destination assignment
  always_comb begin
    free_below = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_free[p]   = ~|port_pending[p];
      take[p]        = drain_active & port_free[p] & (ASSIGN_W'(free_below) < unassigned);
      take_dest[p]   = next_dest + 4'(free_below);
      take_column[p] = next_dest[1:0] + free_below[1:0];
      free_below     = free_below + RANK_W'(port_free[p]);
      for (int s = 0; s < SOURCES; s++) begin
        take_count[p][s] = column_count[s][take_column[p]];
        take_row[p][s]   = column_row[s][take_column[p]];
        take_bank[p][s]  = column_bank[s][take_column[p]];
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      taken = taken + RANK_W'(take[p]);
    end
  end

  // Only read while a drain runs, and set at its start
  always_ff @(posedge clk) begin
    if (drain_start) begin
      unassigned <= ASSIGN_W'(DESTS);
      next_dest  <= cluster_q;
    end else begin
      unassigned <= unassigned - ASSIGN_W'(taken);
      next_dest  <= next_dest + 4'(taken);
    end
  end

  // ==========================================================================
  // Request, match and pointer update
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request[p] = port_pending[p] & {SOURCES{credit_ready[p]}};
      granted[p] = |grant[p];
    end
  end

  a2a_alloc u_alloc (
    .clk          (clk),
    .rst          (rst),
    .request      (request),
    .request_bank (port_bank),
    .grant        (grant)
  );

  // Bucket state of each port's destination
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (rst) begin
          port_pending[p][s] <= 1'b0;
        end else if (take[p]) begin
          port_pending[p][s] <= take_count[p][s] != '0;
        end else if (grant[p][s]) begin
          port_pending[p][s] <= port_remaining[p][s] != CNT_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (take[p]) begin
        port_dest[p] <= take_dest[p];
      end

      for (int s = 0; s < SOURCES; s++) begin
        if (take[p]) begin
          port_remaining[p][s] <= take_count[p][s];
          port_row[p][s]       <= take_row[p][s];
          port_bank[p][s]      <= take_bank[p][s];
        end else if (grant[p][s]) begin
          port_remaining[p][s] <= port_remaining[p][s] - 1'b1;
          if (port_bank[p][s] == BANK_W'(BANKS - 1)) begin
            port_bank[p][s] <= '0;
            port_row[p][s]  <= port_row[p][s] + 1'b1;
          end else begin
            port_bank[p][s] <= port_bank[p][s] + 1'b1;
          end
        end
      end
    end
  end

  // Credit counters
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_total[p] = credit_count[p] + CREDIT_W'(credit[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        credit_count[p] <= CREDIT_W'(CREDITS);
        credit_ready[p] <= 1'b1;
      end else if (granted[p]) begin
        credit_count[p] <= credit_total[p] - 1'b1;
        credit_ready[p] <= credit_total[p] > CREDIT_W'(1);
      end else begin
        credit_count[p] <= credit_total[p];
        credit_ready[p] <= credit_total[p] != '0;
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        row_next[s*BANKS + b] = '0;
        for (int p = 0; p < PORTS; p++) begin
          bank_select[s*BANKS + b][p] = grant[p][s] & (port_bank[p][s] == BANK_W'(b));
          if (bank_select[s*BANKS + b][p]) begin
            row_next[s*BANKS + b] = row_next[s*BANKS + b] | port_row[p][s];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      source_next[p] = '0;
      bank_next[p]   = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[p][s]) begin
          source_next[p] = source_next[p] | 2'(s);
          bank_next[p]   = bank_next[p] | port_bank[p][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en      <= '0;
      read_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_BANKS; i++) begin
        rd_en[i] <= |bank_select[i];
      end
      read_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    rd_row      <= row_next;
    read_source <= source_next;
    read_bank   <= bank_next;
    read_dest   <= port_dest;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : port_check
    grant_with_credit : assert property (@(posedge clk) disable iff (rst)
      !granted[p] || credit_count[p] != '0);

    credit_bound : assert property (@(posedge clk) disable iff (rst)
      credit_count[p] <= CREDIT_W'(CREDITS));

    for (genvar s = 0; s < SOURCES; s++) begin : source_check
      remaining_underflow : assert property (@(posedge clk) disable iff (rst)
        !grant[p][s] || port_remaining[p][s] != '0);
    end
  end

endmodule
