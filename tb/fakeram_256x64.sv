// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 #(
  parameter int BITS               = 64,
  parameter int WORD_DEPTH         = 256,
  parameter int ADDR_WIDTH         = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +ram_fault=SUFFIX selects this instance when its path, or the path of
  // the wrapper around it, ends in SUFFIX at a boundary between names. Bit
  // +ram_fault_bit then reads stuck at +ram_fault_value. With
  // +ram_fault_accesses=N the fault lasts for the first N enabled cycles of
  // the macro only, and later reads are correct.
  string  own_path;
  string  wrapper_path;
  string  fault_path;
  int     fault_bit;
  int     fault_value;
  int     fault_accesses;
  bit     fault_on;
  longint access_count;

  function automatic bit ends_with(string path, string suffix);
    if (suffix.len() == path.len()) begin
      return suffix == path;
    end
    if (suffix.len() > path.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - suffix.len() - 1, path.len() - 1) == {".", suffix};
  endfunction

  initial begin
    own_path       = $sformatf("%m");
    wrapper_path   = "";
    fault_bit      = 5;
    fault_value    = 1;
    fault_accesses = 0;
    fault_on       = 1'b0;
    access_count   = 0;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (wrapper_path == "" && own_path.substr(i, i) == ".") begin
        wrapper_path = own_path.substr(0, i - 1);
      end
    end
    if ($value$plusargs("ram_fault=%s", fault_path)) begin
      fault_on = ends_with(own_path, fault_path) || ends_with(wrapper_path, fault_path);
    end
    void'($value$plusargs("ram_fault_bit=%d", fault_bit));
    void'($value$plusargs("ram_fault_value=%d", fault_value));
    void'($value$plusargs("ram_fault_accesses=%d", fault_accesses));
    if (fault_on && fault_accesses > 0) begin
      $display("fakeram_256x64: %s bit %0d stuck at %0d for the first %0d accesses", own_path, fault_bit,
               fault_value, fault_accesses);
    end else if (fault_on) begin
      $display("fakeram_256x64: %s bit %0d stuck at %0d", own_path, fault_bit, fault_value);
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  function automatic logic [BITS-1:0] with_fault(input logic [BITS-1:0] word);
    if (fault_on && (fault_accesses <= 0 || access_count < longint'(fault_accesses))) begin
      word[fault_bit] = fault_value[0];
    end
    return word;
  endfunction

  // A write replaces the row, a read returns the row as it was before the
  // edge, and the output holds while the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      access_count <= access_count + 1;
      if (corrupt_mem_on_X_p != 0 && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= with_fault(mem[addr_in]);
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
