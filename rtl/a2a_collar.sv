// ============================================================================
// a2a_collar.sv : BIST collar of one SRAM macro
// ============================================================================

module a2a_collar
  import a2a_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Functional inputs
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [ROW_W-1:0] address,
  input  logic [63:0]      write_data,

  // BIST bus
  input  logic             bist_mode,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic [1:0]       bist_pat,
  input  logic             bist_cmp,
  input  logic             bist_clear,

  // Macro inputs
  output logic             macro_chip_enable,
  output logic             macro_write_enable,
  output logic [ROW_W-1:0] macro_address,
  output logic [63:0]      macro_write_data,

  // Captured read data and result
  input  logic [63:0]      read_data,
  output logic             fail
);

  // Input select
  assign macro_chip_enable  = bist_mode ? bist_ce        : chip_enable;
  assign macro_write_enable = bist_mode ? bist_we        : write_enable;
  assign macro_address      = bist_mode ? bist_addr      : address;
  assign macro_write_data   = bist_mode ? {32{bist_pat}} : write_data;

  // Compare enable and pattern follow the read: the first stage loads on the
  // edge at which the macro samples it, the second with the capture register.
  logic       compare_macro;
  logic       compare_capture;
  logic [1:0] pattern_macro;
  logic [1:0] pattern_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_macro   <= 1'b0;
      compare_capture <= 1'b0;
    end else begin
      compare_macro   <= bist_mode & bist_cmp;
      compare_capture <= compare_macro;
    end
  end

  always_ff @(posedge clk) begin
    pattern_macro   <= bist_pat;
    pattern_capture <= pattern_macro;
  end

  // Sticky fail, where a mismatch in the cycle of a clear is kept
  logic mismatch;

  assign mismatch = compare_capture & (read_data != {32{pattern_capture}});

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else begin
      fail <= (fail & ~bist_clear) | mismatch;
    end
  end

endmodule
