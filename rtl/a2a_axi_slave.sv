// ============================================================================
// a2a_axi_slave.sv : AXI4-Lite slave, request handshake to the registers
// ============================================================================

module a2a_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_run,
  input  logic        core_run,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  // Register file, on clk
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_decode_error,
  input  logic        irq
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic       awready_q;
  logic       wready_q;
  logic       arready_q;
  logic       bvalid_q;
  logic       rvalid_q;
  logic       aborted;
  logic       abort;
  logic [1:0] response;

  logic       aw_fire;
  logic       w_fire;
  logic       ar_fire;
  logic       b_fire;
  logic       r_fire;
  logic       aw_done;
  logic       w_done;

  // Readies and valids fall from the assertion of their resets
  assign axi_awready = awready_q & axi_run & core_run;
  assign axi_wready  = wready_q & axi_run & core_run;
  assign axi_arready = arready_q & axi_run & core_run;
  assign axi_bvalid  = bvalid_q & axi_run;
  assign axi_rvalid  = rvalid_q & axi_run;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign b_fire  = axi_bvalid & axi_bready;
  assign r_fire  = axi_rvalid & axi_rready;
  assign aw_done = aw_fire | ~awready_q;
  assign w_done  = w_fire | ~wready_q;

  // SLVERR for an access that meets a core reset
  assign abort    = aborted | ~core_run;
  assign response = abort ? SLVERR : (ack_decode_error ? DECERR : OKAY);

  always_ff @(posedge axi_clk) begin
    if (!axi_run) begin
      state      <= IDLE;
      awready_q  <= 1'b0;
      wready_q   <= 1'b0;
      arready_q  <= 1'b0;
      bvalid_q   <= 1'b0;
      rvalid_q   <= 1'b0;
      aborted    <= 1'b0;
      req        <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      req_wstrb  <= '0;
      axi_bresp  <= OKAY;
      axi_rresp  <= OKAY;
      axi_rdata  <= '0;
    end else begin
      unique case (state)

        // Write first where a write and a read meet
        IDLE: begin
          aborted <= 1'b0;
          if (core_run && (axi_awvalid || axi_wvalid)) begin
            state     <= WRITE_ACCEPT;
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
          end else if (core_run && axi_arvalid) begin
            state     <= READ_ACCEPT;
            arready_q <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          if (aw_fire) begin
            awready_q <= 1'b0;
            req_addr  <= axi_awaddr[11:2];
          end
          if (w_fire) begin
            wready_q  <= 1'b0;
            req_wdata <= axi_wdata;
            req_wstrb <= axi_wstrb;
          end
          if (!core_run && (!awready_q || !wready_q)) begin
            aborted <= 1'b1;
          end
          if (aw_done && w_done) begin
            state     <= REQUEST;
            req_write <= 1'b1;
          end
        end

        READ_ACCEPT: begin
          if (ar_fire) begin
            state     <= REQUEST;
            arready_q <= 1'b0;
            req_write <= 1'b0;
            req_addr  <= axi_araddr[11:2];
          end
        end

        // A new request waits for the previous acknowledge to fall
        REQUEST: begin
          if (abort || (req && ack)) begin
            req <= 1'b0;
            if (req_write) begin
              state     <= WRITE_RESPONSE;
              bvalid_q  <= 1'b1;
              axi_bresp <= response;
            end else begin
              state     <= READ_RESPONSE;
              rvalid_q  <= 1'b1;
              axi_rresp <= response;
              axi_rdata <= abort ? 32'd0 : ack_rdata;
            end
          end else if (!ack) begin
            req <= 1'b1;
          end
        end

        WRITE_RESPONSE: begin
          if (b_fire) begin
            state    <= IDLE;
            bvalid_q <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (r_fire) begin
            state    <= IDLE;
            rvalid_q <= 1'b0;
          end
        end

      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_run) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq;
    end
  end

endmodule
