// ============================================================================
// a2a_tb.sv : self-checking top-level testbench of dobelet_a2a
// ============================================================================

module a2a_tb;

  import a2a_pkg::*;
  import a2a_tb_pkg::*;

  // ==========================================================================
  // Sizes, formats and register map
  // ==========================================================================

  // Vector store
  localparam int MAX_LAYERS = 16;
  localparam int MAX_BEATS  = 20480;
  localparam int MAX_EGRESS = 65536;
  localparam int STREAMS    = MAX_LAYERS * DESTS * SOURCES;

  // Read path and credit loop
  localparam int GRANT_TO_EGRESS = 7;
  localparam int CREDIT_TO_FLIT  = 9;

  // Sixteen report beats after a fill closes, then the first grant
  localparam int CLOSE_TO_EGRESS = 17 + GRANT_TO_EGRESS;

  // Cycles by which the last fill of a layer trails the other three
  localparam int LATE_CLOSE = 16;

  // Ingress beat control byte
  localparam int BEAT_END  = 135;
  localparam int BEAT_WAIT = 134;
  localparam int BEAT_GATE = 133;
  localparam int BEAT_HEAD = 132;

  // Registers
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_CONTROL    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_ERROR      = 12'h010;
  localparam logic [11:0] ADDR_EVENT      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h020;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h024;
  localparam logic [11:0] ADDR_TOTAL      = 12'h100;
  localparam logic [11:0] ADDR_OFFSET     = 12'h140;
  localparam logic [11:0] ADDR_OFFSET3    = 12'h180;
  localparam logic [11:0] ADDR_RX0        = 12'h200;
  localparam logic [11:0] ADDR_RX1        = 12'h240;
  localparam logic [11:0] ADDR_COUNT      = 12'h300;

  localparam logic [31:0] ID_VALUE   = 32'hA2A0_0100;
  localparam int          BIST_START = 8;

  // STATUS fields
  localparam int STATUS_FILL        = 0;
  localparam int STATUS_DRAIN       = 1;
  localparam int STATUS_BIST_BUSY   = 2;
  localparam int STATUS_BIST_DONE   = 3;
  localparam int STATUS_BIST_PASS   = 4;
  localparam int STATUS_SET0_DONE   = 8;
  localparam int STATUS_SET1_DONE   = 9;
  localparam int STATUS_EXCH_PARITY = 10;

  // ERROR and EVENT fields
  localparam int ERROR_CAP        = 0;
  localparam int ERROR_NOHDR      = 12;
  localparam int ERROR_RING       = 16;
  localparam int ERROR_BIST       = 17;
  localparam int EVENT_LAYER_DONE = 0;
  localparam int EVENT_BIST_END   = 1;
  localparam int EVENT_SET_DONE   = 2;

  // AXI4-Lite responses
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Limits of the specification
  localparam real FLITS_PER_CYCLE_MIN = 3.2;
  localparam int  BIST_CYCLE_LIMIT    = 20000;
  localparam int  CORE_RESET_MIN      = 32;
  localparam int  AXI_RESET_MIN       = 8;

  // Agent policies
  typedef enum int {LINK_NORMAL, LINK_BLOCKED, LINK_RANDOM, LINK_METERED, LINK_COUNTED} link_mode_t;
  typedef enum int {RING_READY_HIGH, RING_READY_RANDOM, RING_READY_LOW} ring_ready_t;
  typedef enum int {FILL_IDLE, FILL_HEADER, FILL_OPEN, FILL_CLOSED, FILL_PENDING} fill_state_t;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string  test_name;
  string  case_name;
  int     seed           = 1;
  real    period_ns      = 0.943;
  longint period_ps      = 943;
  longint period_fs      = 943000;
  longint watchdog_limit = 600000;
  bit     trace          = 1'b0;

  // ==========================================================================
  // Clock and aclken
  // ==========================================================================

  logic clk        = 1'b0;
  logic aclken     = 1'b0;
  logic axi_edge   = 1'b0;

  // Each edge is placed at the picosecond nearest to a whole number of half
  // periods from time 0, in integer arithmetic, so a period of whole
  // picoseconds (943) repeats exactly in every cycle with high and low times
  // of 471 and 472 ps. The cast to longint rounds to the nearest femtosecond.
  initial begin
    longint half_periods;
    longint edge_ps;
    longint placed_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_fs    = longint'(period_ns * 1.0e6);
    period_ps    = (period_fs + 500) / 1000;
    half_periods = 0;
    placed_ps    = 0;
    forever begin
      half_periods++;
      edge_ps = (half_periods * period_fs / 2 + 500) / 1000;
      #((edge_ps - placed_ps) * 1ps) clk = ~clk;
      placed_ps = edge_ps;
    end
  end

  // Period as run
  // Every rising edge must lie a whole number of the given periods after the
  // first one, within half a picosecond.
  localparam longint CLOCK_PERIODS_MIN = 1000;

  real    ps_per_unit    = 1000.0;
  real    first_rise_ps  = 0.0;
  real    last_rise_ps   = 0.0;
  longint clock_periods  = -1;
  bit     clock_reported = 1'b0;

  initial ps_per_unit = 1000.0 / real'(1ns);

  always @(posedge clk) begin
    real now_ps;
    real error_ps;

    // $realtime is read into a variable first, because Verilator truncates
    // it to the time unit inside a larger expression.
    now_ps = $realtime;
    now_ps = now_ps * ps_per_unit;
    clock_periods++;
    if (clock_periods == 0)
      first_rise_ps = now_ps;
    last_rise_ps = now_ps;
    error_ps = now_ps - first_rise_ps - real'(clock_periods) * period_ns * 1000.0;
    if (!clock_reported && (error_ps > 0.5 || error_ps < -0.5)) begin
      fail($sformatf("clock: rising edge %0d at %0.1f ps is %0.1f ps off %0d periods of %0.3f ps", clock_periods,
                     now_ps, error_ps, clock_periods, period_ns * 1000.0));
      clock_reported = 1'b1;
    end
  end

  task automatic clock_summary();
    if (clock_periods < CLOCK_PERIODS_MIN) begin
      fail($sformatf("clock: %0d periods measured, fewer than %0d", clock_periods, CLOCK_PERIODS_MIN));
      return;
    end
    $display("clock: %0d periods measured, %0.3f ps each, %0.3f ps asked", clock_periods,
             (last_rise_ps - first_rise_ps) / real'(clock_periods), period_ns * 1000.0);
  endtask

  // aclken is high in every other core cycle, and axi_clk rises on the core
  // edge after each one, so axi_edge marks the edges of the AXI4-Lite master.
  always @(posedge clk) begin
    aclken   <= ~aclken;
    axi_edge <= aclken;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                rst_n     = 1'b1;
  logic                axi_rst_n = 1'b1;
  logic                test_mode = 1'b0;
  logic                scan_en   = 1'b0;
  logic [SCAN_ALL-1:0] scan_in   = '0;
  logic [SCAN_ALL-1:0] scan_out;

  logic         ing_valid [SOURCES];
  logic         ing_ready [SOURCES];
  logic         ing_head  [SOURCES];
  logic [3:0]   ing_dest  [SOURCES];
  logic [127:0] ing_data  [SOURCES];

  logic         egr_valid  [PORTS];
  logic [127:0] egr_data   [PORTS];
  logic [3:0]   egr_dest   [PORTS];
  logic [1:0]   egr_src    [PORTS];
  logic         egr_credit [PORTS];

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  dobelet_a2a dut (
    .clk            (clk),
    .aclken         (aclken),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_head      (ing_head[0]),
    .ing0_dest      (ing_dest[0]),
    .ing0_data      (ing_data[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_head      (ing_head[1]),
    .ing1_dest      (ing_dest[1]),
    .ing1_data      (ing_data[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_head      (ing_head[2]),
    .ing2_dest      (ing_dest[2]),
    .ing2_data      (ing_data[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_head      (ing_head[3]),
    .ing3_dest      (ing_dest[3]),
    .ing3_data      (ing_data[3]),
    .egr0_valid     (egr_valid[0]),
    .egr0_data      (egr_data[0]),
    .egr0_dest      (egr_dest[0]),
    .egr0_src       (egr_src[0]),
    .egr0_credit    (egr_credit[0]),
    .egr1_valid     (egr_valid[1]),
    .egr1_data      (egr_data[1]),
    .egr1_dest      (egr_dest[1]),
    .egr1_src       (egr_src[1]),
    .egr1_credit    (egr_credit[1]),
    .egr2_valid     (egr_valid[2]),
    .egr2_data      (egr_data[2]),
    .egr2_dest      (egr_dest[2]),
    .egr2_src       (egr_src[2]),
    .egr2_credit    (egr_credit[2]),
    .egr3_valid     (egr_valid[3]),
    .egr3_data      (egr_data[3]),
    .egr3_dest      (egr_dest[3]),
    .egr3_src       (egr_src[3]),
    .egr3_credit    (egr_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq)
  );

  // ==========================================================================
  // Network links
  // ==========================================================================

  bit         judge        = 1'b0;
  bit         judge_gating = 1'b0;
  link_mode_t link_mode   [PORTS];
  int         link_delay  [PORTS];
  int         link_random_percent = 50;
  int         meter_interval      = 16;
  int         link_allowance [PORTS];
  logic       link_remove [PORTS];
  int         link_stored [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    a2a_tb_link u_link (
      .clk           (clk),
      .rst_n         (rst_n),
      .judge         (judge),
      .port          (p),
      .flit_valid    (egr_valid[p]),
      .remove_enable (link_remove[p]),
      .delay         (link_delay[p]),
      .credit        (egr_credit[p]),
      .stored        (link_stored[p])
    );
  end

  // ==========================================================================
  // Traffic and expected results
  // ==========================================================================

  // Ingress beats
  logic [135:0] tile_beat  [SOURCES][MAX_BEATS];
  int           tile_beats [SOURCES];

  // Expected egress streams, one per (layer, dest, src)
  logic [127:0] stream [STREAMS][$];
  int           layer_count;
  int           layer_flits [MAX_LAYERS];
  int           dest_flits  [MAX_LAYERS][DESTS];

  // Expected registers and ring messages
  logic [15:0]  expected_count [MAX_LAYERS * 64];
  logic [63:0]  expected_total [MAX_LAYERS * 16];
  logic [63:0]  expected_ring  [MAX_LAYERS * 15];
  logic [31:0]  expected_error [MAX_LAYERS];

  // File staging
  logic [31:0]  stage_meta   [4];
  logic [135:0] stage_beat   [MAX_BEATS];
  logic [143:0] stage_egress [MAX_EGRESS];
  logic [15:0]  stage_count  [MAX_LAYERS * 64];
  logic [63:0]  stage_total  [MAX_LAYERS * 16];
  logic [63:0]  stage_ring   [MAX_LAYERS * 15];
  logic [31:0]  stage_error  [MAX_LAYERS];

  function automatic int stream_key(input int layer, input int dest, input int src);
    return (layer * DESTS + dest) * SOURCES + src;
  endfunction

  // ==========================================================================
  // Observed state
  // ==========================================================================

  longint cycle = 0;
  longint core_reset_cycle    = -1;
  longint core_release_cycle  = -1;
  longint axi_release_cycle   = -1;
  int     own_cluster         = 0;

  // Egress
  int     egress_layer;
  longint flits_seen;
  int     received_flits [MAX_LAYERS];
  longint first_flit     [MAX_LAYERS];
  longint last_flit      [MAX_LAYERS];
  int     dest_port      [MAX_LAYERS][DESTS];
  longint dest_first     [MAX_LAYERS][DESTS];
  longint dest_last      [MAX_LAYERS][DESTS];
  int     dest_received  [MAX_LAYERS][DESTS];
  bit     port_has_flit  [PORTS];
  bit     hold_reported  [PORTS];
  logic [133:0] port_last_flit [PORTS];
  int     port_last_dest  [PORTS];
  int     port_last_layer [PORTS];

  // Data of the last flit read from each bank, by source * BANKS + bank,
  // which its capture register holds through every reset
  logic [127:0] bank_capture [SOURCES*BANKS];
  bit           bank_known   [SOURCES*BANKS] = '{default: 1'b0};

  // Allocation order, with the slot of each stream's next flit
  int     rotation_phase  = -1;
  longint rotation_flits  = 0;
  longint rotation_checks = 0;
  longint fill_in_checks  = 0;
  longint fill_in_blocked = 0;
  int     stream_base  [STREAMS];
  int     stream_taken [STREAMS];

  // Credit-starved latency check
  bit     starved_check = 1'b0;
  int     starved_events;
  longint credit_total   [PORTS];
  longint flit_total     [PORTS];
  longint credit_history [PORTS][16];

  // Tile drivers and the ingress model of each tile
  bit          traffic_run = 1'b0;
  int          layers_released;
  int          gap_percent = 0;
  int          beat_index    [SOURCES];
  fill_state_t fill_state    [SOURCES];
  int          fills_closed  [SOURCES];
  int          fill_left     [SOURCES];
  logic [127:0] header_first [SOURCES];
  int          hold_layer    [SOURCES];
  int          gate_open     [SOURCES];
  int          gate_used     [SOURCES];
  bit          tile_quiet    [SOURCES];
  longint      close_cycle   [SOURCES];
  longint      layer_close   [MAX_LAYERS][SOURCES];
  longint      close_gap_least = 1000000;
  int          closed_last   [SOURCES] = '{default: 0};
  logic [31:0] tile_random   [SOURCES];

  // Exchange hold at the ingress
  bit          release_check = 1'b0;
  longint      header_taken  [MAX_LAYERS][SOURCES];
  int          headers_held  [SOURCES];
  int          held_layer    [SOURCES];
  int          release_late  [SOURCES];

  // Count ring
  ring_ready_t ring_ready_mode    = RING_READY_HIGH;
  int          ring_ready_percent = 70;
  bit          ring_in_enable     = 1'b1;
  int          ring_gap_percent   = 0;
  bit          ring_wait_check    = 1'b1;
  logic [63:0] ring_in_queue [$];
  logic [63:0] forward_queue [$];
  longint      ring_present_cycle;
  bit          ring_wait_reported;
  int          ring_layers_seen;
  int          ring_position;
  longint      ring_messages;
  longint      ring_forwards;
  logic [31:0] ring_random;
  longint      ring_out_count;
  longint      ring_out_leave [4];
  longint      layer_left_cycle [MAX_LAYERS];

  // Remote clusters that keep the exchange rules
  bit          remote_prompt   = 1'b0;
  bit          remote_forwards = 1'b0;
  int          remote_next [DESTS];

  // Received totals, as the count unit must hold them
  bit          rx_flag  [2][DESTS];
  logic [12:0] rx_total [2][DESTS];
  int          sets_completed;
  int          sets_sent;
  bit          expect_ring_error;
  bit          expect_bist_error;
  bit          expect_set_event;

  // Check statistics
  int     layers_checked_total;
  int     registers_read;
  int     slverr_seen;

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic        read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
    logic [3:0]  aw_delay;
    logic [3:0]  w_delay;
    logic        gate;
    logic signed [15:0] gate_offset;
    logic        okay;
    logic        compare;
    logic [31:0] expected;
    logic [31:0] mask;
  } axi_request_t;

  // The agent itself checks the response and the read data, so a register
  // check in a test costs one queue entry and a wait.
  axi_request_t axi_queue       [$];
  int           axi_queue_id    [$];
  string        axi_queue_label [$];
  int           axi_next_id  = 0;
  int           response_stall_percent = 0;

  bit          result_done      [int];
  bit          result_abandoned [int];
  logic [1:0]  result_bresp     [int];
  logic [1:0]  result_rresp     [int];
  logic [31:0] result_rdata     [int];
  longint      result_presented [int];
  longint      result_write_accepted [int];
  longint      result_first_accepted [int];
  longint      result_read_accepted  [int];
  longint      result_bvalid_first   [int];
  longint      result_rvalid_first   [int];

  bit           axi_busy = 1'b0;
  int           axi_id;
  axi_request_t axi_current;
  string        axi_label;
  bit           aw_shown;
  bit           w_shown;
  bit           aw_done;
  bit           w_done;
  bit           ar_done;
  bit           b_done;
  bit           r_done;
  int           aw_wait;
  int           w_wait;
  int           present_wait;
  longint       gate_cycle = -1;
  logic [31:0]  axi_random;
  bit           b_stalled;
  bit           r_stalled;
  logic [1:0]   b_stalled_resp;
  logic [33:0]  r_stalled_word;

  // IRQ_ENABLE as last written, for the interrupt monitor
  bit           irq_enable_known = 1'b1;
  logic [31:0]  irq_enable_value = '0;
  longint       irq_enable_cycle = 0;

  // ==========================================================================
  // Loading a case
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic clear_traffic();

    layer_count     = 0;
    layers_released = 0;
    egress_layer    = 0;
    for (int k = 0; k < STREAMS; k++) begin
      stream[k].delete();
      stream_base[k]  = 0;
      stream_taken[k] = 0;
    end
    for (int l = 0; l < MAX_LAYERS; l++) begin
      layer_flits[l]    = 0;
      received_flits[l] = 0;
      first_flit[l]     = -1;
      last_flit[l]      = -1;
      expected_error[l] = '0;
      for (int n = 0; n < SOURCES; n++)
        layer_close[l][n] = -1;
      for (int d = 0; d < DESTS; d++) begin
        dest_flits[l][d]    = 0;
        dest_port[l][d]     = -1;
        dest_first[l][d]    = -1;
        dest_last[l][d]     = -1;
        dest_received[l][d] = 0;
      end
    end
    for (int n = 0; n < SOURCES; n++) begin
      tile_beats[n]   = 0;
      beat_index[n]   = 0;
      fill_state[n]   = FILL_IDLE;
      fills_closed[n] = 0;
      fill_left[n]    = 0;
      close_cycle[n]  = -1;
      hold_layer[n]   = 0;
      gate_open[n]    = 0;
      gate_used[n]    = 0;
      tile_quiet[n]   = 1'b1;
      headers_held[n] = 0;
      held_layer[n]   = -1;
      release_late[n] = -1;
      for (int l = 0; l < MAX_LAYERS; l++)
        header_taken[l][n] = -1;
    end
  endtask

  task automatic load_case(input string name, output int cluster);

    string directory;
    string path;
    int    egress_words;

    clear_traffic();
    directory = $sformatf("tests/cases/b%0d/%s", BANKS, name);
    cluster   = 0;

    // Case size
    path = {directory, "/meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s is missing", name, path));
      return;
    end
    $readmemh(path, stage_meta);
    cluster     = int'(stage_meta[0][3:0]);
    layer_count = int'(stage_meta[1]);
    if (stage_meta[3] != 32'(BANKS))
      fail($sformatf("case %s was generated for BANKS = %0d, the design has %0d", name, stage_meta[3], BANKS));
    if (layer_count < 1 || layer_count > MAX_LAYERS) begin
      fail($sformatf("case %s: %0d layers, the bench holds 1 to %0d", name, layer_count, MAX_LAYERS));
      layer_count = 0;
      return;
    end

    // Ingress beats up to the end marker
    for (int n = 0; n < SOURCES; n++) begin
      path = $sformatf("%s/tile%0d.hex", directory, n);
      if (!file_exists(path)) begin
        fail($sformatf("case %s: %s is missing", name, path));
        continue;
      end
      for (int i = 0; i < MAX_BEATS; i++)
        stage_beat[i] = '0;
      $readmemh(path, stage_beat);
      tile_beats[n] = -1;
      for (int i = 0; i < MAX_BEATS; i++) begin
        if (stage_beat[i][BEAT_END]) begin
          tile_beats[n] = i;
          break;
        end
        tile_beat[n][i] = stage_beat[i];
      end
      if (tile_beats[n] < 0) begin
        fail($sformatf("case %s: %s has no end marker within %0d beats", name, path, MAX_BEATS));
        tile_beats[n] = 0;
      end
    end

    // Egress streams up to the layer 8'hFF word
    path = {directory, "/egress.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s is missing", name, path));
    end else begin
      for (int i = 0; i < MAX_EGRESS; i++)
        stage_egress[i] = {8'hFF, 136'b0};
      $readmemh(path, stage_egress);
      egress_words = 0;
      for (int i = 0; i < MAX_EGRESS; i++) begin
        int layer;
        int dest;
        int src;
        layer = int'(stage_egress[i][143:136]);
        if (layer == 8'hFF)
          break;
        dest = int'(stage_egress[i][135:132]);
        src  = int'(stage_egress[i][131:130]);
        if (layer >= layer_count) begin
          fail($sformatf("case %s: egress word %0d is for layer %0d of %0d", name, i, layer, layer_count));
          continue;
        end
        stream[stream_key(layer, dest, src)].push_back(stage_egress[i][127:0]);
        layer_flits[layer]++;
        dest_flits[layer][dest]++;
        egress_words++;
      end
      if (egress_words != int'(stage_meta[2]))
        fail($sformatf("case %s: %0d egress flits, meta says %0d", name, egress_words, stage_meta[2]));
    end

    // Registers, ring and errors by layer
    path = {directory, "/counts.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    else
      $readmemh(path, stage_count);
    path = {directory, "/totals.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    else
      $readmemh(path, stage_total);
    path = {directory, "/ring.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    else
      $readmemh(path, stage_ring);
    path = {directory, "/errors.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    else
      $readmemh(path, stage_error);

    for (int i = 0; i < layer_count * 64; i++)
      expected_count[i] = stage_count[i];
    for (int i = 0; i < layer_count * 16; i++)
      expected_total[i] = stage_total[i];
    for (int i = 0; i < layer_count * 15; i++)
      expected_ring[i] = stage_ring[i];
    for (int l = 0; l < layer_count; l++)
      expected_error[l] = stage_error[l];

    $display("case %s: cluster %0d, %0d layers, %0d egress flits, beats %0d %0d %0d %0d", name, cluster,
             layer_count, stage_meta[2], tile_beats[0], tile_beats[1], tile_beats[2], tile_beats[3]);
  endtask

  // ==========================================================================
  // Generated traffic
  // ==========================================================================

  logic [31:0] traffic_random;

  function automatic int draw(input int range);
    traffic_random = next_random(traffic_random);
    return (range <= 0) ? 0 : int'(traffic_random % 32'(range));
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int i = 0; i < 4; i++) begin
      traffic_random   = next_random(traffic_random);
      word[32*i +: 32] = traffic_random;
    end
    return word;
  endfunction

  // Counts of the next layer when layer_planned is set
  bit layer_planned = 1'b0;
  int planned_count [SOURCES][DESTS];

  // Appends one layer of error-free traffic. Each count is the given most,
  // or drawn from 0 to it, and 0 for the empty destination (-1 for none).
  // A tile sends its tokens in a random order of destinations.
  task automatic generate_layer(input int most, input bit uniform, input int empty_dest, input bit gated);
    int          layer;
    int          count  [SOURCES][DESTS];
    int          tokens [$];
    int          total;
    int          offset;
    logic [127:0] data;
    logic [127:0] first;
    logic [127:0] second;

    layer = layer_count;
    layer_count++;
    expected_error[layer] = '0;

    // Counts
    for (int s = 0; s < SOURCES; s++) begin
      total = 0;
      for (int d = 0; d < DESTS; d++) begin
        count[s][d] = uniform ? most : draw(most + 1);
        if (d == empty_dest)
          count[s][d] = 0;
        if (layer_planned)
          count[s][d] = planned_count[s][d];
        if (total + count[s][d] > CAPACITY)
          count[s][d] = CAPACITY - total;
        total += count[s][d];
      end
    end

    // Header and tokens of each tile
    for (int s = 0; s < SOURCES; s++) begin
      first  = '0;
      second = '0;
      for (int i = 0; i < 8; i++) begin
        first[16*i +: 16]  = 16'(count[s][i]);
        second[16*i +: 16] = 16'(count[s][8+i]);
      end
      tile_beat[s][tile_beats[s]] = {1'b0, layer > 0, gated, 1'b1, 4'(draw(16)), first};
      tile_beats[s]++;
      tile_beat[s][tile_beats[s]] = {3'b000, 1'b1, 4'(draw(16)), second};
      tile_beats[s]++;

      tokens.delete();
      for (int d = 0; d < DESTS; d++)
        for (int k = 0; k < count[s][d]; k++)
          tokens.push_back(d);
      for (int i = tokens.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j         = draw(i + 1);
        swap      = tokens[i];
        tokens[i] = tokens[j];
        tokens[j] = swap;
      end

      for (int i = 0; i < tokens.size(); i++) begin
        int d;
        d    = tokens[i];
        data = random_word();
        data[127:100] = {8'(layer), 4'(d), 2'(s), 14'(i)};
        tile_beat[s][tile_beats[s]] = {4'b0000, 4'(d), data};
        tile_beats[s]++;
        stream[stream_key(layer, d, s)].push_back(data);
      end
    end

    // Expected counts, totals, offsets and ring messages
    for (int d = 0; d < DESTS; d++) begin
      int t;
      int o1;
      int o2;
      int o3;
      o1 = count[0][d];
      o2 = o1 + count[1][d];
      o3 = o2 + count[2][d];
      t  = o3 + count[3][d];
      dest_flits[layer][d] = t;
      layer_flits[layer]  += t;
      for (int s = 0; s < SOURCES; s++)
        expected_count[layer * 64 + s * 16 + d] = 16'(count[s][d]);
      expected_total[layer * 16 + d] = {3'b0, 13'(t), 3'b0, 13'(o1), 3'b0, 13'(o2), 3'b0, 13'(o3)};
    end
    for (int k = 1; k < DESTS; k++) begin
      int d;
      d = (own_cluster + k) % DESTS;
      offset = layer * 16 + d;
      expected_ring[layer * 15 + k - 1] = {4'(d), 4'(own_cluster), 1'(layer % 2), 3'b000,
                                           expected_total[offset][60:48], expected_total[offset][44:32],
                                           expected_total[offset][28:16], expected_total[offset][12:0]};
    end
    layer_planned = 1'b0;
  endtask

  task automatic close_traffic();

    for (int s = 0; s < SOURCES; s++)
      tile_beat[s][tile_beats[s]] = {1'b1, 135'b0};
  endtask

  // Token with no open fill, held until the tile's next gate opens
  task automatic add_stray_token(input int tile);
    tile_beat[tile][tile_beats[tile]] = {3'b001, 1'b0, 4'(draw(16)), 32'h57A4_0000 + 32'(tile_beats[tile]), 96'b0};
    tile_beats[tile]++;
  endtask

  // ==========================================================================
  // Agents
  // ==========================================================================

  function automatic bit layer_drained(input int layer);
    if (layer < 0 || layer >= layer_count)
      return 1'b1;
    return received_flits[layer] >= layer_flits[layer];
  endfunction

  // Reset gating
  // Ready and valid outputs must be low in every cycle in which their reset
  // is asserted, from the first.
  task automatic gating_monitor();
    if (!judge_gating)
      return;
    if (!rst_n) begin
      for (int n = 0; n < SOURCES; n++)
        if (ing_ready[n] !== 1'b0)
          fail($sformatf("ing%0d_ready is %b in core reset", n, ing_ready[n]));
      for (int p = 0; p < PORTS; p++)
        if (egr_valid[p] !== 1'b0)
          fail($sformatf("egr%0d_valid is %b in core reset", p, egr_valid[p]));
      if (ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready is %b in core reset", ring_in_ready));
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in core reset", ring_out_valid));
    end
    if (!rst_n || !axi_rst_n) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("axi ready outputs aw %b w %b ar %b in reset (rst_n %b, axi_rst_n %b)",
                       axi_awready, axi_wready, axi_arready, rst_n, axi_rst_n));
    end
    if (!axi_rst_n) begin
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail($sformatf("axi_bvalid %b, axi_rvalid %b in AXI4-Lite reset", axi_bvalid, axi_rvalid));
    end
  endtask

  // Egress flits against their streams
  task automatic egress_flit(input int p);
    int   layer;
    int   dest;
    int   src;
    int   key;

    dest  = int'(egr_dest[p]);
    src   = int'(egr_src[p]);
    layer = egress_layer;
    while (layer < layer_count && received_flits[layer] >= layer_flits[layer])
      layer++;
    egress_layer = layer;
    flits_seen++;
    port_last_dest[p]  = dest;
    port_last_layer[p] = layer;

    if (layer >= layer_count) begin
      fail($sformatf("egress %0d: flit with dest %0d src %0d after the last expected layer", p, dest, src));
      return;
    end

    key = stream_key(layer, dest, src);
    if (stream[key].size() == 0) begin
      fail($sformatf("egress %0d: layer %0d has no flit left from src %0d for dest %0d (data %h)",
                     p, layer, src, dest, egr_data[p]));
    end else begin
      if (stream[key][0] !== egr_data[p])
        fail($sformatf("egress %0d: layer %0d dest %0d src %0d flit %0d is %h, expected %h", p, layer, dest, src,
                       dest_received[layer][dest], egr_data[p], stream[key][0]));
      bank_capture[src*BANKS + next_bank(layer, dest, src)] = stream[key][0];
      bank_known[src*BANKS + next_bank(layer, dest, src)]   = 1'b1;
      void'(stream[key].pop_front());
      stream_taken[key]++;
    end

    received_flits[layer]++;
    dest_received[layer][dest]++;
    if (dest_port[layer][dest] < 0) begin
      dest_port[layer][dest]  = p;
      dest_first[layer][dest] = cycle;
    end else if (dest_port[layer][dest] != p) begin
      fail($sformatf("egress %0d: layer %0d dest %0d also leaves on port %0d", p, layer, dest,
                     dest_port[layer][dest]));
    end
    dest_last[layer][dest] = cycle;
    if (first_flit[layer] < 0) begin
      first_flit[layer] = cycle;
      drain_after_reports(p, layer);
    end
    last_flit[layer] = cycle;
  endtask

  // Table entries load only from their own reports, and the drain reads them
  // only after all four, so no flit of a layer leaves before every tile's
  // fill of that layer has closed and reported.
  task automatic drain_after_reports(input int p, input int layer);
    int last;
    bit closed;

    // Order of the closes, as the tile drivers set it
    last   = 0;
    closed = 1'b1;
    for (int n = 0; n < SOURCES; n++) begin
      if (layer_close[layer][n] < 0)
        closed = 1'b0;
      if (layer_close[layer][n] > layer_close[layer][last])
        last = n;
    end
    if (closed) begin
      closed_last[last]++;
      if (last != late_tile(layer))
        fail($sformatf("layer %0d: tile %0d closed its fill last, the drivers held back tile %0d", layer, last,
                       late_tile(layer)));
    end

    // Gap from each close
    for (int n = 0; n < SOURCES; n++) begin
      if (layer_close[layer][n] < 0)
        fail($sformatf("egress %0d: first flit of layer %0d in cycle %0d, before tile %0d closed its fill",
                       p, layer, cycle, n));
      else if (cycle - layer_close[layer][n] < CLOSE_TO_EGRESS)
        fail($sformatf("egress %0d: first flit of layer %0d in cycle %0d, %0d cycles after tile %0d closed its fill",
                       p, layer, cycle, cycle - layer_close[layer][n], n));
      else if (cycle - layer_close[layer][n] < close_gap_least)
        close_gap_least = cycle - layer_close[layer][n];
    end
  endtask

  // Allocation order
  // A flit of cycle t was granted in g = t - 7, when port p first asked
  // source (p + r) mod 4 with r = (g + phase) mod 4. A port whose
  // destination still has flits from every source is granted by the rotation
  // step whatever r is, so the first such flit gives the phase. It is held
  // until the next core reset, since the counter's reset value is not
  // specified.
  //
  // A granted port held a credit, so every source of its destination with
  // flits left was a valid request. A port granted from its rotation source
  // is a rotation grant, and every valid rotation request is granted, so the
  // flits of one cycle give all the banks that the rotation step took. The
  // fill-in step is then replayed in the port order r to r + 3 over the banks
  // of the next flits, each port against the rotation grants and the fill-in
  // grants seen ahead of it.
  function automatic int flits_left(input int layer, input int dest, input int src);
    return stream[stream_key(layer, dest, src)].size();
  endfunction

  function automatic int next_bank(input int layer, input int dest, input int src);
    int key;
    key = stream_key(layer, dest, src);
    return (stream_base[key] + stream_taken[key]) % BANKS;
  endfunction

  task automatic allocation_check();
    longint grant;
    int     layer;
    int     rotation;
    int     asked;
    int     expected;
    bit     blocked;
    bit     granted [PORTS];
    int     dest    [PORTS];
    int     src     [PORTS];
    bit     taken   [SOURCES][BANKS];

    // Flits of this cycle
    grant = cycle - GRANT_TO_EGRESS;
    layer = egress_layer;
    while (layer < layer_count && received_flits[layer] >= layer_flits[layer])
      layer++;
    if (layer >= layer_count)
      return;
    for (int p = 0; p < PORTS; p++) begin
      granted[p] = (egr_valid[p] === 1'b1);
      dest[p]    = int'(egr_dest[p]);
      src[p]     = int'(egr_src[p]);
      if (!granted[p])
        continue;
      rotation_flits++;

      // An unexpected flit fails in egress_flit, and its cycle is not replayed
      if (flits_left(layer, dest[p], src[p]) == 0)
        return;
    end

    // Phase
    for (int p = 0; p < PORTS && rotation_phase < 0; p++) begin
      bit all_left;
      if (!granted[p])
        continue;
      all_left = 1'b1;
      for (int s = 0; s < SOURCES; s++)
        if (flits_left(layer, dest[p], s) == 0)
          all_left = 1'b0;
      if (!all_left)
        continue;
      rotation_phase = int'(((longint'(src[p] - p) - grant) % 4 + 4) % 4);
      $display("rotation phase %0d from port %0d, src %0d, dest %0d, granted in cycle %0d", rotation_phase, p,
               src[p], dest[p], grant);
    end
    if (rotation_phase < 0)
      return;
    rotation = int'((grant + longint'(rotation_phase)) % 4);

    // Rotation step: a valid rotation request, which nothing can refuse
    for (int s = 0; s < SOURCES; s++)
      for (int b = 0; b < BANKS; b++)
        taken[s][b] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (!granted[p])
        continue;
      asked = (p + rotation) % SOURCES;
      if (flits_left(layer, dest[p], asked) == 0)
        continue;
      rotation_checks++;
      if (src[p] != asked)
        fail($sformatf("egress %0d: src %0d for dest %0d granted in cycle %0d, where r = %0d asks src %0d with %0d left",
                       p, src[p], dest[p], grant, rotation, asked, flits_left(layer, dest[p], asked)));
      else
        taken[src[p]][next_bank(layer, dest[p], src[p])] = 1'b1;
    end

    // Fill-in step, ports in the order r, r + 1, r + 2, r + 3
    for (int turn = 0; turn < PORTS; turn++) begin
      int p;
      p = (rotation + turn) % PORTS;
      if (!granted[p] || flits_left(layer, dest[p], (p + rotation) % SOURCES) > 0)
        continue;
      expected = -1;
      blocked  = 1'b0;
      for (int k = 1; k < SOURCES && expected < 0; k++) begin
        int s;
        s = (p + rotation + k) % SOURCES;
        if (flits_left(layer, dest[p], s) == 0)
          continue;
        if (taken[s][next_bank(layer, dest[p], s)])
          blocked = 1'b1;
        else
          expected = s;
      end
      fill_in_checks++;
      if (blocked)
        fill_in_blocked++;
      if (src[p] != expected)
        fail($sformatf("egress %0d: src %0d for dest %0d granted in cycle %0d, where the fill-in step (r = %0d) gives src %0d",
                       p, src[p], dest[p], grant, rotation, expected));
      taken[src[p]][next_bank(layer, dest[p], src[p])] = 1'b1;
    end
  endtask

  // Exact latency under starved credits
  // A credit returned in cycle t to a port whose counter was empty, while
  // every other port's counter is empty too, must be granted in t + 2 and
  // leave in t + 9 if the port's destination still has flits.
  task automatic starved_monitor(input int p);
    longint t;
    longint previous;
    longint counter;
    int     layer;
    int     dest;
    bit     others_empty;

    t = cycle - CREDIT_TO_FLIT;
    if (!starved_check || t < 1)
      return;
    previous = credit_history[p][(t - 1) % 16];
    if (credit_history[p][t % 16] == previous)
      return;
    counter = CREDITS + credit_history[p][t % 16] - flit_total[p];
    others_empty = 1'b1;
    for (int q = 0; q < PORTS; q++)
      if (q != p && CREDITS + credit_history[q][t % 16] - flit_total[q] > 0)
        others_empty = 1'b0;
    layer = port_last_layer[p];
    dest  = port_last_dest[p];
    if (counter != 1 || !others_empty || layer < 0 || layer >= layer_count)
      return;
    if (dest_received[layer][dest] >= dest_flits[layer][dest])
      return;
    starved_events++;
    if (!egr_valid[p])
      fail($sformatf("egress %0d: credit of cycle %0d left no flit 9 cycles later (dest %0d has %0d left)",
                     p, t, dest, dest_flits[layer][dest] - dest_received[layer][dest]));
  endtask

  task automatic egress_monitor();
    if (judge && rst_n)
      allocation_check();
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        rotation_phase     = -1;
        port_has_flit[p]   = 1'b0;
        port_last_layer[p] = -1;
        credit_total[p]    = 0;
        flit_total[p]      = 0;
        for (int i = 0; i < 16; i++)
          credit_history[p][i] = 0;
        continue;
      end

      // Credit history, then the starved check over cycles up to this one
      if (egr_credit[p])
        credit_total[p]++;
      credit_history[p][cycle % 16] = credit_total[p];
      if (judge)
        starved_monitor(p);
      if (egr_valid[p])
        flit_total[p]++;

      if (!judge)
        continue;
      if (egr_valid[p] === 1'b1) begin
        egress_flit(p);
        port_has_flit[p]  = 1'b1;
        port_last_flit[p] = {egr_dest[p], egr_src[p], egr_data[p]};
      end else if (port_has_flit[p] && !hold_reported[p]
                   && port_last_flit[p] !== {egr_dest[p], egr_src[p], egr_data[p]}) begin
        fail($sformatf("egress %0d: data, dest or src changed while egr%0d_valid is low", p, p));
        hold_reported[p] = 1'b1;
      end
    end
  endtask

  // Last fill to close
  // In every layer one tile, given by the layer and the seed, holds the beat
  // that would close its fill until the other three have closed theirs and
  // LATE_CLOSE cycles have passed. Each tile then closes last in some layer,
  // and the drain start is checked against each tile's report.
  function automatic int late_tile(input int layer);
    return (layer + seed) % SOURCES;
  endfunction

  function automatic bit closes_fill(input int n, input logic [135:0] beat);
    case (fill_state[n])
      FILL_OPEN:                 return beat[BEAT_HEAD] || fill_left[n] == 1;
      FILL_HEADER, FILL_PENDING: return beat[BEAT_HEAD] && header_total(header_first[n], beat[127:0]) == 0;
      default:                   return 1'b0;
    endcase
  endfunction

  function automatic bit close_held(input int n, input logic [135:0] beat);
    int layer;
    layer = fills_closed[n];
    if (layer >= MAX_LAYERS || n != late_tile(layer) || !closes_fill(n, beat))
      return 1'b0;
    for (int m = 0; m < SOURCES; m++)
      if (m != n && (layer_close[layer][m] < 0 || cycle < layer_close[layer][m] + LATE_CLOSE))
        return 1'b1;
    return 1'b0;
  endfunction

  // Cycle in which each tile's fill of a layer closed
  function automatic void record_close(input int n);
    if (fills_closed[n] >= 1 && fills_closed[n] <= MAX_LAYERS)
      layer_close[fills_closed[n] - 1][n] = cycle;
  endfunction

  // Bucket bases of a fill, the exclusive prefix sum of its header's counts,
  // all 0 for a header total above CAPACITY
  function automatic void record_bases(input int n, input logic [127:0] first, input logic [127:0] second);
    int base;
    int layer;
    layer = fills_closed[n];
    if (layer >= MAX_LAYERS)
      return;
    base = 0;
    for (int d = 0; d < DESTS; d++) begin
      stream_base[stream_key(layer, d, n)] = base;
      if (header_total(first, second) <= CAPACITY)
        base += (d < 8) ? int'(first[16*d +: 16]) : int'(second[16*(d-8) +: 16]);
    end
  endfunction

  // Ingress model of one tile, at each accepted beat
  task automatic ingress_accept(input int n, input logic [135:0] beat);
    logic head;
    int   total;

    head = beat[BEAT_HEAD];
    case (fill_state[n])
      FILL_IDLE, FILL_CLOSED: begin
        if (fill_state[n] == FILL_CLOSED && !layer_drained(fills_closed[n] - 1))
          fail($sformatf("ing%0d: beat %0d accepted in cycle %0d, its fill closed in cycle %0d and layer %0d still drains",
                         n, beat_index[n], cycle, close_cycle[n], fills_closed[n] - 1));
        if (head) begin
          fill_state[n]   = FILL_HEADER;
          header_first[n] = beat[127:0];
          hold_layer[n]   = fills_closed[n];
        end else begin
          fill_state[n] = FILL_IDLE;
        end
      end
      FILL_HEADER, FILL_PENDING: begin
        if (fill_state[n] == FILL_PENDING && !layer_drained(fills_closed[n] - 1))
          fail($sformatf("ing%0d: beat %0d accepted in cycle %0d behind a header held since cycle %0d, layer %0d still drains",
                         n, beat_index[n], cycle, close_cycle[n], fills_closed[n] - 1));
        if (head) begin
          total = header_total(header_first[n], beat[127:0]);
          record_bases(n, header_first[n], beat[127:0]);
          if (total == 0) begin
            fills_closed[n]++;
            fill_state[n]  = FILL_CLOSED;
            close_cycle[n] = cycle;
            record_close(n);
          end else begin
            fill_state[n] = FILL_OPEN;
            fill_left[n]  = total;
          end
        end else begin
          fill_state[n] = FILL_IDLE;
        end
      end
      FILL_OPEN: begin
        if (head) begin
          fills_closed[n]++;
          fill_state[n]   = FILL_PENDING;
          close_cycle[n]  = cycle;
          record_close(n);
          header_first[n] = beat[127:0];
          hold_layer[n]   = fills_closed[n];
        end else begin
          fill_left[n]--;
          if (fill_left[n] == 0) begin
            fills_closed[n]++;
            fill_state[n]  = FILL_CLOSED;
            close_cycle[n] = cycle;
            record_close(n);
          end
        end
      end
      default: ;
    endcase
  endtask

  // Exchange hold at the ingress
  // The count unit holds one formed and one reported layer, so the header of
  // layer k may be taken only after the last message of layer k - 2 has been
  // injected into the ring output buffer. The injection is not seen at the
  // ports. The buffer keeps one entry free, so at most two messages are
  // ahead of an injected one, and the message three places earlier on
  // ring_out has left by then: its cycle is the bound checked.
  //
  // With release_check set, a header that still waits HOLD_MARGIN cycles
  // after the drain of layer k - 1 counts as held by the exchange, and it
  // must be taken within RELEASE_LIMIT cycles once that drain has ended and
  // the last message of layer k - 2 has left on ring_out.
  localparam int RELEASE_LIMIT = 64;
  localparam int HOLD_MARGIN   = 32;

  task automatic headers_after_layer(input int layer);
    longint bound;

    if (layer + 2 >= MAX_LAYERS)
      return;
    bound = (ring_out_count >= 3) ? ring_out_leave[(ring_out_count - 3) % 4] : core_release_cycle;
    for (int n = 0; n < SOURCES; n++)
      if (header_taken[layer + 2][n] >= 0 && header_taken[layer + 2][n] <= bound)
        fail($sformatf("ing%0d: header of layer %0d accepted in cycle %0d, before the last ring message of layer %0d was injected (not before cycle %0d)",
                       n, layer + 2, header_taken[layer + 2][n], layer, bound));
  endtask

  // An empty layer sends no flit, so its drain is taken to end
  // CLOSE_TO_EGRESS cycles after its last fill closed.
  function automatic longint drain_reference(input int layer);
    longint latest;
    if (layer >= layer_count || !layer_drained(layer))
      return -1;
    if (layer_flits[layer] > 0)
      return last_flit[layer];
    latest = -1;
    for (int n = 0; n < SOURCES; n++) begin
      if (layer_close[layer][n] < 0)
        return -1;
      if (layer_close[layer][n] > latest)
        latest = layer_close[layer][n];
    end
    return latest + CLOSE_TO_EGRESS;
  endfunction

  task automatic header_monitor(input int n, input bit accepted);
    logic [135:0] beat;
    int           layer;
    longint       left;
    longint       drained;
    longint       free_from;

    beat  = tile_beat[n][beat_index[n]];
    layer = fills_closed[n];
    if (!judge || !beat[BEAT_HEAD] || layer < 2 || layer >= MAX_LAYERS
        || (fill_state[n] != FILL_IDLE && fill_state[n] != FILL_CLOSED))
      return;
    if (accepted)
      header_taken[layer][n] = cycle;
    if (!release_check)
      return;

    // Hold and release
    drained = drain_reference(layer - 1);
    if (drained < 0)
      return;
    if (!accepted && cycle - drained > HOLD_MARGIN && held_layer[n] != layer) begin
      headers_held[n]++;
      held_layer[n] = layer;
    end
    left = layer_left_cycle[layer - 2];
    if (left < 0)
      return;
    free_from = (left > drained) ? left : drained;
    if (!accepted && cycle - free_from > RELEASE_LIMIT && release_late[n] != layer) begin
      fail($sformatf("ing%0d: header of layer %0d still waits in cycle %0d, layer %0d drained by cycle %0d and layer %0d left by cycle %0d",
                     n, layer, cycle, layer - 1, drained, layer - 2, left));
      release_late[n] = layer;
    end
  endtask

  task automatic tile_drivers();
    for (int n = 0; n < SOURCES; n++) begin
      logic [135:0] beat;
      bit           presenting;
      bit           held;

      presenting = (ing_valid[n] === 1'b1);
      if (!rst_n || !traffic_run) begin
        ing_valid[n]  <= 1'b0;
        tile_quiet[n]  = 1'b1;
        continue;
      end

      if (presenting)
        header_monitor(n, ing_ready[n] === 1'b1);

      // Accepted beat
      if (presenting && ing_ready[n] === 1'b1) begin
        ingress_accept(n, tile_beat[n][beat_index[n]]);
        beat_index[n]++;
        presenting = 1'b0;
      end
      if (presenting) begin
        tile_quiet[n] = 1'b0;
        continue;
      end

      // Next beat, held for a layer check, a wait marker or a gate
      if (beat_index[n] >= tile_beats[n]) begin
        ing_valid[n]  <= 1'b0;
        tile_quiet[n]  = 1'b1;
        continue;
      end
      beat = tile_beat[n][beat_index[n]];
      held = (hold_layer[n] > layers_released)
          || (beat[BEAT_WAIT] && beat_index[n] > 0 && fills_closed[n] > layers_released)
          || (beat[BEAT_GATE] && gate_open[n] <= gate_used[n])
          || close_held(n, beat);
      if (held) begin
        ing_valid[n]  <= 1'b0;
        tile_quiet[n]  = 1'b1;
        continue;
      end
      tile_random[n] = next_random(tile_random[n]);
      if (gap_percent > 0 && int'(tile_random[n] % 100) < gap_percent) begin
        ing_valid[n]  <= 1'b0;
        tile_quiet[n]  = 1'b0;
        continue;
      end
      ing_valid[n] <= 1'b1;
      ing_head[n]  <= beat[BEAT_HEAD];
      ing_dest[n]  <= beat[131:128];
      ing_data[n]  <= beat[127:0];
      if (beat[BEAT_GATE])
        gate_used[n]++;
      tile_quiet[n] = 1'b0;
    end
  endtask

  // Received totals model
  task automatic ring_in_accept(input logic [63:0] message);
    int  dest;
    int  src;
    int  parity;
    bit  complete;

    dest   = int'(message[63:60]);
    src    = int'(message[59:56]);
    parity = int'(message[55]);
    if (dest != own_cluster) begin
      forward_queue.push_back(message);
      return;
    end
    if (src == own_cluster || rx_flag[parity][src]) begin
      expect_ring_error = 1'b1;
      return;
    end
    rx_flag[parity][src]  = 1'b1;
    rx_total[parity][src] = message[51:39];
    complete = 1'b1;
    for (int c = 0; c < DESTS; c++)
      if (c != own_cluster && !rx_flag[parity][c])
        complete = 1'b0;
    if (complete) begin
      sets_completed++;
      expect_set_event = 1'b1;
    end
  endtask

  // Messages on ring_out against ring.hex and the forwarded ones
  task automatic ring_out_message(input logic [63:0] message);
    int src;
    int index;

    src = int'(message[59:56]);
    if (trace)
      $display("cycle %0d: ring_out %h", cycle, message);
    if (src != own_cluster) begin
      ring_forwards++;
      if (forward_queue.size() == 0) begin
        fail($sformatf("ring_out: message %h from cluster %0d was never sent to this cluster", message, src));
      end else begin
        if (forward_queue[0] !== message)
          fail($sformatf("ring_out: forwarded %h, expected %h", message, forward_queue[0]));
        void'(forward_queue.pop_front());
      end
      return;
    end

    ring_messages++;
    if (ring_layers_seen >= layer_count) begin
      fail($sformatf("ring_out: message %h after the last expected layer", message));
      return;
    end
    index = ring_layers_seen * 15 + ring_position;
    if (message !== expected_ring[index])
      fail($sformatf("ring_out: layer %0d message %0d is %h, expected %h", ring_layers_seen, ring_position,
                     message, expected_ring[index]));

    // Start of a layer's exchange
    // Sending layer m requires the set of layer m - 1, and clears the flags
    // of the set of the other parity.
    if (ring_position == 0) begin
      if (ring_layers_seen > 0 && sets_completed < ring_layers_seen)
        fail($sformatf("ring_out: layer %0d sent before the totals of layer %0d were complete",
                       ring_layers_seen, ring_layers_seen - 1));
      for (int c = 0; c < DESTS; c++)
        rx_flag[(ring_layers_seen + 1) % 2][c] = 1'b0;
    end
    ring_position++;
    if (ring_position == 15) begin
      if (ring_layers_seen < MAX_LAYERS)
        layer_left_cycle[ring_layers_seen] = cycle;
      headers_after_layer(ring_layers_seen);
      ring_position = 0;
      ring_layers_seen++;
    end
  endtask

  // Remote clusters
  // Cluster c sends layer m to this cluster as soon as it holds this
  // cluster's message of layer m - 1, as if every other total were already
  // in. With remote_forwards set it then sends its messages of layer m to the
  // clusters past this one, which this cluster must forward.
  function automatic bit own_message_sent(input int layer, input int dest);
    int position;
    position = (dest - own_cluster + DESTS - 1) % DESTS;
    return ring_layers_seen > layer || (ring_layers_seen == layer && position < ring_position);
  endfunction

  task automatic remote_agent();
    int           layer;
    int           past;
    logic [127:0] word;

    if (!remote_prompt)
      return;
    for (int c = 0; c < DESTS; c++) begin
      layer = remote_next[c];
      if (c == own_cluster || layer >= layer_count || (layer > 0 && !own_message_sent(layer - 1, c)))
        continue;
      ring_in_queue.push_back(remote_message(c, layer, 13'(draw(8192))));
      past = (own_cluster - c + DESTS) % DESTS;
      for (int k = past + 1; remote_forwards && k < DESTS; k++) begin
        word = random_word();
        ring_in_queue.push_back({4'((c + k) % DESTS), 4'(c), 1'(layer % 2), 3'b000, word[51:0]});
      end
      remote_next[c]++;
    end
  endtask

  task automatic ring_agents();
    bit presenting;

    // Next cluster
    if (judge && rst_n && ring_out_valid === 1'b1 && ring_out_ready) begin
      ring_out_message(ring_out_data);
      ring_out_leave[ring_out_count % 4] = cycle;
      ring_out_count++;
    end
    ring_random = next_random(ring_random);
    case (ring_ready_mode)
      RING_READY_HIGH:   ring_out_ready <= 1'b1;
      RING_READY_RANDOM: ring_out_ready <= int'(ring_random % 100) < ring_ready_percent;
      default:           ring_out_ready <= 1'b0;
    endcase

    // Previous cluster
    presenting = (ring_in_valid === 1'b1);
    if (!rst_n) begin
      ring_in_valid <= 1'b0;
      return;
    end
    remote_agent();
    if (presenting && ring_in_ready === 1'b1) begin
      ring_in_accept(ring_in_queue.pop_front());
      presenting = 1'b0;
    end
    if (presenting) begin
      if (ring_wait_check && judge && !ring_wait_reported && ring_in_data[63:60] == 4'(own_cluster)
          && forward_queue.size() == 0 && cycle - ring_present_cycle > 3 && cycle - core_release_cycle > 64) begin
        fail($sformatf("ring_in: message for this cluster waited %0d cycles with no forward in the buffer",
                       cycle - ring_present_cycle));
        ring_wait_reported = 1'b1;
      end
      return;
    end
    ring_random = next_random(ring_random);
    if (ring_in_enable && ring_in_queue.size() > 0
        && !(ring_gap_percent > 0 && int'(ring_random % 100) < ring_gap_percent)) begin
      ring_in_valid      <= 1'b1;
      ring_in_data       <= ring_in_queue[0];
      ring_present_cycle  = cycle;
    end else begin
      ring_in_valid <= 1'b0;
    end
  endtask

  // AXI4-Lite master, acting on the axi_clk edges only
  task automatic axi_agent();
    bit write_expected;
    bit read_expected;

    // First cycle of each response
    if (axi_busy) begin
      if (axi_current.write && !b_done && axi_bvalid === 1'b1 && result_bvalid_first[axi_id] < 0)
        result_bvalid_first[axi_id] = cycle;
      if (axi_current.read && !r_done && axi_rvalid === 1'b1 && result_rvalid_first[axi_id] < 0)
        result_rvalid_first[axi_id] = cycle;
    end
    if (!axi_edge)
      return;

    // Reset abandons the access in progress
    if (!axi_rst_n) begin
      if (axi_busy) begin
        result_abandoned[axi_id] = 1'b1;
        result_done[axi_id]      = 1'b1;
        axi_busy                 = 1'b0;
      end
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready  <= 1'b0;
      axi_rready  <= 1'b0;
      b_stalled    = 1'b0;
      r_stalled    = 1'b0;
      return;
    end

    // Response stability while stalled
    if (judge && b_stalled && axi_bvalid === 1'b1 && axi_bresp !== b_stalled_resp)
      fail("axi_bresp changed while axi_bvalid waited for axi_bready");
    if (judge && b_stalled && axi_bvalid !== 1'b1)
      fail("axi_bvalid fell before axi_bready");
    if (judge && r_stalled && axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} !== r_stalled_word)
      fail("axi_rdata or axi_rresp changed while axi_rvalid waited for axi_rready");
    if (judge && r_stalled && axi_rvalid !== 1'b1)
      fail("axi_rvalid fell before axi_rready");
    b_stalled      = (axi_bvalid === 1'b1) && !axi_bready;
    r_stalled      = (axi_rvalid === 1'b1) && !axi_rready;
    b_stalled_resp = axi_bresp;
    r_stalled_word = {axi_rresp, axi_rdata};

    // Handshakes of the access in progress
    write_expected = axi_busy && axi_current.write && aw_done && w_done && !b_done;
    read_expected  = axi_busy && axi_current.read && ar_done && !r_done;
    if (axi_busy) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done      = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done      = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (axi_current.write && (aw_done || w_done) && result_first_accepted[axi_id] < 0)
        result_first_accepted[axi_id] = cycle;
      if (axi_current.write && aw_done && w_done && result_write_accepted[axi_id] < 0)
        result_write_accepted[axi_id] = cycle;
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done                      = 1'b1;
        axi_arvalid                 <= 1'b0;
        result_read_accepted[axi_id] = cycle;
      end
    end
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (!write_expected) begin
        if (judge)
          fail("axi_bvalid with no write waiting for its response");
      end else begin
        b_done               = 1'b1;
        result_bresp[axi_id] = axi_bresp;
        if (axi_current.okay && axi_bresp !== OKAY)
          fail($sformatf("%s: write of %h to 0x%03h answered %0d", axi_label, axi_current.write_data,
                         axi_current.write_address, axi_bresp));
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (!read_expected) begin
        if (judge)
          fail("axi_rvalid with no read waiting for its response");
      end else begin
        r_done               = 1'b1;
        result_rresp[axi_id] = axi_rresp;
        result_rdata[axi_id] = axi_rdata;
        registers_read++;
        if (axi_current.okay && axi_rresp !== OKAY)
          fail($sformatf("%s: read of 0x%03h answered %0d", axi_label, axi_current.read_address, axi_rresp));
        else if (axi_current.compare && (axi_rdata & axi_current.mask) !== (axi_current.expected & axi_current.mask))
          fail($sformatf("%s (0x%03h) reads %h, expected %h under mask %h", axi_label, axi_current.read_address,
                         axi_rdata, axi_current.expected, axi_current.mask));
      end
    end
    if (axi_busy && (!axi_current.write || b_done) && (!axi_current.read || r_done)) begin
      if (trace && axi_current.write)
        $display("cycle %0d: write 0x%03h = %h strobe %b, response %0d", cycle, axi_current.write_address,
                 axi_current.write_data, axi_current.write_strobe, result_bresp[axi_id]);
      if (trace && axi_current.read)
        $display("cycle %0d: read 0x%03h = %h, response %0d", cycle, axi_current.read_address,
                 result_rdata[axi_id], result_rresp[axi_id]);
      result_done[axi_id] = 1'b1;
      axi_busy            = 1'b0;
    end

    // Next access
    if (!axi_busy && axi_queue.size() > 0) begin
      axi_current  = axi_queue.pop_front();
      axi_id       = axi_queue_id.pop_front();
      axi_label    = axi_queue_label.pop_front();
      axi_busy     = 1'b1;
      aw_shown     = 1'b0;
      w_shown      = 1'b0;
      aw_done      = !axi_current.write;
      w_done       = !axi_current.write;
      ar_done      = !axi_current.read;
      b_done       = 1'b0;
      r_done       = 1'b0;
      aw_wait      = int'(axi_current.aw_delay);
      w_wait       = int'(axi_current.w_delay);
      present_wait = 0;
      if (axi_current.gate) begin
        present_wait = (axi_current.gate_offset < 0) ? (1 - int'(axi_current.gate_offset)) / 2 : 0;
        gate_cycle   = cycle + 2 * present_wait + longint'(axi_current.gate_offset);
      end
      result_presented[axi_id] = cycle + 2 * (present_wait + ((aw_wait < w_wait) ? aw_wait : w_wait));
    end

    // Presentation, each channel after its delay
    if (axi_busy && present_wait > 0) begin
      present_wait--;
    end else if (axi_busy) begin
      if (axi_current.write && !aw_shown) begin
        if (aw_wait == 0) begin
          axi_awvalid <= 1'b1;
          axi_awaddr  <= axi_current.write_address;
          aw_shown     = 1'b1;
        end else begin
          aw_wait--;
        end
      end
      if (axi_current.write && !w_shown) begin
        if (w_wait == 0) begin
          axi_wvalid <= 1'b1;
          axi_wdata  <= axi_current.write_data;
          axi_wstrb  <= axi_current.write_strobe;
          w_shown     = 1'b1;
        end else begin
          w_wait--;
        end
      end
      if (axi_current.read && !ar_done && !axi_arvalid) begin
        axi_arvalid <= 1'b1;
        axi_araddr  <= axi_current.read_address;
      end
    end

    // Response back-pressure
    axi_random = next_random(axi_random);
    axi_bready <= !(response_stall_percent > 0 && int'(axi_random % 100) < response_stall_percent);
    axi_random = next_random(axi_random);
    axi_rready <= !(response_stall_percent > 0 && int'(axi_random % 100) < response_stall_percent);
  endtask

  // Tile gates opened by a gated AXI4-Lite request
  task automatic gate_agent();
    if (gate_cycle >= 0 && cycle >= gate_cycle) begin
      for (int n = 0; n < SOURCES; n++)
        gate_open[n]++;
      gate_cycle = -1;
    end
  endtask

  // Removal policy of the network receivers
  int          meter_count = 0;
  int          meter_port  = 0;
  logic [31:0] link_random;

  task automatic link_policies();
    bit metered;
    metered = 1'b0;
    meter_count++;
    if (meter_count >= meter_interval) begin
      meter_count = 0;
      metered     = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      link_random = next_random(link_random);
      case (link_mode[p])
        LINK_NORMAL:  link_remove[p] <= 1'b1;
        LINK_BLOCKED: link_remove[p] <= 1'b0;
        LINK_RANDOM:  link_remove[p] <= int'(link_random % 100) < link_random_percent;
        LINK_COUNTED: begin
          link_remove[p] <= link_allowance[p] > 0;
          if (link_allowance[p] > 0)
            link_allowance[p]--;
        end
        default:      link_remove[p] <= 1'b0;
      endcase
    end
    if (metered) begin
      for (int k = 1; k <= PORTS; k++) begin
        int p;
        p = (meter_port + k) % PORTS;
        if (link_mode[p] == LINK_METERED && link_stored[p] > 0) begin
          link_remove[p] <= 1'b1;
          meter_port      = p;
          break;
        end
      end
    end
  endtask

  // Interrupt with nothing enabled
  task automatic irq_monitor();
    if (judge && axi_edge && rst_n && axi_rst_n && irq_enable_known && irq_enable_value == 0
        && cycle - core_release_cycle > 16 && cycle - axi_release_cycle > 16 && cycle - irq_enable_cycle > 16
        && axi_irq === 1'b1)
      fail($sformatf("cycle %0d: axi_irq is high with IRQ_ENABLE at 0", cycle));
  endtask

  initial begin
    for (int n = 0; n < SOURCES; n++) begin
      ing_valid[n] = 1'b0;
      ing_head[n]  = 1'b0;
      ing_dest[n]  = '0;
      ing_data[n]  = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      link_mode[p]      = LINK_NORMAL;
      link_delay[p]     = 4;
      link_remove[p]    = 1'b1;
      link_allowance[p] = 0;
    end
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    axi_awvalid    = 1'b0;
    axi_awaddr     = '0;
    axi_wvalid     = 1'b0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_bready     = 1'b1;
    axi_arvalid    = 1'b0;
    axi_araddr     = '0;
    axi_rready     = 1'b1;
  end

  // All agents in one process, in a fixed order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    gating_monitor();
    egress_monitor();
    axi_agent();
    gate_agent();
    tile_drivers();
    ring_agents();
    link_policies();
    irq_monitor();
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);

    repeat (count) @(posedge clk);
  endtask

  task automatic axi_submit(input axi_request_t request, output int id);
    id = axi_next_id;
    axi_next_id++;
    result_done[id]           = 1'b0;
    result_abandoned[id]      = 1'b0;
    result_bresp[id]          = 2'bxx;
    result_rresp[id]          = 2'bxx;
    result_rdata[id]          = 'x;
    result_presented[id]      = -1;
    result_write_accepted[id] = -1;
    result_first_accepted[id] = -1;
    result_read_accepted[id]  = -1;
    result_bvalid_first[id]   = -1;
    result_rvalid_first[id]   = -1;
    axi_queue.push_back(request);
    axi_queue_id.push_back(id);
    axi_queue_label.push_back(test_name);
  endtask

  task automatic axi_wait(input int id, input int limit);
    int waited;
    waited = 0;
    while (!result_done[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!result_done[id])
      fail($sformatf("AXI4-Lite access %0d got no response in %0d cycles", id, limit));
  endtask

  function automatic axi_request_t write_request(input logic [11:0] address, input logic [31:0] data,
                                                 input logic [3:0] strobe);
    axi_request_t request;
    request               = '0;
    request.write         = 1'b1;
    request.write_address = address;
    request.write_data    = data;
    request.write_strobe  = strobe;
    return request;
  endfunction

  function automatic axi_request_t read_request(input logic [11:0] address);
    axi_request_t request;
    request              = '0;
    request.read         = 1'b1;
    request.read_address = address;
    return request;
  endfunction

  // Raw accesses, any response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int id;
    bit known;
    known = irq_enable_known;
    if (address == ADDR_IRQ_ENABLE)
      irq_enable_known = 1'b0;
    axi_submit(write_request(address, data, strobe), id);
    axi_wait(id, 2000);
    response = result_bresp[id];
    if (address == ADDR_IRQ_ENABLE) begin
      irq_enable_known = known;
      irq_enable_cycle = cycle;
    end
    if (address == ADDR_IRQ_ENABLE && response == OKAY)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          irq_enable_value[8*b +: 8] = data[8*b +: 8];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    axi_submit(read_request(address), id);
    axi_wait(id, 2000);
    data     = result_rdata[id];
    response = result_rresp[id];
  endtask

  // Accesses that must answer OKAY
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    axi_request_t request;
    int           id;
    request      = write_request(address, data, 4'hF);
    request.okay = 1'b1;
    if (address == ADDR_IRQ_ENABLE)
      irq_enable_known = 1'b0;
    axi_submit(request, id);
    axi_wait(id, 2000);
    if (address == ADDR_IRQ_ENABLE) begin
      irq_enable_known = 1'b1;
      irq_enable_value = data;
      irq_enable_cycle = cycle;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_request_t request;
    int           id;
    request      = read_request(address);
    request.okay = 1'b1;
    axi_submit(request, id);
    axi_wait(id, 2000);
    data = result_rdata[id];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string label);
    axi_request_t request;
    int           id;
    request          = read_request(address);
    request.okay     = 1'b1;
    request.compare  = 1'b1;
    request.expected = expected;
    request.mask     = mask;
    axi_submit(request, id);
    axi_queue_label[axi_queue_label.size() - 1] = label;
    axi_wait(id, 2000);
  endtask

  // Resets
  // Both are asserted a quarter period after a core edge, away from every
  // sampling edge, and held for the given number of core cycles.
  task automatic note_core_reset();
    traffic_run      = 1'b0;
    ring_in_queue.delete();
    forward_queue.delete();
    ring_layers_seen = 0;
    ring_position    = 0;
    sets_completed   = 0;
    sets_sent        = 0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < DESTS; c++) begin
        rx_flag[p][c]  = 1'b0;
        rx_total[p][c] = '0;
      end
    expect_ring_error = 1'b0;
    expect_bist_error = 1'b0;
    expect_set_event  = 1'b0;
    remote_prompt     = 1'b0;
    for (int c = 0; c < DESTS; c++)
      remote_next[c] = 0;
    ring_out_count    = 0;
    for (int l = 0; l < MAX_LAYERS; l++)
      layer_left_cycle[l] = -1;
    irq_enable_known  = 1'b1;
    irq_enable_value  = '0;
    for (int p = 0; p < PORTS; p++)
      hold_reported[p] = 1'b0;
  endtask

  task automatic apply_reset(input bit core, input bit axi, input int core_cycles, input int axi_cycles);

    @(posedge clk);
    reset_now(core, axi, core_cycles, axi_cycles);
  endtask

  // Reset asserted a quarter period into the current cycle
  task automatic reset_now(input bit core, input bit axi, input int core_cycles, input int axi_cycles);
    longint core_ps;
    longint axi_ps;

    core_ps = longint'(core_cycles) * period_ps;
    axi_ps  = longint'(axi_cycles) * period_ps;
    #((period_ps / 4) * 1ps);
    judge_gating = 1'b1;
    if (core) begin
      note_core_reset();
      rst_n            = 1'b0;
      core_reset_cycle = cycle;
    end
    if (axi) begin
      axi_rst_n       = 1'b0;
    end
    fork
      begin
        if (core) begin
          #(core_ps * 1ps);
          rst_n              = 1'b1;
          core_release_cycle = cycle;
        end
      end
      begin
        if (axi) begin
          #(axi_ps * 1ps);
          axi_rst_n         = 1'b1;
          axi_release_cycle = cycle;
        end
      end
    join
  endtask

  // Random start, first reset and the cluster number
  task automatic start_run(input int cluster);
    wait_cycles(3 + draw(8));
    apply_reset(1'b1, 1'b1, 40, 12);
    $asserton(0, dut);
    judge = 1'b1;
    wait_cycles(8);
    set_cluster(cluster);
  endtask

  task automatic set_cluster(input int cluster);

    own_cluster = cluster;
    write_register(ADDR_CONTROL, 32'(cluster));
    expect_register(ADDR_CONTROL, 32'(cluster), 32'hFFFF_FFFF, "CONTROL");
  endtask

  // Totals of the remote clusters for one layer, in a random order
  task automatic send_remote_set(input int layer);
    int order [$];
    for (int c = 0; c < DESTS; c++)
      if (c != own_cluster)
        order.push_back(c);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j        = draw(i + 1);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i])
      ring_in_queue.push_back(remote_message(order[i], layer, 13'(draw(4096 + 4096))));
    sets_sent = layer + 1;
  endtask

  function automatic logic [63:0] remote_message(input int src, input int layer, input logic [12:0] total);
    return {4'(own_cluster), 4'(src), 1'(layer % 2), 3'b000, total, 13'(draw(8192)), 13'(draw(8192)),
            13'(draw(8192))};
  endfunction

  task automatic wait_ring_idle(input int limit);

    int waited;
    waited = 0;
    while ((ring_in_queue.size() > 0 || ring_in_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ring_in_queue.size() > 0)
      fail($sformatf("ring_in: %0d messages not accepted in %0d cycles", ring_in_queue.size(), limit));
  endtask

  task automatic wait_layer_flits(input int layer, input int limit);

    int waited;
    waited = 0;
    while (received_flits[layer] < layer_flits[layer] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received_flits[layer] < layer_flits[layer])
      fail($sformatf("layer %0d: %0d of %0d egress flits after %0d cycles", layer, received_flits[layer],
                     layer_flits[layer], limit));
  endtask

  task automatic wait_drained(input int layer, input int limit);

    logic [31:0] status;
    longint      start;
    start = cycle;
    read_register(ADDR_STATUS, status);
    while (int'(status[31:16]) < layer + 1 && cycle - start < limit)
      read_register(ADDR_STATUS, status);
    if (int'(status[31:16]) != layer + 1)
      fail($sformatf("layer %0d: STATUS.LAYERS is %0d, expected %0d", layer, status[31:16], layer + 1));
  endtask

  task automatic wait_tiles_quiet(input int limit);

    int waited;
    bit quiet;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      quiet = 1'b1;
      for (int n = 0; n < SOURCES; n++)
        if (!tile_quiet[n])
          quiet = 1'b0;
    end while (!quiet && waited < limit);
    if (!quiet)
      fail($sformatf("tiles still sending %0d cycles after the drain ended", limit));
  endtask

  task automatic wait_ring_layer(input int layer, input int limit);

    int waited;
    waited = 0;
    while (ring_layers_seen <= layer && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ring_layers_seen <= layer)
      fail($sformatf("layer %0d: %0d of 15 ring messages sent after %0d cycles", layer, ring_position, limit));
  endtask

  // Destination order
  // Replays the assignment of specification 2.3 from the grant cycles of the
  // observed flits (egress cycle - 7) and checks the port of every
  // destination. The drain starts with the first grant. A destination whose
  // last flit is granted in cycle g has no flit left from g + 1, so its port
  // takes the next one in g + 2; an empty one is released in the cycle after
  // it was taken.
  task automatic check_order(input int layer);
    int     order [DESTS];
    longint free_at [PORTS];
    bit     active [PORTS];
    int     next;
    longint start;
    longint now;
    bit     all_empty;

    if (layer_flits[layer] == 0)
      return;
    for (int k = 0; k < DESTS; k++)
      order[k] = (own_cluster + k) % DESTS;
    all_empty = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (dest_flits[layer][order[p]] > 0)
        all_empty = 1'b0;
    if (all_empty)
      return;

    start = first_flit[layer] - GRANT_TO_EGRESS;
    for (int p = 0; p < PORTS; p++) begin
      active[p] = 1'b1;
      assign_destination(layer, p, order[p], start, free_at[p]);
    end
    next = PORTS;
    while (next < DESTS) begin
      now = -1;
      for (int p = 0; p < PORTS; p++)
        if (active[p] && (now < 0 || free_at[p] < now))
          now = free_at[p];
      for (int p = 0; p < PORTS; p++) begin
        if (active[p] && free_at[p] == now) begin
          if (next < DESTS) begin
            assign_destination(layer, p, order[next], now, free_at[p]);
            next++;
          end else begin
            active[p] = 1'b0;
          end
        end
      end
    end
  endtask

  task automatic assign_destination(input int layer, input int p, input int dest, input longint taken,
                                    output longint free_at);
    if (trace)
      $display("layer %0d order: port %0d takes dest %0d in cycle %0d (%0d flits, granted %0d to %0d, on port %0d)",
               layer, p, dest, taken, dest_flits[layer][dest], dest_first[layer][dest] - GRANT_TO_EGRESS,
               dest_last[layer][dest] - GRANT_TO_EGRESS, dest_port[layer][dest]);

    if (dest_flits[layer][dest] == 0) begin
      free_at = taken + 1;
      return;
    end
    if (dest_port[layer][dest] != p)
      fail($sformatf("layer %0d: dest %0d left on port %0d, the order gives port %0d from cycle %0d", layer,
                     dest, dest_port[layer][dest], p, taken));
    if (dest_first[layer][dest] - GRANT_TO_EGRESS < taken)
      fail($sformatf("layer %0d: dest %0d granted in cycle %0d before port %0d took it in cycle %0d", layer,
                     dest, dest_first[layer][dest] - GRANT_TO_EGRESS, p, taken));
    free_at = dest_last[layer][dest] - GRANT_TO_EGRESS + 2;
  endtask

  // Counts of the last reported layer, totals and offsets of the last formed
  task automatic check_layer_tables(input int reported, input int formed);
    logic [63:0] word;

    for (int i = 0; i < 64; i++)
      expect_register(ADDR_COUNT + 12'(4 * i), {16'b0, expected_count[reported * 64 + i]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d COUNT[%0d]", reported, i));
    for (int d = 0; d < DESTS; d++) begin
      word = expected_total[formed * 16 + d];
      expect_register(ADDR_TOTAL + 12'(4 * d), {19'b0, word[60:48]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d TOTAL[%0d]", formed, d));
      expect_register(ADDR_OFFSET + 12'(4 * d), {3'b0, word[28:16], 3'b0, word[44:32]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d OFFSET[%0d]", formed, d));
      expect_register(ADDR_OFFSET3 + 12'(4 * d), {19'b0, word[12:0]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d OFFSET3[%0d]", formed, d));
    end
  endtask

  // Registers of a drained layer
  task automatic check_layer_registers(input int layer);
    logic [31:0] expected;
    logic [31:0] status;
    bit          fill_expected_low;
    int          parity;

    check_layer_tables(layer, layer);

    // Received totals of both sets
    for (int c = 0; c < DESTS; c++) begin
      expect_register(ADDR_RX0 + 12'(4 * c), {rx_flag[0][c], 18'b0, rx_total[0][c]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d RX0[%0d]", layer, c));
      expect_register(ADDR_RX1 + 12'(4 * c), {rx_flag[1][c], 18'b0, rx_total[1][c]}, 32'hFFFF_FFFF,
                      $sformatf("layer %0d RX1[%0d]", layer, c));
    end

    // Status
    fill_expected_low = 1'b1;
    for (int n = 0; n < SOURCES; n++)
      if (fill_state[n] == FILL_OPEN || fill_state[n] == FILL_HEADER || fill_state[n] == FILL_PENDING)
        fill_expected_low = 1'b0;
    parity = ring_layers_seen % 2;
    read_register(ADDR_STATUS, status);
    if (int'(status[31:16]) != layer + 1 || status[STATUS_EXCH_PARITY] !== 1'(parity)
        || status[STATUS_SET0_DONE] !== set_complete(0) || status[STATUS_SET1_DONE] !== set_complete(1)
        || status[STATUS_DRAIN] !== 1'b0 || status[STATUS_BIST_BUSY] !== 1'b0
        || (fill_expected_low && status[STATUS_FILL] !== 1'b0))
      fail($sformatf("layer %0d STATUS reads %h, expected LAYERS %0d, EXCH_PARITY %0d, SET1/SET0 %b%b, idle",
                     layer, status, layer + 1, parity, set_complete(1), set_complete(0)));

    // Errors and events, then clear both
    expected = {14'b0, expect_bist_error, expect_ring_error, expected_error[layer][15:0]};
    expect_register(ADDR_ERROR, expected, 32'hFFFF_FFFF, $sformatf("layer %0d ERROR", layer));
    expected = 32'(1 << EVENT_LAYER_DONE) | (expect_set_event ? 32'(1 << EVENT_SET_DONE) : 32'h0);
    expect_register(ADDR_EVENT, expected, 32'hFFFF_FFFF, $sformatf("layer %0d EVENT", layer));
    clear_events();
  endtask

  function automatic bit set_complete(input int parity);
    for (int c = 0; c < DESTS; c++)
      if (c != own_cluster && !rx_flag[parity][c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_events();

    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    write_register(ADDR_EVENT, 32'hFFFF_FFFF);
    expect_ring_error = 1'b0;
    expect_bist_error = 1'b0;
    expect_set_event  = 1'b0;
    expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing");
    expect_register(ADDR_EVENT, 32'h0, 32'hFFFF_FFFF, "EVENT after clearing");
  endtask

  // Whole check of one layer, then the release of the next
  task automatic layer_check(input int layer);
    wait_layer_flits(layer, 200000);
    wait_drained(layer, 20000);
    wait_tiles_quiet(20000);
    wait_ring_layer(layer, 20000);
    wait_ring_idle(20000);
    wait_cycles(16);
    for (int key = stream_key(layer, 0, 0); key < stream_key(layer + 1, 0, 0); key++)
      if (stream[key].size() > 0)
        fail($sformatf("layer %0d: %0d flits of dest %0d src %0d never left", layer, stream[key].size(),
                       (key / SOURCES) % DESTS, key % SOURCES));
    check_order(layer);
    check_layer_registers(layer);
    $display("layer %0d checked at cycle %0d: %0d flits, %0d cycles from first to last", layer, cycle,
             layer_flits[layer], last_flit[layer] - first_flit[layer] + 1);
    layers_checked_total++;
    layers_released = layer + 1;
  endtask

  // Every layer of the loaded traffic, each with its remote totals
  task automatic run_layers(input int first);
    for (int l = first; l < layer_count; l++) begin
      if (sets_sent <= l)
        send_remote_set(l);
      check_layer(l);
    end
  endtask

  function automatic real layer_rate(input int layer);
    if (layer_flits[layer] == 0 || first_flit[layer] < 0)
      return 0.0;
    return real'(layer_flits[layer]) / real'(last_flit[layer] - first_flit[layer] + 1);
  endfunction

  // Ingress gaps of a test, unless +gap sets them
  task automatic set_gap(input int percent);
    int value;
    if ($value$plusargs("gap=%d", value))
      gap_percent = value;
    else
      gap_percent = percent;
  endtask

  // Traffic start for a fresh reset epoch
  task automatic start_traffic();
    traffic_run = 1'b1;
  endtask

  // ==========================================================================
  // Services
  // ==========================================================================

  // The long steps run in one process and the tests queue them, because the
  // simulator expands a task at every place that calls it.
  typedef enum int {SERVICE_IDLE, SERVICE_CHECK_LAYER, SERVICE_ADD_LAYER, SERVICE_RESET_VALUES} service_t;

  service_t service_kind = SERVICE_IDLE;
  int       service_argument [4];

  task automatic request_service(input service_t kind, input int first, input int second, input int third,
                                 input int fourth);
    service_argument[0] = first;
    service_argument[1] = second;
    service_argument[2] = third;
    service_argument[3] = fourth;
    service_kind        = kind;
    while (service_kind != SERVICE_IDLE)
      @(posedge clk);
  endtask

  task automatic check_layer(input int layer);
    request_service(SERVICE_CHECK_LAYER, layer, 0, 0, 0);
  endtask

  task automatic add_layer(input int most, input bit uniform, input int empty_dest, input bit gated);
    request_service(SERVICE_ADD_LAYER, most, int'(uniform), empty_dest, int'(gated));
  endtask

  task automatic add_planned_layer();
    layer_planned = 1'b1;
    request_service(SERVICE_ADD_LAYER, 0, 0, -1, 0);
  endtask

  task automatic check_reset_values(input bit all_tables);
    request_service(SERVICE_RESET_VALUES, int'(all_tables), 0, 0, 0);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      case (service_kind)
        SERVICE_CHECK_LAYER:  layer_check(service_argument[0]);
        SERVICE_ADD_LAYER:    generate_layer(service_argument[0], service_argument[1] != 0, service_argument[2],
                                             service_argument[3] != 0);
        SERVICE_RESET_VALUES: reset_values_check(service_argument[0] != 0);
        default: ;
      endcase
      service_kind = SERVICE_IDLE;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "a2a_tb_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int value;

    // The design's assertions are disabled by the partitions' synchronous
    // reset, which starts at a random value, so they stay off until start_run
    // has asserted and released both resets.
    $assertoff(0, dut);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    trace = $test$plusargs("trace");

    traffic_random = seed_random(seed, 1);
    ring_random    = seed_random(seed, 2);
    axi_random     = seed_random(seed, 3);
    link_random    = seed_random(seed, 4);
    for (int n = 0; n < SOURCES; n++)
      tile_random[n] = seed_random(seed, 10 + n);
    clear_traffic();
    note_core_reset();
    judge_gating = 1'b0;

    $display("test %s, seed %0d, BANKS %0d, clock %0d ps", test_name, seed, BANKS, period_ps);
    case (test_name)
      "workload":   test_workload();
      "skew":       test_skew();
      "errors":     test_errors();
      "credits":    test_credits();
      "ring":       test_ring();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "bist_race":  test_bist_race();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_min":  test_reset_min();
      "regs":       test_regs();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(32);
    clock_summary();
    if (rotation_flits > 0 && rotation_checks == 0)
      fail($sformatf("%0d egress flits seen, none of them checked against the rotation step", rotation_flits));
    $display("SUMMARY test=%s seed=%0d banks=%0d layers=%0d flits=%0d rotation_checks=%0d fill_in_checks=%0d fill_in_blocked=%0d ring_messages=%0d forwards=%0d reads=%0d cycles=%0d",
             test_name, seed, BANKS, layers_checked_total, flits_seen, rotation_checks, fill_in_checks,
             fill_in_blocked, ring_messages, ring_forwards, registers_read, cycle);
    if (close_gap_least < 1000000)
      $display("least gap from a fill's close to its layer's first egress flit: %0d cycles", close_gap_least);
    $display("layers whose last fill to close was tile 0, 1, 2, 3: %0d %0d %0d %0d", closed_last[0],
             closed_last[1], closed_last[2], closed_last[3]);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    longint value;
    if ($value$plusargs("watchdog=%d", value))
      watchdog_limit = value;
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
