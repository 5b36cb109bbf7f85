// ============================================================================
// a2a_bank.sv : one bank of two macros with their collars
// ============================================================================

module a2a_bank
  import a2a_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // Read port
  input  logic              read_enable,
  input  logic [ROW_W-1:0]  read_row,
  output logic [FLIT_W-1:0] read_data,

  // Write port
  input  logic              write_enable,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [FLIT_W-1:0] write_data,

  // BIST bus
  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [ROW_W-1:0]  bist_addr,
  input  logic [1:0]        bist_pat,
  input  logic              bist_cmp,
  input  logic              bist_clear,
  output logic [1:0]        bist_fail
);

  // ==========================================================================
  // Read and write requests
  // ==========================================================================

  logic              read_q;
  logic [ROW_W-1:0]  read_row_q;
  logic              write_q;
  logic [ROW_W-1:0]  write_row_q;
  logic [FLIT_W-1:0] write_data_q;
  logic              write_clk;

  // Read request at the partition pins (edge 2)
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= read_row;
  end

  // Write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_enable;
    end
  end

  a2a_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_q  <= write_row;
    write_data_q <= write_data;
  end

  // Read and write never meet. The check starts at the first reset, since
  // the registers hold their power-up values before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(read_q && write_q));
    end
  end

  // ==========================================================================
  // Bank select, collars and macros
  // ==========================================================================

  logic             chip_enable;
  logic [ROW_W-1:0] address;

  assign chip_enable = read_q | write_q;
  assign address     = write_q ? write_row_q : read_row_q;

  logic             lo_chip_enable;
  logic             lo_write_enable;
  logic [ROW_W-1:0] lo_address;
  logic [63:0]      lo_write_data;
  logic [63:0]      lo_read_data;
  logic             hi_chip_enable;
  logic             hi_write_enable;
  logic [ROW_W-1:0] hi_address;
  logic [63:0]      hi_write_data;
  logic [63:0]      hi_read_data;

  a2a_collar u_collar_lo (
    .clk                (clk),
    .rst                (rst),
    .chip_enable        (chip_enable),
    .write_enable       (write_q),
    .address            (address),
    .write_data         (write_data_q[63:0]),
    .bist_mode          (bist_mode),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pat           (bist_pat),
    .bist_cmp           (bist_cmp),
    .bist_clear         (bist_clear),
    .macro_chip_enable  (lo_chip_enable),
    .macro_write_enable (lo_write_enable),
    .macro_address      (lo_address),
    .macro_write_data   (lo_write_data),
    .read_data          (read_data[63:0]),
    .fail               (bist_fail[0])
  );

  a2a_collar u_collar_hi (
    .clk                (clk),
    .rst                (rst),
    .chip_enable        (chip_enable),
    .write_enable       (write_q),
    .address            (address),
    .write_data         (write_data_q[127:64]),
    .bist_mode          (bist_mode),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pat           (bist_pat),
    .bist_cmp           (bist_cmp),
    .bist_clear         (bist_clear),
    .macro_chip_enable  (hi_chip_enable),
    .macro_write_enable (hi_write_enable),
    .macro_address      (hi_address),
    .macro_write_data   (hi_write_data),
    .read_data          (read_data[127:64]),
    .fail               (bist_fail[1])
  );

  a2a_sram u_sram_lo (
    .clk          (clk),
    .chip_enable  (lo_chip_enable),
    .write_enable (lo_write_enable),
    .address      (lo_address),
    .write_data   (lo_write_data),
    .read_data    (lo_read_data)
  );

  a2a_sram u_sram_hi (
    .clk          (clk),
    .chip_enable  (hi_chip_enable),
    .write_enable (hi_write_enable),
    .address      (hi_address),
    .write_data   (hi_write_data),
    .read_data    (hi_read_data)
  );

  // ==========================================================================
  // Read capture (edge 4), the partition's output register
  // ==========================================================================

  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= lo_chip_enable & ~lo_write_enable;
    end
  end

  a2a_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= {hi_read_data, lo_read_data};
  end

endmodule
