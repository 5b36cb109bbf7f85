// ============================================================================
// a2a_writer.sv : bank write port, fill completion and report
// ============================================================================

module a2a_writer
  import a2a_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Write request
  input  logic              write_valid,
  input  logic [BANK_W-1:0] write_bank,
  output logic [BANKS-1:0]  bank_write,

  // Fill close and report pass
  input  logic              close,
  output logic              report_start,
  input  logic              report_valid,
  input  logic [3:0]        report_dest,
  input  logic [CNT_W-1:0]  report_count,
  input  logic [ROW_W-1:0]  report_row,
  input  logic [BANK_W-1:0] report_bank,
  output logic              report_done,

  // Report pins
  output logic              rpt_valid,
  output logic [3:0]        rpt_dest,
  output logic [CNT_W-1:0]  rpt_count,
  output logic [ROW_W-1:0]  rpt_row,
  output logic [BANK_W-1:0] rpt_bank,
  output logic              rpt_done
);

  // Bank decode
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_valid & (write_bank == BANK_W'(b));
    end
  end

  // The close marker loads with the bank write registers and then with the
  // macro's own input register, so the report starts only after the last
  // write has been sampled
  logic close_bank;
  logic close_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_bank  <= 1'b0;
      close_macro <= 1'b0;
    end else begin
      close_bank  <= close;
      close_macro <= close_bank;
    end
  end

  assign report_start = close_macro;

  // Report registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_done  <= 1'b0;
    end else begin
      rpt_valid <= report_valid;
      rpt_done  <= rpt_valid & ~report_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      rpt_dest  <= report_dest;
      rpt_count <= report_count;
      rpt_row   <= report_row;
      rpt_bank  <= report_bank;
    end
  end

  assign report_done = rpt_done;

endmodule
