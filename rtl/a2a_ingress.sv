// ============================================================================
// a2a_ingress.sv : ingress buffer, header checks and fill state
// ============================================================================

module a2a_ingress
  import a2a_pkg::*;
#(
  localparam int FIELD_W        = 16,
  localparam int HEADER_TOTAL_W = FIELD_W + $clog2(DESTS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      run,
  input  logic                      test_enable,

  // Tile ingress
  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic                      ing_head,
  input  logic [3:0]                ing_dest,
  input  logic [FLIT_W-1:0]         ing_data,

  // Layer and hold handshakes
  input  logic                      drain_done,
  input  logic                      bist_hold,
  output logic                      hold_ack,
  output logic                      hold_busy,
  output logic                      busy,
  output logic [3:0]                err,

  // Bucket tables
  output logic                      header_load,
  output logic                      header_second,
  output logic [FLIT_W-1:0]         flit_data,
  output logic                      cap,
  output logic                      init_start,
  input  logic                      init_done,
  input  logic [HEADER_TOTAL_W-1:0] total,
  output logic                      token,
  output logic [DESTS-1:0]          token_select,
  input  logic                      token_full,

  // Writer
  output logic                      close,
  input  logic                      report_done
);

  localparam int ENTRY_W = FLIT_W + DESTS + 2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PREFIX,
    CHECK,
    OPEN,
    REPORT,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    TAKE_IDLE,
    TAKE_HEADER,
    TAKE_WAIT,
    TAKE_OPEN,
    TAKE_CLOSED
  } intake_t;

  state_t                    state;
  state_t                    state_next;
  intake_t                   intake;
  intake_t                   intake_next;
  logic [HEADER_TOTAL_W-1:0] intake_left;
  logic [HEADER_TOTAL_W-1:0] intake_left_next;
  logic                      left_one;
  logic                      left_two;
  logic                      header_waiting;
  logic                      token_taken;
  logic                      pin_last;
  logic                      main_last;
  logic                      ready_q;
  logic                      hold_q;
  logic                      drain_done_q;
  logic                      offer;
  logic                      push;
  logic                      pop;
  logic                      main_valid;
  logic                      main_head;
  logic                      short_fill;
  logic                      no_header;

  // ==========================================================================
  // Buffer at the pins
  // ==========================================================================

  // Ready is registered, but it falls in the cycle after any beat that the
  // buffer can't take at once (ready_room below), so a single entry never
  // overflows and needs no skid register.
  logic               main_clk;
  logic [ENTRY_W-1:0] pin_entry;
  logic [ENTRY_W-1:0] main_entry;

  assign ing_ready = ready_q & run;
  assign offer     = ing_valid & ready_q;
  assign push      = offer & run;

  // Destination decoded at the pins for the bucket lookup
  assign pin_entry = {ing_head, pin_last, DESTS'(1) << ing_dest, ing_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= push | (main_valid & ~pop);
    end
  end

  push_room : assert property (@(posedge clk) disable iff (rst)
    !push || !main_valid || pop);

  a2a_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= pin_entry;
  end

  assign {main_head, main_last, token_select, flit_data} = main_entry;

  // ==========================================================================
  // Intake at the pins
  // ==========================================================================

  // The pins follow the fill beat by beat, so ready falls right after the
  // beat that closes it. After a header they wait for its total, and the
  // last token of that total is flagged for the fill state. The count of
  // tokens left lags one cycle behind the pins and its compares are
  // registered, to keep the pins out of that arithmetic.
  assign pin_last = (intake == TAKE_OPEN) & ~ing_head & (token_taken ? left_two : left_one);

  always_comb begin
    intake_next = intake;
    case (intake)
      TAKE_IDLE: begin
        if (push && ing_head) begin
          intake_next = TAKE_HEADER;
        end
      end

      TAKE_HEADER: begin
        if (push && ing_head) begin
          intake_next = TAKE_WAIT;
        end else if (push) begin
          intake_next = TAKE_IDLE;
        end
      end

      TAKE_WAIT: begin
        if (state == CHECK && total == '0) begin
          intake_next = TAKE_CLOSED;
        end else if (state == CHECK) begin
          intake_next = TAKE_OPEN;
        end
      end

      TAKE_OPEN: begin
        if (push && (ing_head || pin_last)) begin
          intake_next = TAKE_CLOSED;
        end
      end

      // A header that closed the fill waits as the first of the next
      TAKE_CLOSED: begin
        if (state == DRAIN && drain_done_q && header_waiting) begin
          intake_next = TAKE_HEADER;
        end else if (state == DRAIN && drain_done_q) begin
          intake_next = TAKE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake         <= TAKE_IDLE;
      header_waiting <= 1'b0;
      token_taken    <= 1'b0;
    end else begin
      intake      <= intake_next;
      token_taken <= (intake == TAKE_OPEN) & push & ~ing_head;
      if (intake == TAKE_WAIT) begin
        header_waiting <= 1'b0;
      end else if (intake == TAKE_OPEN && push) begin
        header_waiting <= ing_head;
      end
    end
  end

  // Tokens left in the fill
  always_comb begin
    if (intake == TAKE_WAIT) begin
      intake_left_next = total;
    end else if (token_taken) begin
      intake_left_next = intake_left - 1'b1;
    end else begin
      intake_left_next = intake_left;
    end
  end

  // Compares on the count before the decrement, which is one more
  always_ff @(posedge clk) begin
    intake_left <= intake_left_next;
    if (intake == TAKE_WAIT) begin
      left_one <= total == HEADER_TOTAL_W'(1);
      left_two <= total == HEADER_TOTAL_W'(2);
    end else if (token_taken) begin
      left_one <= intake_left == HEADER_TOTAL_W'(2);
      left_two <= intake_left == HEADER_TOTAL_W'(3);
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  always_comb begin
    state_next = state;
    pop        = 1'b0;
    token      = 1'b0;
    close      = 1'b0;
    short_fill = 1'b0;
    no_header  = 1'b0;

    case (state)
      IDLE: begin
        pop = main_valid;
        if (main_valid) begin
          if (main_head) begin
            state_next = HEADER;
          end else begin
            no_header = 1'b1;
          end
        end
      end

      // A token flit here discards the first header flit
      HEADER: begin
        pop = main_valid;
        if (main_valid) begin
          if (main_head) begin
            state_next = PREFIX;
          end else begin
            no_header  = 1'b1;
            state_next = IDLE;
          end
        end
      end

      PREFIX: begin
        if (init_done) begin
          state_next = CHECK;
        end
      end

      // A header total of 0 closes the fill at once
      CHECK: begin
        if (total == '0) begin
          close      = 1'b1;
          state_next = REPORT;
        end else begin
          state_next = OPEN;
        end
      end

      // A header flit closes the fill and stays in the buffer
      OPEN: begin
        if (main_valid) begin
          if (main_head) begin
            close      = 1'b1;
            short_fill = 1'b1;
            state_next = REPORT;
          end else begin
            pop   = 1'b1;
            token = 1'b1;
            if (main_last) begin
              close      = 1'b1;
              state_next = REPORT;
            end
          end
        end
      end

      REPORT: begin
        if (report_done) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (drain_done_q) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign header_load   = pop & main_head;
  assign header_second = state == HEADER;
  assign init_start    = header_load & header_second;

  // Ready is formed as if the beat on offer were taken, so run reaches only
  // the registers that record a transfer. Run is low only on the way into
  // reset, where a low ready costs nothing.
  logic ready_room;
  logic intake_held;
  logic offer_closes;

  assign ready_room   = ~(offer & main_valid & ~pop);
  assign intake_held  = ((intake == TAKE_WAIT) & ~((state == CHECK) & (total != '0)))
                      | ((intake == TAKE_CLOSED) & ~((state == DRAIN) & drain_done_q));
  assign offer_closes = offer & (((intake == TAKE_HEADER) & ing_head)
                                 | ((intake == TAKE_OPEN) & (ing_head | pin_last)));

  // Ready, busy and error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      ready_q      <= 1'b0;
      busy         <= 1'b0;
      err          <= '0;
      drain_done_q <= 1'b0;
    end else begin
      state          <= state_next;
      ready_q        <= ready_room & ~hold_q & ~intake_held & ~offer_closes;
      busy           <= state_next != IDLE;
      err[ERR_CAP]   <= (state == CHECK) & (total > HEADER_TOTAL_W'(CAPACITY));
      err[ERR_FULL]  <= token & token_full & ~cap;
      err[ERR_SHORT] <= short_fill;
      err[ERR_NOHDR] <= no_header;
      drain_done_q   <= drain_done;
    end
  end

  // Cap
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      cap <= total > HEADER_TOTAL_W'(CAPACITY);
    end
  end

  // ==========================================================================
  // BIST hold
  // ==========================================================================

  // The hold takes force once ready is low and no flit waits unread in
  // idle, so a header taken just before the hold makes the answer busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q    <= 1'b0;
      hold_ack  <= 1'b0;
      hold_busy <= 1'b0;
    end else begin
      hold_q    <= bist_hold;
      hold_ack  <= hold_q & (hold_ack | (~ready_q & ((state != IDLE) | ~main_valid)));
      hold_busy <= hold_q & (hold_ack ? hold_busy : (state != IDLE));
    end
  end

endmodule
