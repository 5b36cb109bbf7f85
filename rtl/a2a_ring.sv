// ============================================================================
// a2a_ring.sv : count ring transmit, forward and receive
// ============================================================================

module a2a_ring
  import a2a_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [3:0]  cluster,
  input  logic        test_enable,

  // Ring links
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [63:0] ring_out_data,

  // Count unit
  input  logic        inject_valid,
  output logic        inject_ready,
  input  logic [63:0] inject_data,
  output logic        receive_valid,
  output logic [63:0] receive_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] entry;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       take_arrival;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [1:0]             behind_pointer;
  logic [2:0]             occupancy;
  logic [2:0]             occupancy_bound;
  logic [2:0]             occupancy_quiet;
  logic [2:0]             occupancy_busy;
  logic                   in_ready_q;
  logic                   arrival;
  logic                   arrival_own;
  logic                   forward;
  logic                   inject;
  logic                   pop;

  // Arrival
  assign arrival       = ring_in_valid & ring_in_ready;
  assign arrival_own   = ring_in_data[MSG_DEST_LSB +: 4] == cluster;
  assign forward       = arrival & ~arrival_own;
  assign receive_valid = arrival & arrival_own;
  assign receive_data  = ring_in_data;

  // Departure
  assign ring_out_valid = (occupancy != 3'd0) & run;
  assign ring_out_data  = entry[read_pointer];
  assign pop            = ring_out_valid & ring_out_ready;

  // The injection, the entry clocks and the ready leave this cycle's pop out,
  // so ring_out_ready drives only the read pointer and the occupancy. Any
  // arrival counts, which keeps the destination compare off these paths.
  assign inject_ready    = arrival ? (occupancy <= 3'(DEPTH - 3)) : (occupancy <= 3'(DEPTH - 2));
  assign inject          = inject_valid & inject_ready;
  assign occupancy_bound = occupancy + {2'b00, arrival} + {2'b00, inject};

  // Occupancy without and with a forward, selected by the compare last
  assign occupancy_quiet = occupancy + {2'b00, inject} - {2'b00, pop};
  assign occupancy_busy  = occupancy_quiet + 3'd1;

  // Forward first, injection behind it
  assign behind_pointer = write_pointer + 2'd1;

  // Each entry has its own clock gate, enabled without the destination
  // compare for a free entry that may be written. The compare then drives
  // only the data select, to fit the 500 ps ring input budget.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = ((occupancy <= 3'(DEPTH - 1)) & (write_pointer == 2'(i)) & (arrival | inject_valid))
                           | ((occupancy <= 3'(DEPTH - 2)) & (behind_pointer == 2'(i)) & inject_valid);
    assign take_arrival[i] = forward & (write_pointer == 2'(i));

    a2a_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= take_arrival[i] ? ring_in_data : inject_data;
    end

    assign entry[i] = stored;
  end

  // A high ring_in_ready promises room for a message in this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      occupancy     <= '0;
      in_ready_q    <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, forward} + {1'b0, inject};
      occupancy     <= forward ? occupancy_busy : occupancy_quiet;
      in_ready_q    <= occupancy_bound <= 3'(DEPTH - 1);
    end
  end

  assign ring_in_ready = in_ready_q & run;

endmodule
