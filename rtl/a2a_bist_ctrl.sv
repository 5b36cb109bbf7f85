// ============================================================================
// a2a_bist_ctrl.sv : March C- sequencer for all macros, fail collection
// ============================================================================

module a2a_bist_ctrl
  import a2a_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  drain_active,
  input  logic [SOURCES-1:0]    hold_ack,
  input  logic [SOURCES-1:0]    hold_busy,
  input  logic [NUM_MACROS-1:0] fail,

  // BIST bus to the relay
  output logic                  hold,
  output logic                  bist_mode,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [ROW_W-1:0]      bist_addr,
  output logic [1:0]            bist_pat,
  output logic                  bist_cmp,
  output logic                  bist_clear,

  // Register file
  output logic                  busy,
  output logic                  done,
  output logic                  pass,
  output logic                  end_event,
  output logic                  start_error
);

  // Chip enables stay low this long around each collar select change
  localparam int GAP_CYCLES   = 4;

  // Fail bits return 8 cycles after the last compare leaves the controller
  // (relay, bucket pin, macro, capture, sticky bit, relay). The wait of 16
  // leaves room for an added stage in either partition.
  localparam int FLUSH_CYCLES = 16;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SELECT,
    MARCH,
    FLUSH,
    DESELECT,
    RELEASE
  } state_t;

  state_t           state;
  logic [4:0]       timer;
  logic             background;
  logic [2:0]       element;
  logic [ROW_W-1:0] row;
  logic             second;
  logic             tested;

  logic             two_ops;
  logic             descending;
  logic             op_write;
  logic             op_value;
  logic             last_row;
  logic             march;

  // ==========================================================================
  // March C- operations
  // ==========================================================================

  // Elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign two_ops    = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | (two_ops & second);
  assign op_value   = two_ops & (second ^ ((element == 3'd2) | (element == 3'd4)));
  assign last_row   = &row;
  assign march      = state == MARCH;

  always_ff @(posedge clk) begin
    if (rst) begin
      background <= 1'b0;
      element    <= '0;
      row        <= '0;
      second     <= 1'b0;
    end else if (march) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        row    <= row + 1'b1;
        if (last_row) begin
          if (element == LAST_ELEMENT) begin
            element    <= '0;
            background <= ~background;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // Bus registers, all loaded here so the relay sees register outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_cmp  <= 1'b0;
      bist_addr <= '0;
      bist_pat  <= '0;
    end else begin
      bist_ce   <= march;
      bist_we   <= march & op_write;
      bist_cmp  <= march & ~op_write;
      bist_addr <= descending ? ~row : row;
      bist_pat  <= {op_value, op_value ^ background};
    end
  end

  // ==========================================================================
  // Hold, collar select and result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      timer       <= '0;
      hold        <= 1'b0;
      bist_mode   <= 1'b0;
      bist_clear  <= 1'b0;
      tested      <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      end_event   <= 1'b0;
      start_error <= 1'b0;
    end else begin
      bist_clear  <= 1'b0;
      end_event   <= 1'b0;
      start_error <= 1'b0;
      if (timer != 5'd0) begin
        timer <= timer - 5'd1;
      end

      unique case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            hold  <= 1'b1;
          end
        end
        HOLD: begin
          if (&hold_ack) begin
            if (|hold_busy || drain_active) begin
              state       <= RELEASE;
              hold        <= 1'b0;
              start_error <= 1'b1;
            end else begin
              state      <= SELECT;
              timer      <= 5'(GAP_CYCLES - 1);
              bist_mode  <= 1'b1;
              bist_clear <= 1'b1;
              done       <= 1'b0;
              pass       <= 1'b0;
            end
          end
        end
        SELECT: begin
          if (timer == 5'd0) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_row && element == LAST_ELEMENT && background) begin
            state <= FLUSH;
            timer <= 5'(FLUSH_CYCLES - 1);
          end
        end
        FLUSH: begin
          if (timer == 5'd0) begin
            state     <= DESELECT;
            timer     <= 5'(GAP_CYCLES - 1);
            bist_mode <= 1'b0;
            pass      <= ~|fail;
          end
        end
        DESELECT: begin
          if (timer == 5'd0) begin
            state  <= RELEASE;
            hold   <= 1'b0;
            tested <= 1'b1;
          end
        end
        RELEASE: begin
          if (!(|hold_ack)) begin
            state     <= IDLE;
            tested    <= 1'b0;
            done      <= done | tested;
            end_event <= tested;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
