// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// ============================================================================

// Macros selected by +ram_fault
package fakeram_256x64_fault;
  int fault_selected = 0;
  bit fault_reported = 1'b0;
endpackage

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

  timeunit      1ns;
  timeprecision 1ps;

  import fakeram_256x64_fault::*;

  logic [BITS-1:0] mem [WORD_DEPTH];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +ram_fault=SUFFIX selects this instance when its path, or the path of
  // the wrapper around it, ends in the names of SUFFIX. Bit +ram_fault_bit
  // then reads stuck at +ram_fault_value. With +ram_fault_accesses=N the
  // fault lasts for the first N enabled cycles of the macro only, and later
  // reads are correct.
  string  own_path;
  string  wrapper_path;
  string  fault_path;
  string  plain_own;
  string  plain_wrapper;
  string  plain_fault;
  int     fault_bit;
  int     fault_value;
  int     fault_accesses;
  bit     fault_named;
  bit     fault_on;
  longint access_count;

  // Path in one form for RTL and netlists: escapes and spaces dropped, and
  // brackets as underscores, since netlist writers spell a generate index
  // either way.
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[" || path[i] == "]") begin
        result = {result, "_"};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic int last_dot(string path, int end_index);
    for (int i = end_index - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return i;
      end
    end
    return -1;
  endfunction

  // Compares name by name from the end. The gate-level simulation prefixes
  // a flattened instance name with u_, so a name of the path may carry it.
  function automatic bit ends_with(string path, string suffix);
    int    path_end;
    int    suffix_end;
    int    path_start;
    int    suffix_start;
    string path_name;
    string suffix_name;

    if (suffix == "") begin
      return 1'b0;
    end
    path_end   = path.len();
    suffix_end = suffix.len();
    while (suffix_end > 0) begin
      if (path_end <= 0) begin
        return 1'b0;
      end
      path_start   = last_dot(path, path_end) + 1;
      suffix_start = last_dot(suffix, suffix_end) + 1;
      path_name    = path.substr(path_start, path_end - 1);
      suffix_name  = suffix.substr(suffix_start, suffix_end - 1);
      if (path_name != suffix_name && path_name != {"u_", suffix_name}) begin
        return 1'b0;
      end
      path_end   = path_start - 1;
      suffix_end = suffix_start - 1;
    end
    return 1'b1;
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
    fault_named = $value$plusargs("ram_fault=%s", fault_path);
    if (fault_named) begin
      plain_own     = plain_path(own_path);
      plain_wrapper = plain_path(wrapper_path);
      plain_fault   = plain_path(fault_path);
      fault_on      = ends_with(plain_own, plain_fault) || ends_with(plain_wrapper, plain_fault);
    end
    void'($value$plusargs("ram_fault_bit=%d", fault_bit));
    void'($value$plusargs("ram_fault_value=%d", fault_value));
    void'($value$plusargs("ram_fault_accesses=%d", fault_accesses));
    if (fault_on) begin
      fault_selected = fault_selected + 1;
    end
    if (fault_on && fault_accesses > 0) begin
      $display("fakeram_256x64: %s bit %0d stuck at %0d for the first %0d accesses", own_path, fault_bit,
               fault_value, fault_accesses);
    end else if (fault_on) begin
      $display("fakeram_256x64: %s bit %0d stuck at %0d", own_path, fault_bit, fault_value);
    end

    // Every instance has made its own match by 1 ns, and the first to look
    // reports a name that selected none, so the run fails.
    if (fault_named) begin
      #1;
      if (fault_selected == 0 && !fault_reported) begin
        fault_reported = 1'b1;
        $error("+ram_fault=%s names no fakeram_256x64 instance, no fault is planted", fault_path);
      end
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
