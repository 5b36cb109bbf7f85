// ============================================================================
// a2a_csr.sv : register file in the core domain
// ============================================================================

module a2a_csr
  import a2a_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // Request from the AXI4-Lite slave
  input  logic                                     req,
  input  logic                                     req_write,
  input  logic [11:2]                              req_addr,
  input  logic [31:0]                              req_wdata,
  input  logic [3:0]                               req_wstrb,
  output logic                                     ack,
  output logic [31:0]                              ack_rdata,
  output logic                                     ack_decode_error,
  output logic                                     irq,

  // Control
  output logic [3:0]                               cluster,
  output logic                                     bist_start,

  // Status
  input  logic                                     fill_busy,
  input  logic                                     drain_active,
  input  logic                                     bist_busy,
  input  logic                                     bist_done,
  input  logic                                     bist_pass,
  input  logic [1:0]                               set_done,
  input  logic                                     exch_parity,
  input  logic [NUM_MACROS-1:0]                    bist_fail,

  // Events and errors
  input  logic                                     layer_done,
  input  logic                                     bist_end,
  input  logic                                     set_done_event,
  input  logic [SOURCES-1:0][3:0]                  bucket_error,
  input  logic                                     ring_error,
  input  logic                                     bist_error,

  // Count tables
  input  logic [SOURCES-1:0][DESTS-1:0][CNT_W-1:0] count,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            total,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset1,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset2,
  input  logic [DESTS-1:0][TOTAL_W-1:0]            offset3,
  input  logic [1:0][DESTS-1:0][TOTAL_W-1:0]       rx_total,
  input  logic [1:0][DESTS-1:0]                    rx_flag
);

  // Word addresses
  localparam logic [11:2] ADDR_ID         = 10'h000;
  localparam logic [11:2] ADDR_CONFIG     = 10'h001;
  localparam logic [11:2] ADDR_CONTROL    = 10'h002;
  localparam logic [11:2] ADDR_STATUS     = 10'h003;
  localparam logic [11:2] ADDR_ERROR      = 10'h004;
  localparam logic [11:2] ADDR_EVENT      = 10'h005;
  localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [11:2] ADDR_BIST_FAIL0 = 10'h008;
  localparam logic [11:2] ADDR_BIST_FAIL1 = 10'h009;

  localparam logic [31:0] IDENTITY        = 32'hA2A0_0100;

  localparam int ERROR_BITS = 18;
  localparam int EVENT_BITS = 3;

  logic [3:0]                  index;
  logic [1:0]                  source;
  logic [DESTS-1:0][CNT_W-1:0] source_count;
  logic [63:0]                 fail_word;
  logic [31:0]                 read_data;
  logic                        mapped;
  logic                        access;
  logic                        write;
  logic [31:0]                 byte_mask;
  logic [31:0]                 write_mask;

  logic [ERROR_BITS-1:0]       error;
  logic [ERROR_BITS-1:0]       error_set;
  logic [ERROR_BITS-1:0]       error_enable;
  logic [EVENT_BITS-1:0]       event_flags;
  logic [EVENT_BITS-1:0]       event_set;
  logic [EVENT_BITS-1:0]       event_enable;
  logic [15:0]                 layers;

  // ==========================================================================
  // Read decode
  // ==========================================================================

  assign index        = req_addr[5:2];
  assign source       = req_addr[7:6];
  assign fail_word    = 64'(bist_fail);
  assign source_count = count[source];

  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    casez (req_addr)
      ADDR_ID: begin
        read_data = IDENTITY;
      end
      ADDR_CONFIG: begin
        read_data[3:0]  = 4'(BANKS);
        read_data[15:8] = 8'(NUM_MACROS);
      end
      ADDR_CONTROL: begin
        read_data[3:0] = cluster;
      end
      ADDR_STATUS: begin
        read_data[0]     = fill_busy;
        read_data[1]     = drain_active;
        read_data[2]     = bist_busy;
        read_data[3]     = bist_done;
        read_data[4]     = bist_pass;
        read_data[9:8]   = set_done;
        read_data[10]    = exch_parity;
        read_data[31:16] = layers;
      end
      ADDR_ERROR: begin
        read_data[ERROR_BITS-1:0] = error;
      end
      ADDR_EVENT: begin
        read_data[EVENT_BITS-1:0] = event_flags;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[ERROR_BITS-1:0] = error_enable;
        read_data[26:24]          = event_enable;
      end
      ADDR_BIST_FAIL0: begin
        read_data = fail_word[31:0];
      end
      ADDR_BIST_FAIL1: begin
        read_data = fail_word[63:32];
      end

      // Count tables
      10'b00_0100_????: begin
        read_data[12:0] = total[index];
      end
      10'b00_0101_????: begin
        read_data[12:0]  = offset1[index];
        read_data[28:16] = offset2[index];
      end
      10'b00_0110_????: begin
        read_data[12:0] = offset3[index];
      end
      10'b00_1000_????: begin
        read_data[12:0] = rx_total[0][index];
        read_data[31]   = rx_flag[0][index];
      end
      10'b00_1001_????: begin
        read_data[12:0] = rx_total[1][index];
        read_data[31]   = rx_flag[1][index];
      end
      10'b00_11??_????: begin
        read_data[CNT_W-1:0] = source_count[index];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  // Four-phase: ack follows req, and the access is the first cycle of req
  assign access = req & ~ack;
  assign write  = access & req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack              <= 1'b0;
      ack_rdata        <= '0;
      ack_decode_error <= 1'b0;
    end else begin
      ack <= req;
      if (access) begin
        ack_rdata        <= read_data;
        ack_decode_error <= ~mapped;
      end
    end
  end

  // ==========================================================================
  // Control and enables
  // ==========================================================================

  assign byte_mask  = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign write_mask = req_wdata & byte_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      cluster      <= '0;
      bist_start   <= 1'b0;
      error_enable <= '0;
      event_enable <= '0;
    end else begin
      bist_start <= write & (req_addr == ADDR_CONTROL) & write_mask[8];
      if (write && req_addr == ADDR_CONTROL && req_wstrb[0]) begin
        cluster <= req_wdata[3:0];
      end
      if (write && req_addr == ADDR_IRQ_ENABLE) begin
        error_enable <= (error_enable & ~byte_mask[ERROR_BITS-1:0]) | write_mask[ERROR_BITS-1:0];
        event_enable <= (event_enable & ~byte_mask[26:24]) | write_mask[26:24];
      end
    end
  end

  // ==========================================================================
  // Errors, events and layer count
  // ==========================================================================

  // Bucket errors grouped by kind, one bit per source
  for (genvar e = 0; e < 4; e++) begin : g_error
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign error_set[4 * e + s] = bucket_error[s][e];
    end
  end

  assign error_set[16] = ring_error;
  assign error_set[17] = bist_error;

  assign event_set = {set_done_event, bist_end, layer_done};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error       <= '0;
      event_flags <= '0;
      layers      <= '0;
    end else begin
      if (write && req_addr == ADDR_ERROR) begin
        error <= (error & ~write_mask[ERROR_BITS-1:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      if (write && req_addr == ADDR_EVENT) begin
        event_flags <= (event_flags & ~write_mask[EVENT_BITS-1:0]) | event_set;
      end else begin
        event_flags <= event_flags | event_set;
      end
      if (layer_done) begin
        layers <= layers + 16'd1;
      end
    end
  end

  assign irq = |(error & error_enable) | |(event_flags & event_enable);

endmodule
