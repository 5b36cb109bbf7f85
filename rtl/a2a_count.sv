// ============================================================================
// a2a_count.sv : count collection, totals, offsets and received totals
// ============================================================================

module a2a_count
  import a2a_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [3:0]                               cluster,
  input  logic                                     test_enable,

  // Fill reports relayed by the switch
  input  logic [SOURCES-1:0]                       rpt_valid,
  input  logic [SOURCES-1:0][3:0]                  rpt_dest,
  input  logic [SOURCES-1:0][CNT_W-1:0]            rpt_count,
  input  logic [SOURCES-1:0]                       rpt_done,

  // Drain end from the switch, and its release to the bucket partitions
  input  logic                                     drain_end,
  output logic                                     drain_release,

  // Ring unit
  output logic                                     inject_valid,
  input  logic                                     inject_ready,
  output logic [63:0]                              inject_data,
  input  logic                                     receive_valid,
  input  logic [63:0]                              receive_data,

  // Register file
  output logic [SOURCES-1:0][DESTS-1:0][CNT_W-1:0] count,
  output logic [DESTS-1:0][TOTAL_W-1:0]            total,
  output logic [DESTS-1:0][TOTAL_W-1:0]            offset1,
  output logic [DESTS-1:0][TOTAL_W-1:0]            offset2,
  output logic [DESTS-1:0][TOTAL_W-1:0]            offset3,
  output logic [1:0][DESTS-1:0][TOTAL_W-1:0]       rx_total,
  output logic [1:0][DESTS-1:0]                    rx_flag,
  output logic [1:0]                               set_done,
  output logic                                     exch_parity,
  output logic                                     set_done_event,
  output logic                                     ring_error
);

  typedef enum logic [1:0] {
    COLLECT,
    FORM,
    WAIT,
    SEND
  } state_t;

  state_t             state;
  logic [SOURCES-1:0] reported;
  logic [3:0]         form_dest;
  logic               form_valid;
  logic [3:0]         form_index;
  logic [3:0]         send_step;
  logic [3:0]         load_step;
  logic [3:0]         load_dest;
  logic               load;
  logic               message_clk;
  logic               first;
  logic               parity;
  logic [1:0]         set_done_q;
  logic               form_start;
  logic               send_start;
  logic               room;
  logic               release_held;
  logic [DESTS-1:0]   own;

  logic [TOTAL_W-1:0] count0;
  logic [TOTAL_W-1:0] count2;
  logic [TOTAL_W-1:0] sum01;
  logic [TOTAL_W-1:0] sum23;

  logic               rx_valid;
  logic [3:0]         rx_source;
  logic               rx_parity;
  logic [TOTAL_W-1:0] rx_value;
  logic [DESTS-1:0]   rx_set;
  logic               unexpected;
  logic               accept;

  // ==========================================================================
  // Fill reports
  // ==========================================================================

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    always_ff @(posedge clk) begin
      if (rst) begin
        count[s] <= '0;
      end else if (rpt_valid[s]) begin
        count[s][rpt_dest[s]] <= rpt_count[s];
      end
    end
  end

  assign form_start = (state == COLLECT) & (&reported);

  always_ff @(posedge clk) begin
    if (rst) begin
      reported <= '0;
    end else begin
      reported <= (reported & ~{SOURCES{form_start}}) | rpt_done;
    end
  end

  // ==========================================================================
  // Tile release
  // ==========================================================================

  // The count registers hold one layer that is not formed yet. A drain that
  // ends while they hold one keeps the bucket partitions drained until it is
  // formed, so the next fill's reports never overwrite it.
  assign room = ~|reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_held <= 1'b0;
    end else begin
      release_held <= (release_held | drain_end) & ~room;
    end
  end

  assign drain_release = (release_held | drain_end) & room;

  // ==========================================================================
  // Totals and offsets, one destination a cycle
  // ==========================================================================

  // The pair sums of one destination are registered before the totals,
  // because the destination select fans out to every count register.
  always_ff @(posedge clk) begin
    if (rst) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= state == FORM;
    end
    form_index <= form_dest;
    count0     <= TOTAL_W'(count[0][form_dest]);
    count2     <= TOTAL_W'(count[2][form_dest]);
    sum01      <= TOTAL_W'(count[0][form_dest]) + TOTAL_W'(count[1][form_dest]);
    sum23      <= TOTAL_W'(count[2][form_dest]) + TOTAL_W'(count[3][form_dest]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total   <= '0;
      offset1 <= '0;
      offset2 <= '0;
      offset3 <= '0;
    end else if (form_valid) begin
      total[form_index]   <= sum01 + sum23;
      offset1[form_index] <= count0;
      offset2[form_index] <= sum01;
      offset3[form_index] <= sum01 + count2;
    end
  end

  // ==========================================================================
  // Exchange sequence
  // ==========================================================================

  assign send_start = (state == WAIT) & ~form_valid & (first | set_done[~parity]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= COLLECT;
      form_dest <= '0;
      send_step <= '0;
      first     <= 1'b1;
      parity    <= 1'b0;
    end else begin
      unique case (state)
        COLLECT: begin
          if (form_start) begin
            state     <= FORM;
            form_dest <= '0;
          end
        end
        FORM: begin
          form_dest <= form_dest + 4'd1;
          if (form_dest == 4'(DESTS - 1)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (send_start) begin
            state     <= SEND;
            send_step <= 4'd1;
            first     <= 1'b0;
          end
        end
        SEND: begin
          if (inject_ready) begin
            send_step <= send_step + 4'd1;
            if (send_step == 4'(DESTS - 1)) begin
              state  <= COLLECT;
              parity <= ~parity;
            end
          end
        end
      endcase
    end
  end

  assign exch_parity = parity;

  // ==========================================================================
  // Messages to the other clusters, from own + 1 upwards
  // ==========================================================================

  assign inject_valid = state == SEND;
  assign load         = send_start | (inject_valid & inject_ready & (send_step != 4'(DESTS - 1)));
  assign load_step    = (state == SEND) ? send_step + 4'd1 : 4'd1;
  assign load_dest    = cluster + load_step;

  // The message register is clocked through a gate, so the injection
  // decision, which follows the ring input, drives one enable.
  a2a_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    inject_data                           <= '0;
    inject_data[MSG_DEST_LSB +: 4]        <= load_dest;
    inject_data[MSG_SRC_LSB +: 4]         <= cluster;
    inject_data[MSG_LAYER]                <= parity;
    inject_data[MSG_TOTAL_LSB +: TOTAL_W] <= total[load_dest];
    inject_data[MSG_OFF1_LSB +: TOTAL_W]  <= offset1[load_dest];
    inject_data[MSG_OFF2_LSB +: TOTAL_W]  <= offset2[load_dest];
    inject_data[MSG_OFF3_LSB +: TOTAL_W]  <= offset3[load_dest];
  end

  // ==========================================================================
  // Received totals
  // ==========================================================================

  // Registered first, since the ring input budget leaves no time for the set lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= receive_valid;
    end
    rx_source <= receive_data[MSG_SRC_LSB +: 4];
    rx_parity <= receive_data[MSG_LAYER];
    rx_value  <= receive_data[MSG_TOTAL_LSB +: TOTAL_W];
  end

  assign rx_set     = rx_flag[rx_parity];
  assign unexpected = (rx_source == cluster) | (first & rx_parity) | rx_set[rx_source];
  assign accept     = rx_valid & ~unexpected;

  // Starting layer n clears the set of parity n + 1, which held layer n - 1
  for (genvar p = 0; p < 2; p++) begin : g_set
    for (genvar c = 0; c < DESTS; c++) begin : g_cluster
      always_ff @(posedge clk) begin
        if (rst) begin
          rx_flag[p][c]  <= 1'b0;
          rx_total[p][c] <= '0;
        end else if (accept && rx_parity == 1'(p) && rx_source == 4'(c)) begin
          rx_flag[p][c]  <= 1'b1;
          rx_total[p][c] <= rx_value;
        end else if (send_start && parity != 1'(p)) begin
          rx_flag[p][c]  <= 1'b0;
        end
      end
    end
  end

  assign own         = DESTS'(1) << cluster;
  assign set_done[0] = &(rx_flag[0] | own);
  assign set_done[1] = &(rx_flag[1] | own);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_done_q <= '0;
    end else begin
      set_done_q <= set_done;
    end
  end

  assign set_done_event = |(set_done & ~set_done_q);
  assign ring_error     = rx_valid & unexpected;

endmodule
