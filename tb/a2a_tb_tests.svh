// ============================================================================
// a2a_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

// ============================================================================
// Shared steps
// ============================================================================

// STATUS during a fill and during a drain
task automatic status_during_layer(input int layer);
  logic [31:0] status;
  bit          open;
  int          waited;

  // Fill
  waited = 0;
  do begin
    @(posedge clk);
    waited++;
    open = 1'b1;
    for (int n = 0; n < SOURCES; n++)
      if (fill_state[n] != FILL_OPEN || fill_left[n] < 100)
        open = 1'b0;
  end while (!open && waited < 4000);
  if (open) begin
    read_register(ADDR_STATUS, status);
    open = 1'b1;
    for (int n = 0; n < SOURCES; n++)
      if (fill_state[n] != FILL_OPEN)
        open = 1'b0;
    if (open && (status[STATUS_FILL] !== 1'b1 || status[STATUS_DRAIN] !== 1'b0))
      fail($sformatf("layer %0d: STATUS %h in the middle of the fill, expected FILL 1 and DRAIN 0", layer, status));
  end

  // Drain
  waited = 0;
  while ((received_flits[layer] == 0 || layer_flits[layer] - received_flits[layer] < 300) && waited < 20000
         && received_flits[layer] < layer_flits[layer]) begin
    @(posedge clk);
    waited++;
  end
  if (received_flits[layer] > 0 && layer_flits[layer] - received_flits[layer] >= 300) begin
    read_register(ADDR_STATUS, status);
    if (received_flits[layer] < layer_flits[layer]
        && (status[STATUS_FILL] !== 1'b1 || status[STATUS_DRAIN] !== 1'b1))
      fail($sformatf("layer %0d: STATUS %h in the middle of the drain, expected FILL 1 and DRAIN 1", layer, status));
  end
endtask

// First destination of each port, as printed in the summary
task automatic report_first_destinations(input int layer);
  string text;
  text = "";
  for (int p = 0; p < PORTS; p++) begin
    int     first_dest;
    longint earliest;
    first_dest = -1;
    earliest   = -1;
    for (int d = 0; d < DESTS; d++)
      if (dest_port[layer][d] == p && (earliest < 0 || dest_first[layer][d] < earliest)) begin
        earliest   = dest_first[layer][d];
        first_dest = d;
      end
    text = {text, $sformatf(" port%0d=%0d", p, first_dest)};
  end
  $display("layer %0d cluster %0d first destinations:%s", layer, own_cluster, text);
endtask

// A case from tests/cases, all layers checked
task automatic run_case(input string default_case);
  int cluster;
  load_case(case_name == "" ? default_case : case_name, cluster);
  if (layer_count == 0)
    return;
  start_run(cluster);
  send_remote_set(0);
  start_traffic();
  fork
    status_during_layer(0);
  join_none
  run_layers(0);
  for (int l = 0; l < layer_count; l++) begin
    report_first_destinations(l);
    $display("layer %0d: %0.3f egress flits per cycle", l, layer_rate(l));
  end
endtask

// BIST start through CONTROL, keeping the cluster number
task automatic start_bist(output longint started);
  write_register(ADDR_CONTROL, 32'(own_cluster) | 32'(1 << BIST_START));
  started = cycle;
endtask

// Polls STATUS until the BIST controller is idle again
task automatic wait_bist(input longint started, output logic [31:0] status);
  read_register(ADDR_STATUS, status);
  while (status[STATUS_BIST_BUSY] === 1'b1 && cycle - started < 2 * BIST_CYCLE_LIMIT)
    read_register(ADDR_STATUS, status);
  if (status[STATUS_BIST_BUSY] !== 1'b0)
    fail($sformatf("BIST still busy %0d cycles after its start", cycle - started));
endtask

// Outcome of an access that met a core reset
// Accepted before the assertion with no response yet: SLVERR. A write counts
// as accepted from its first handshake. A response already valid at the
// assertion stands. Accepted after the release: OKAY.
task automatic check_reset_outcome(input int id, input string label);
  longint accepted;
  longint first;
  logic [1:0] response;
  bit     write;

  write    = result_first_accepted[id] >= 0 || result_bvalid_first[id] >= 0;
  accepted = write ? result_first_accepted[id] : result_read_accepted[id];
  first    = write ? result_bvalid_first[id] : result_rvalid_first[id];
  response = write ? result_bresp[id] : result_rresp[id];
  if (trace)
    $display("%s: presented %0d, accepted %0d, response from %0d (%0d), core reset %0d to %0d", label,
             result_presented[id], accepted, first, response, core_reset_cycle, core_release_cycle);
  if (result_abandoned[id] || accepted < 0)
    return;
  if (accepted < core_reset_cycle && first > core_reset_cycle) begin
    if (response !== SLVERR)
      fail($sformatf("%s: accepted in cycle %0d before the core reset of cycle %0d, answered %0d, expected SLVERR",
                     label, accepted, core_reset_cycle, response));
    else
      slverr_seen++;
  end else if (accepted >= core_release_cycle) begin
    if (response !== OKAY)
      fail($sformatf("%s: accepted in cycle %0d after the core reset, answered %0d", label, accepted, response));
    if (accepted > core_release_cycle + 24)
      fail($sformatf("%s: accepted %0d cycles after the core reset ended", label, accepted - core_release_cycle));
  end else if (accepted >= core_reset_cycle) begin
    fail($sformatf("%s: accepted in cycle %0d during the core reset", label, accepted));
  end else if (response !== OKAY) begin
    fail($sformatf("%s: response valid before the core reset answered %0d", label, response));
  end
endtask

// Reset values of the register file
task automatic reset_values_check(input bit all_tables);
  expect_register(ADDR_ID,         ID_VALUE, 32'hFFFF_FFFF, "ID");
  expect_register(ADDR_CONTROL,    32'h0,    32'hFFFF_FFFF, "CONTROL after reset");
  expect_register(ADDR_STATUS,     32'h0,    32'hFFFF_FFFF, "STATUS after reset");
  expect_register(ADDR_ERROR,      32'h0,    32'hFFFF_FFFF, "ERROR after reset");
  expect_register(ADDR_EVENT,      32'h0,    32'hFFFF_FFFF, "EVENT after reset");
  expect_register(ADDR_IRQ_ENABLE, 32'h0,    32'hFFFF_FFFF, "IRQ_ENABLE after reset");
  expect_register(ADDR_BIST_FAIL0, 32'h0,    32'hFFFF_FFFF, "BIST_FAIL0 after reset");
  expect_register(ADDR_BIST_FAIL1, 32'h0,    32'hFFFF_FFFF, "BIST_FAIL1 after reset");
  if (!all_tables)
    return;
  for (int d = 0; d < DESTS; d++) begin
    expect_register(ADDR_TOTAL + 12'(4 * d),   32'h0, 32'hFFFF_FFFF, $sformatf("TOTAL[%0d] after reset", d));
    expect_register(ADDR_OFFSET + 12'(4 * d),  32'h0, 32'hFFFF_FFFF, $sformatf("OFFSET[%0d] after reset", d));
    expect_register(ADDR_OFFSET3 + 12'(4 * d), 32'h0, 32'hFFFF_FFFF, $sformatf("OFFSET3[%0d] after reset", d));
    expect_register(ADDR_RX0 + 12'(4 * d),     32'h0, 32'hFFFF_FFFF, $sformatf("RX0[%0d] after reset", d));
    expect_register(ADDR_RX1 + 12'(4 * d),     32'h0, 32'hFFFF_FFFF, $sformatf("RX1[%0d] after reset", d));
  end
  for (int i = 0; i < 64; i++)
    expect_register(ADDR_COUNT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("COUNT[%0d] after reset", i));
endtask

// Waits for the posedge that starts the given cycle
task automatic wait_for_cycle(input longint target);
  while (cycle + 1 < target)
    @(posedge clk);
endtask

// Reset now, with a read queued while it is asserted, so that the master
// presents it in the first cycle it can
task automatic reset_then_read(input bit core, input bit axi, input int core_cycles, input int axi_cycles,
                               input logic [11:0] address, output int id);
  int queued;
  fork
    reset_now(core, axi, core_cycles, axi_cycles);
    begin
      #((period_ps / 2) * 1ps);
      axi_submit(read_request(address), queued);
    end
  join
  id = queued;
endtask

// ============================================================================
// Workload: uniform all-to-all, throughput
// ============================================================================

task automatic test_workload();
  real rate;
  real lowest;

  run_case("workload");
  if (layer_count == 0)
    return;
  lowest = 0.0;
  for (int l = 0; l < layer_count; l++) begin
    rate = layer_rate(l);
    if (l == 0 || rate < lowest)
      lowest = rate;
  end
  $display("FIGURE egress_flits_per_cycle %0.3f", lowest);
  if (lowest < FLITS_PER_CYCLE_MIN)
    fail($sformatf("throughput %0.3f flits per cycle, the specification asks at least %0.1f", lowest,
                   FLITS_PER_CYCLE_MIN));
endtask

// ============================================================================
// Skew: uneven buckets and an empty destination
// ============================================================================

task automatic test_skew();
  set_gap(10);
  run_case("skew");
endtask

// ============================================================================
// Errors: bucket errors from the vectors, ring errors from the bench
// ============================================================================

task automatic test_errors();
  int          cluster;
  int          source;
  logic [31:0] rx_old;
  logic [31:0] rx_new;
  logic [63:0] message;

  load_case(case_name == "" ? "errors" : case_name, cluster);
  if (layer_count == 0)
    return;
  start_run(cluster);
  set_gap(5);
  start_traffic();

  for (int l = 0; l < layer_count; l++) begin
    send_remote_set(l);

    // Duplicate source while the set is incomplete
    if (l == 0) begin
      message = ring_in_queue[2];
      message[51:39] = ~message[51:39];
      ring_in_queue.insert(6, message);
    end

    // Own source
    if (l == 1 || layer_count == 1)
      ring_in_queue.insert(9, remote_message(own_cluster, l, 13'h0ABC));
    check_layer(l);
  end

  // A message two layers ahead finds its set complete and is dropped
  source = (own_cluster + 5) % DESTS;
  read_register((layer_count - 1) % 2 == 0 ? ADDR_RX0 + 12'(4 * source) : ADDR_RX1 + 12'(4 * source), rx_old);
  ring_in_queue.push_back(remote_message(source, layer_count + 1, ~rx_old[12:0]));
  wait_ring_idle(2000);
  wait_cycles(20);
  expect_register(ADDR_ERROR, 32'(1 << ERROR_RING), 32'hFFFF_FFFF, "ERROR after a message two layers ahead");
  read_register((layer_count - 1) % 2 == 0 ? ADDR_RX0 + 12'(4 * source) : ADDR_RX1 + 12'(4 * source), rx_new);
  if (rx_new !== rx_old)
    fail($sformatf("RX of cluster %0d changed from %h to %h by a dropped message", source, rx_old, rx_new));
  clear_events();
endtask

// ============================================================================
// Credits: late, starved and random returns
// ============================================================================

task automatic test_credits();
  int waited;

  start_run(1 + draw(15));
  clear_traffic();
  add_layer(40, 1'b0, -1, 1'b0);
  add_layer(6, 1'b0, -1, 1'b0);
  add_layer(30, 1'b0, (own_cluster + 2) % DESTS, 1'b0);
  close_traffic();
  set_gap(10);

  // Late: return delay beyond D
  for (int p = 0; p < PORTS; p++)
    link_delay[p] = 12;
  send_remote_set(0);
  start_traffic();
  check_layer(0);

  // Starved: credits withheld until every port stops, then returned one at a
  // time, round robin over the ports, one every 16 cycles
  for (int p = 0; p < PORTS; p++) begin
    link_delay[p] = 4;
    link_mode[p]  = LINK_BLOCKED;
  end
  send_remote_set(1);
  waited = 0;
  while (received_flits[1] == 0 && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  wait_cycles(200);
  if (received_flits[1] > PORTS * CREDITS)
    fail($sformatf("%0d flits left with credits withheld, more than %0d", received_flits[1], PORTS * CREDITS));
  starved_events = 0;
  starved_check  = 1'b1;
  meter_interval = 16;
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_METERED;
  wait_layer_flits(1, 100000);
  starved_check = 1'b0;
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_NORMAL;
  check_layer(1);
  $display("credit-starved flits checked for exact latency: %0d", starved_events);
  if (starved_events < 20)
    fail($sformatf("only %0d credit-starved flits were checked", starved_events));

  // Random removal and return delay
  for (int p = 0; p < PORTS; p++) begin
    link_mode[p]  = LINK_RANDOM;
    link_delay[p] = 1 + draw(10);
  end
  link_random_percent = 40;
  send_remote_set(2);
  check_layer(2);
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_NORMAL;
endtask

// ============================================================================
// Ring: back-pressure, forwarding, a neighbour in reset, a late exchange
// ============================================================================

bit forwarding = 1'b0;

task automatic forward_traffic();

  while (forwarding) begin
    int           dest;
    int           src;
    logic [127:0] word;
    wait_cycles(20 + draw(60));
    dest = (own_cluster + 1 + draw(15)) % DESTS;
    src  = (own_cluster + 1 + draw(15)) % DESTS;
    word = random_word();
    if (forwarding)
      ring_in_queue.push_back({4'(dest), 4'(src), word[55:0]});
  end
endtask

task automatic test_ring();
  logic [63:0] last_message;

  start_run(draw(16));
  clear_traffic();
  for (int l = 0; l < 4; l++)
    add_layer(12, 1'b0, -1, 1'b0);
  close_traffic();
  set_gap(10);
  ring_gap_percent   = 20;
  ring_ready_mode    = RING_READY_RANDOM;
  ring_ready_percent = 60;

  // Layer 0 with forwarded messages in between
  forwarding = 1'b1;
  fork
    forward_traffic();
  join_none
  send_remote_set(0);
  start_traffic();
  check_layer(0);

  // Layer 1 under long stretches of ring_out_ready low
  send_remote_set(1);
  fork
    begin
      for (int i = 0; i < 3; i++) begin
        ring_ready_mode = RING_READY_LOW;
        wait_cycles(400 + draw(400));
        ring_ready_mode = RING_READY_RANDOM;
        wait_cycles(100 + draw(100));
      end
    end
  join_none
  check_layer(1);

  // Layer 2 with both neighbours silent
  // The next cluster holds ring_out_ready low and the previous one sends
  // nothing, so the drain must end on its own. The previous cluster then
  // comes back first: messages for this cluster must not wait for the full
  // output buffer.
  forwarding = 1'b0;
  ring_ready_mode = RING_READY_RANDOM;
  wait_cycles(200);
  while (forward_queue.size() > 0 || ring_in_queue.size() > 0)
    @(posedge clk);
  ring_in_enable  = 1'b0;
  ring_ready_mode = RING_READY_LOW;
  send_remote_set(2);
  last_message = ring_in_queue.pop_back();
  wait_layer_flits(2, 100000);
  wait_drained(2, 20000);
  wait_cycles(300);
  ring_in_enable = 1'b1;
  wait_ring_idle(2000);
  wait_cycles(300);
  ring_ready_mode = RING_READY_RANDOM;
  check_layer(2);

  // Layer 3 must not be sent before the last total of layer 2
  wait_layer_flits(3, 100000);
  wait_drained(3, 20000);
  wait_cycles(200);
  if (ring_layers_seen != 3 || ring_position != 0)
    fail($sformatf("layer 3 messages left with the totals of layer 2 incomplete (%0d layers, %0d messages)",
                   ring_layers_seen, ring_position));
  ring_in_queue.push_back(last_message);
  forwarding = 1'b1;
  fork
    forward_traffic();
  join_none
  check_layer(3);
  forwarding = 1'b0;
  wait_cycles(100);
  while (forward_queue.size() > 0 || ring_in_queue.size() > 0)
    @(posedge clk);

  ring_slow_neighbours();
  ring_back_to_back();
endtask

// Slow neighbours
// The other clusters withhold layer 0 while the tiles send four layers.
// Layer 0 leaves at once, so layer 1 is formed and waits for set 0, layer 2
// drains as the reported layer, and the headers of layer 3 must wait in the
// tiles until set 0 has arrived and layer 1 has been sent.
task automatic ring_slow_neighbours();
  start_run(draw(16));
  clear_traffic();
  for (int l = 0; l < 4; l++)
    add_layer(8, 1'b0, -1, 1'b0);
  close_traffic();
  layers_released    = MAX_LAYERS;
  release_check      = 1'b1;
  ring_gap_percent   = 0;
  ring_ready_mode    = RING_READY_RANDOM;
  ring_ready_percent = 60;
  start_traffic();

  // Three layers drained, the fourth held
  wait_drained(2, 20000);
  wait_cycles(400);
  expect_register(ADDR_STATUS, 32'(3) << 16, 32'hFFFF_0000, "STATUS.LAYERS with set 0 withheld");
  for (int n = 0; n < SOURCES; n++)
    if (fills_closed[n] != 3 || fill_state[n] != FILL_CLOSED || ing_valid[n] !== 1'b1 || ing_ready[n] !== 1'b0)
      fail($sformatf("ing%0d: %0d fills closed, ing%0d_valid %b, ing%0d_ready %b with set 0 withheld, expected the header of layer 3 waiting",
                     n, fills_closed[n], n, ing_valid[n], n, ing_ready[n]));
  if (ring_layers_seen != 1 || ring_position != 0)
    fail($sformatf("%0d layers and %0d messages sent with set 0 withheld, expected layer 0 alone",
                   ring_layers_seen, ring_position));
  check_layer_tables(2, 1);
  expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR with set 0 withheld");

  // The other clusters catch up
  remote_prompt = 1'b1;
  check_layer(3);
  for (int l = 0; l < 3; l++)
    check_order(l);
  $display("slow neighbours: headers held by the exchange on tiles 0 to 3: %0d %0d %0d %0d", headers_held[0],
           headers_held[1], headers_held[2], headers_held[3]);
  for (int n = 0; n < SOURCES; n++)
    if (headers_held[n] != 1)
      fail($sformatf("ing%0d: %0d headers held by the exchange, expected that of layer 3 alone", n, headers_held[n]));
  release_check = 1'b0;
endtask

// Short layers back to back
// All sixteen clusters inject at once: the others send each layer as soon as
// they hold this cluster's previous one, and this cluster forwards their
// messages to the clusters past it. With ring_out_ready slowed, each layer's
// injection is still running when the next layers have filled.
task automatic ring_back_to_back();
  localparam int LAYERS = 10;

  int held;

  start_run(draw(16));
  clear_traffic();
  for (int l = 0; l < LAYERS; l++) begin
    for (int s = 0; s < SOURCES; s++)
      for (int d = 0; d < DESTS; d++)
        planned_count[s][d] = 0;
    if (l != 2 && l != 5 && l != 6)
      for (int s = 0; s < SOURCES; s++)
        repeat (draw(25))
          planned_count[s][draw(DESTS)]++;
    add_planned_layer();
  end
  close_traffic();
  layers_released    = MAX_LAYERS;
  release_check      = 1'b1;
  gap_percent        = 0;
  ring_gap_percent   = 0;
  ring_ready_mode    = RING_READY_RANDOM;
  ring_ready_percent = 35;
  remote_forwards    = 1'b1;
  remote_prompt      = 1'b1;
  start_traffic();

  check_layer(LAYERS - 1);
  for (int l = 0; l < LAYERS - 1; l++)
    check_order(l);
  held = 0;
  for (int n = 0; n < SOURCES; n++)
    held += headers_held[n];
  $display("back-to-back layers: %0d headers waited for the exchange, %0d forwards", held, ring_forwards);
  if (held == 0)
    fail("no header of the back-to-back layers waited for the exchange");
  remote_forwards = 1'b0;
  release_check   = 1'b0;
endtask

// ============================================================================
// BIST: all macros pass, then traffic
// ============================================================================

task automatic test_bist();
  longint      started;
  logic [31:0] status;
  int          waited;

  start_run(3);
  expect_register(ADDR_STATUS, 32'h0, 32'h0000_001C, "STATUS BIST bits before the test");
  write_register(ADDR_IRQ_ENABLE, 32'(1 << (24 + EVENT_BIST_END)));
  start_bist(started);
  read_register(ADDR_STATUS, status);
  if (status[STATUS_BIST_BUSY] !== 1'b1)
    fail($sformatf("STATUS %h just after the BIST start, expected BIST_BUSY", status));
  wait_bist(started, status);
  $display("FIGURE bist_cycles %0d", cycle - started);
  if (cycle - started > BIST_CYCLE_LIMIT)
    fail($sformatf("BIST took %0d cycles, the limit is %0d", cycle - started, BIST_CYCLE_LIMIT));
  if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1)
    fail($sformatf("STATUS %h after the BIST, expected BIST_DONE and BIST_PASS", status));
  expect_register(ADDR_BIST_FAIL0, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL0 after a passing test");
  expect_register(ADDR_BIST_FAIL1, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL1 after a passing test");
  expect_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END), 32'hFFFF_FFFF, "EVENT after the BIST");
  expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the BIST");
  expect_register(ADDR_CONTROL, 32'(own_cluster), 32'hFFFF_FFFF, "CONTROL after the BIST");

  // Interrupt of BIST_END
  waited = 0;
  while (axi_irq !== 1'b1 && waited < 16) begin
    @(posedge clk);
    waited++;
  end
  if (axi_irq !== 1'b1)
    fail("axi_irq low with EVENT.BIST_END set and enabled");
  write_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END));
  wait_cycles(8);
  if (axi_irq !== 1'b0)
    fail("axi_irq high after EVENT.BIST_END was cleared");
  write_register(ADDR_IRQ_ENABLE, 32'h0);

  // A layer of traffic over the tested macros
  clear_traffic();
  add_layer(20, 1'b1, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  check_layer(0);

  test_mode_capture();
  test_mode_cut_reads();
endtask

// Capture registers seen through test_mode
// While test_mode is high every clock gate passes every edge, so after two
// such edges an idle port shows on egrP_data the capture register of bank 0
// of source 0, which must still hold the last flit read from that bank. A
// second BIST first leaves its own read data in the buckets' output
// registers, so a capture register that also loads at reads of other banks
// or sources takes data that no flit carried. The layer that follows reads
// bank 0 of every other source and bank 1 of source 0, but never bank 0 of
// source 0, and stalls on credits with every link blocked.
//
// A port shows another bank when a core reset cuts a read of that bank
// after its grant and before its capture edge, because its tags still move
// to the first selection level (cut_reads). Port 0 shows bank 2 of source
// 0 in this way, which the layer reads only once, as the single flit of
// destination cluster + 4. A capture register of that bank that also loaded
// at the reads of bank 2 of source 2 by port 3 shows the BIST's data.
task automatic test_mode_capture();
  localparam int CUT_BANK = 2;

  longint       started;
  logic [31:0]  status;
  int           layer;
  int           cluster;
  bit           stopped;
  logic [127:0] expected [PORTS];

  if (!bank_known[0] || !bank_known[CUT_BANK]) begin
    fail($sformatf("test_mode check: no flit was read from bank 0 or bank %0d of source 0 before it", CUT_BANK));
    return;
  end

  // Second BIST
  start_bist(started);
  wait_bist(started, status);
  if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1)
    fail($sformatf("STATUS %h after the second BIST, expected BIST_DONE and BIST_PASS", status));
  write_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END));

  // Layer with slot 0 of source 0 in the last destination drained
  cluster = own_cluster;
  for (int s = 0; s < SOURCES; s++)
    for (int d = 0; d < DESTS; d++)
      planned_count[s][d] = 0;
  planned_count[0][0]           = 1;
  planned_count[0][cluster]     = 1;
  planned_count[0][cluster + 4] = 1;
  planned_count[1][cluster]     = CREDITS + 8;
  planned_count[1][cluster + 1] = CREDITS + 8;
  planned_count[3][cluster + 2] = CREDITS + 8;
  planned_count[2][cluster + 3] = CREDITS + 8;
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_BLOCKED;
  layer = layer_count;
  add_planned_layer();
  close_traffic();
  send_remote_set(layer);

  // Every port stops after its credits
  wait_stalled(layer, PORTS * CREDITS, stopped);
  if (!stopped)
    return;
  if (flits_left(layer, cluster, 0) != 0 || flits_left(layer, 0, 0) != 1) begin
    fail($sformatf("test_mode check: source 0 has %0d flits left for dest %0d and %0d for dest 0, expected 0 and 1",
                   flits_left(layer, cluster, 0), cluster, flits_left(layer, 0, 0)));
    return;
  end

  // Port 0 ends its destination and takes cluster + 4 with no credit left
  link_allowance[0] = flits_left(layer, cluster, 1);
  link_mode[0]      = LINK_COUNTED;
  wait_cycles(8 * CREDIT_TO_FLIT);
  if (flits_left(layer, cluster, 1) != 0 || flits_left(layer, cluster + 4, 0) != 1) begin
    fail($sformatf("test_mode check: %0d flits left for dest %0d and %0d for dest %0d, expected 0 and 1",
                   flits_left(layer, cluster, 1), cluster, flits_left(layer, cluster + 4, 0), cluster + 4));
    return;
  end

  for (int p = 0; p < PORTS; p++)
    expected[p] = bank_capture[0];
  expected[0] = bank_capture[CUT_BANK];
  cut_reads(4'b0001, expected);
endtask

// Capture registers of other sources seen through cut reads
// A fresh layer gives every bank a known last flit, and a third BIST
// replaces the buckets' read data. Port 2 then reads bank 0 of source 3 and
// 15 flits of source 2, and port 1 16 flits of source 0, while ports 0 and 3
// stall with flits left. Ports 1 and 2 take destinations cluster + 4 and
// cluster + 5 in the order in which they end, and these hold the only reads
// of bank 1 of source 3 and of bank 0 of source 1, which cut_reads cuts. A
// capture register of either bank that also loaded at a read by port 2
// shows the BIST's data.
task automatic test_mode_cut_reads();
  longint       started;
  logic [31:0]  status;
  int           layer;
  int           cluster;
  int           first;
  bit           stopped;
  logic [127:0] expected [PORTS];

  wait_cycles(8);
  set_cluster(3);
  cluster = own_cluster;
  clear_traffic();
  add_layer(20, 1'b1, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  check_layer(0);
  if (!bank_known[0] || !bank_known[BANKS + 0] || !bank_known[3*BANKS + 1]) begin
    fail("cut reads: no flit was read from bank 0 of sources 0 and 1 or from bank 1 of source 3");
    return;
  end

  // Third BIST
  start_bist(started);
  wait_bist(started, status);
  if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1)
    fail($sformatf("STATUS %h after the third BIST, expected BIST_DONE and BIST_PASS", status));
  write_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END));

  // Ports 1 and 2 end their destinations, ports 0 and 3 stall
  for (int s = 0; s < SOURCES; s++)
    for (int d = 0; d < DESTS; d++)
      planned_count[s][d] = 0;
  planned_count[0][cluster]     = CREDITS + 8;
  planned_count[0][cluster + 1] = CREDITS;
  planned_count[3][cluster + 2] = 1;
  planned_count[2][cluster + 2] = CREDITS - 1;
  planned_count[2][cluster + 3] = CREDITS + 8;
  planned_count[3][cluster + 4] = 1;
  planned_count[1][cluster + 5] = 1;
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_BLOCKED;
  layer = layer_count;
  add_planned_layer();
  close_traffic();
  send_remote_set(layer);
  wait_stalled(layer, PORTS * CREDITS, stopped);
  if (!stopped)
    return;
  if (flits_left(layer, cluster + 4, 3) != 1 || flits_left(layer, cluster + 5, 1) != 1) begin
    fail($sformatf("cut reads: %0d flits left for dest %0d and %0d for dest %0d, expected 1 and 1",
                   flits_left(layer, cluster + 4, 3), cluster + 4, flits_left(layer, cluster + 5, 1), cluster + 5));
    return;
  end

  // The port that ended first took cluster + 4, port 1 where both ended at once
  first = dest_last[layer][cluster + 1] <= dest_last[layer][cluster + 2] ? 1 : 2;
  for (int p = 0; p < PORTS; p++)
    expected[p] = bank_capture[0];
  expected[first]     = bank_capture[3*BANKS + 1];
  expected[3 - first] = bank_capture[BANKS + 0];
  cut_reads(4'b0110, expected);
endtask

// Every port stops after its credits
task automatic wait_stalled(input int layer, input int flits, output bit stopped);
  int waited;
  waited = 0;
  while (received_flits[layer] < flits && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  wait_cycles(4 * CREDIT_TO_FLIT);
  stopped = received_flits[layer] == flits;
  if (!stopped)
    fail($sformatf("test_mode check: %0d egress flits with every link blocked, expected %0d",
                   received_flits[layer], flits));
endtask

// Reads cut by a core reset, shown through test_mode
// Each port of cut_ports holds a destination with one flit left and no
// credit. A lone credit in cycle t on each of them gives their grants in
// t + 2, and the core reset asserted in t + 2 reaches the switch's pin in
// t + 3, ahead of the capture edge. test_mode is high in cycles t + 7 and
// t + 8, when the cut reads' tags stand at the first selection level and
// then at the egress register. The check ends with the rest of that reset.
task automatic cut_reads(input logic [PORTS-1:0] cut_ports, input logic [127:0] expected [PORTS]);
  int    waited;
  bit    credited;
  string bank_name;

  judge = 1'b0;
  $assertoff(0, dut);
  for (int p = 0; p < PORTS; p++)
    if (cut_ports[p]) begin
      link_allowance[p] = 1;
      link_mode[p]      = LINK_COUNTED;
    end
  waited = 0;
  do begin
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    waited++;
    credited = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (cut_ports[p] && egr_credit[p] === 1'b1)
        credited = 1'b1;
  end while (!credited && waited < 64);
  for (int p = 0; p < PORTS; p++)
    if (egr_credit[p] !== cut_ports[p]) begin
      fail($sformatf("cut reads: egr%0d_credit is %b in the cycle of the lone credits", p, egr_credit[p]));
      return;
    end
  repeat (2) @(posedge clk);
  fork
    reset_now(1'b1, 1'b0, CORE_RESET_MIN, 0);
  join_none

  // Two edges with test_mode high
  repeat (5) @(posedge clk);
  #((period_ps / 4) * 1ps);
  test_mode = 1'b1;
  repeat (2) @(posedge clk);
  #((period_ps / 4) * 1ps);
  test_mode = 1'b0;
  for (int p = 0; p < PORTS; p++) begin
    if (cut_ports[p])
      bank_name = "the bank of its cut read";
    else
      bank_name = "bank 0 of source 0";
    if (egr_valid[p] !== 1'b0) begin
      fail($sformatf("egress %0d: egr%0d_valid is %b in reset, in test_mode", p, p, egr_valid[p]));
    end else if (egr_data[p] !== expected[p]) begin
      fail($sformatf("egress %0d: egr%0d_data is %h after two edges of test_mode, expected %h of the last flit read from %s",
                     p, p, egr_data[p], expected[p], bank_name));
    end else begin
      $display("test_mode check: egress %0d shows %h of %s", p, egr_data[p], bank_name);
    end
  end

  // test_mode also loaded every capture register
  for (int i = 0; i < SOURCES * BANKS; i++)
    bank_known[i] = 1'b0;

  // Rest of the core reset, with the link receivers
  for (int p = 0; p < PORTS; p++)
    link_mode[p] = LINK_NORMAL;
  wait (rst_n === 1'b1);
  $asserton(0, dut);
  judge = 1'b1;
endtask

// ============================================================================
// BIST fault: one macro fails, exactly its bit is set, a later test clears it
// ============================================================================

task automatic test_bist_fault();
  localparam int TEST_ACCESSES = 2 * 10 * 256;

  string       path;
  string       half;
  int          source;
  int          bank;
  int          macro;
  int          fault_accesses;
  longint      started;
  logic [31:0] status;
  logic [63:0] expected;

  if (!$value$plusargs("ram_fault=%s", path)) begin
    fail("test bist_fault needs +ram_fault=<macro path>");
    return;
  end

  // The fault must end inside the first test, which makes ten accesses per
  // row over 256 rows with each of two backgrounds.
  if (!$value$plusargs("ram_fault_accesses=%d", fault_accesses)
      || fault_accesses <= 0 || fault_accesses >= TEST_ACCESSES) begin
    fail($sformatf("test bist_fault needs +ram_fault_accesses=N with N from 1 to %0d", TEST_ACCESSES - 1));
    return;
  end
  if ($sscanf(path, "u_bucket%d.g_bank[%d].u_bank.u_sram_%s", source, bank, half) != 3
      || (half.substr(0, 1) != "lo" && half.substr(0, 1) != "hi")) begin
    fail($sformatf("cannot read the macro of +ram_fault=%s", path));
    return;
  end
  macro    = 2 * (BANKS * source + bank) + (half.substr(0, 1) == "hi" ? 1 : 0);
  expected = 64'd1 << macro;
  $display("fault in %s, macro %0d", path, macro);

  start_run(7);
  start_bist(started);
  wait_bist(started, status);
  if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b0)
    fail($sformatf("STATUS %h after a BIST with a faulty macro, expected BIST_DONE without BIST_PASS", status));
  expect_register(ADDR_BIST_FAIL0, expected[31:0], 32'hFFFF_FFFF, "BIST_FAIL0 with one faulty macro");
  expect_register(ADDR_BIST_FAIL1, expected[63:32], 32'hFFFF_FFFF, "BIST_FAIL1 with one faulty macro");
  expect_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END), 32'hFFFF_FFFF, "EVENT after the BIST");
  write_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END));
  wait_cycles(50);
  expect_register(ADDR_BIST_FAIL0, expected[31:0], 32'hFFFF_FFFF, "BIST_FAIL0 held after the test");
  expect_register(ADDR_BIST_FAIL1, expected[63:32], 32'hFFFF_FFFF, "BIST_FAIL1 held after the test");

  // Second test without a core reset
  // The macro reads correctly by now, so the test must start by clearing the
  // fail bit of the first one and end with no macro failing.
  start_bist(started);
  wait_bist(started, status);
  if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1)
    fail($sformatf("STATUS %h after a second BIST with the fault gone, expected BIST_DONE and BIST_PASS", status));
  expect_register(ADDR_BIST_FAIL0, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL0 after a second test with the fault gone");
  expect_register(ADDR_BIST_FAIL1, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL1 after a second test with the fault gone");
  expect_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END), 32'hFFFF_FFFF, "EVENT after the second BIST");
endtask

// ============================================================================
// BIST race: starts during a fill, a drain and a header
// ============================================================================

task automatic test_bist_race();
  longint      started;
  logic [31:0] error;
  logic [31:0] event_bits;
  logic [31:0] status;
  int          id;
  int          offset;
  int          step;
  int          last_ignored;
  int          first_run;
  int          layer;
  bit          ran;
  axi_request_t request;

  start_run(12);
  clear_traffic();
  add_layer(30, 1'b0, -1, 1'b0);
  add_layer(30, 1'b0, -1, 1'b0);
  for (int l = 2; l < MAX_LAYERS; l++)
    add_layer(4, 1'b0, -1, 1'b1);
  close_traffic();
  set_gap(30);

  // During a fill
  send_remote_set(0);
  start_traffic();
  while (!(fill_state[0] == FILL_OPEN && fill_left[0] > 150))
    @(posedge clk);
  start_bist(started);
  expect_bist_error = 1'b1;
  check_layer(0);

  // During a drain
  gap_percent = 0;
  send_remote_set(1);
  while (!(received_flits[1] > 0 && layer_flits[1] - received_flits[1] > 300))
    @(posedge clk);
  start_bist(started);
  expect_bist_error = 1'b1;
  check_layer(1);

  // In the cycle of a header
  // The headers of a small layer are released at a chosen offset from the
  // BIST start, first in coarse steps until the test runs, then cycle by
  // cycle from the last start that was ignored. Each ignored start must
  // leave ERROR.BIST, each test that runs must pass, and the layer must come
  // through intact either way.
  offset       = -4;
  step         = 6;
  last_ignored = -100;
  first_run    = -100;
  layer        = 2;
  while (layer < layer_count) begin
    send_remote_set(layer);
    request             = write_request(ADDR_CONTROL, 32'(own_cluster) | 32'(1 << BIST_START), 4'hF);
    request.gate        = 1'b1;
    request.gate_offset = 16'(offset);
    axi_submit(request, id);
    axi_wait(id, 2000);
    started = cycle;
    do begin
      read_register(ADDR_ERROR, error);
      read_register(ADDR_EVENT, event_bits);
    end while (error[ERROR_BIST] !== 1'b1 && event_bits[EVENT_BIST_END] !== 1'b1
               && cycle - started < 2 * BIST_CYCLE_LIMIT);
    ran = (error[ERROR_BIST] !== 1'b1);
    if (ran) begin
      wait_bist(started, status);
      if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1)
        fail($sformatf("offset %0d: STATUS %h after a BIST that ran, expected BIST_DONE and BIST_PASS", offset,
                       status));
      expect_register(ADDR_BIST_FAIL0, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL0 after a raced start");
    end else begin
      expect_bist_error = 1'b1;
    end
    write_register(ADDR_EVENT, 32'(1 << EVENT_BIST_END));
    $display("BIST start %0d cycles before the header release: %s", offset, ran ? "test ran" : "ignored");
    check_layer(layer);
    layer++;

    // Next offset
    if (ran && first_run < -99)
      first_run = offset;
    if (!ran) begin
      if (first_run > -100 && offset > first_run)
        fail($sformatf("BIST start ignored at offset %0d after a test ran at offset %0d", offset, first_run));
      last_ignored = offset;
    end
    if (ran && step > 1) begin
      step   = 1;
      offset = last_ignored + 1;
      if (offset >= first_run)
        break;
      first_run = offset + 100;
      continue;
    end
    if (ran && step == 1)
      break;
    offset += step;
  end
  if (last_ignored < -99 || first_run < -99)
    fail("the sweep did not find both outcomes of a BIST start against a header");
  else
    $display("BIST start against a header: ignored up to offset %0d, ran from offset %0d", last_ignored,
             last_ignored + 1);
endtask

// ============================================================================
// Core reset alone in mid-traffic
// ============================================================================

task automatic test_reset_core();
  int          id;
  int          first_id;

  start_run(4 + draw(12));
  clear_traffic();
  add_layer(40, 1'b0, -1, 1'b0);
  close_traffic();
  set_gap(10);
  send_remote_set(0);
  start_traffic();

  // Reset once the exchange is over and the drain is under way, with a read
  // in flight
  wait_ring_layer(0, 20000);
  wait_ring_idle(20000);
  while (received_flits[0] < layer_flits[0] / 3)
    @(posedge clk);
  axi_submit(read_request(ADDR_STATUS), id);
  while (result_read_accepted[id] < 0)
    @(posedge clk);
  reset_then_read(1'b1, 1'b0, 40, 0, ADDR_ID, first_id);
  axi_wait(id, 2000);
  axi_wait(first_id, 2000);
  check_reset_outcome(id, "read in flight at the core reset");
  check_reset_outcome(first_id, "read in the first cycle after the core reset");
  if (result_rdata[first_id] !== ID_VALUE)
    fail($sformatf("ID read in the first cycle after the core reset returned %h", result_rdata[first_id]));
  check_reset_values(1'b1);

  // Two new layers
  set_cluster((own_cluster + 7) % DESTS);
  clear_traffic();
  add_layer(20, 1'b0, own_cluster, 1'b0);
  add_layer(20, 1'b0, -1, 1'b0);
  add_layer(40, 1'b0, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  check_layer(0);
  send_remote_set(1);
  check_layer(1);

  // Reset with egress link 0 blocked and a write in flight
  link_mode[0] = LINK_BLOCKED;
  send_remote_set(2);
  while (!(link_stored[0] >= CREDITS && received_flits[2] > layer_flits[2] / 4))
    @(posedge clk);
  wait_ring_layer(2, 20000);
  wait_ring_idle(20000);
  axi_submit(write_request(ADDR_IRQ_ENABLE, 32'h0000_0F0F, 4'hF), id);
  while (result_write_accepted[id] < 0)
    @(posedge clk);
  reset_then_read(1'b1, 1'b0, CORE_RESET_MIN, 0, ADDR_CONTROL, first_id);
  link_mode[0] = LINK_NORMAL;
  axi_wait(id, 2000);
  axi_wait(first_id, 2000);
  check_reset_outcome(id, "write in flight at the core reset");
  check_reset_outcome(first_id, "read in the first cycle after the core reset");
  if (result_rdata[first_id] !== 32'h0)
    fail($sformatf("CONTROL read after the core reset returned %h", result_rdata[first_id]));
  check_reset_values(1'b0);
  if (slverr_seen == 0)
    fail("no access in flight met the core reset");

  // A new layer over the emptied link
  set_cluster((own_cluster + 3) % DESTS);
  clear_traffic();
  add_layer(40, 1'b0, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  check_layer(0);

  // Split writes
  reset_split_sweep();
endtask

// ============================================================================
// AXI4-Lite reset alone in mid-traffic
// ============================================================================

task automatic test_reset_axi();
  int          id;
  int          first_id;
  logic [31:0] value;

  start_run(6);
  clear_traffic();
  add_layer(40, 1'b0, -1, 1'b0);
  add_layer(40, 1'b0, -1, 1'b0);
  close_traffic();
  set_gap(20);
  send_remote_set(0);
  start_traffic();

  // During the fill, with a write abandoned
  while (!(fill_state[0] == FILL_OPEN && fill_left[0] > 100))
    @(posedge clk);
  axi_submit(write_request(ADDR_IRQ_ENABLE, 32'h0700_0000, 4'hF), id);
  while (result_presented[id] < 0)
    @(posedge clk);
  wait_for_cycle(result_presented[id] + 1 + draw(6));
  irq_enable_known = 1'b0;
  reset_then_read(1'b0, 1'b1, 0, AXI_RESET_MIN + draw(8), ADDR_IRQ_ENABLE, first_id);
  axi_wait(id, 2000);
  axi_wait(first_id, 2000);
  if (result_abandoned[first_id] || result_rresp[first_id] !== OKAY)
    fail("read in the first AXI4-Lite cycle after the reset did not complete with OKAY");
  value = result_rdata[first_id];
  if (result_done[id] && !result_abandoned[id] && result_bresp[id] == OKAY && value !== 32'h0700_0000)
    fail($sformatf("IRQ_ENABLE reads %h after a completed write of 0700_0000", value));
  if (value !== 32'h0 && value !== 32'h0700_0000)
    fail($sformatf("IRQ_ENABLE reads %h after the AXI4-Lite reset, neither the old nor the new value", value));
  write_register(ADDR_IRQ_ENABLE, 32'h0);
  irq_enable_known = 1'b1;
  expect_register(ADDR_CONTROL, 32'(own_cluster), 32'hFFFF_FFFF, "CONTROL after the AXI4-Lite reset");
  check_layer(0);

  // During the drain, with a read abandoned
  send_remote_set(1);
  while (!(received_flits[1] > 0 && layer_flits[1] - received_flits[1] > 300))
    @(posedge clk);
  axi_submit(read_request(ADDR_STATUS), id);
  while (result_read_accepted[id] < 0)
    @(posedge clk);
  reset_then_read(1'b0, 1'b1, 0, AXI_RESET_MIN, ADDR_ID, first_id);
  axi_wait(id, 2000);
  axi_wait(first_id, 2000);
  if (result_abandoned[first_id] || result_rresp[first_id] !== OKAY || result_rdata[first_id] !== ID_VALUE)
    fail("ID read in the first AXI4-Lite cycle after the reset failed");
  check_layer(1);
endtask

// ============================================================================
// Minimum reset lengths from a random start, and across a register transfer
// ============================================================================

task automatic reset_transfer_trial(input bit core, input bit axi, input bit write, input int delay);

  int          id;
  int          first_id;
  logic [31:0] pattern;
  logic [31:0] value;
  bit          held;

  pattern = 32'h0100_0000 | 32'(1 << delay);
  if (write)
    irq_enable_known = 1'b0;
  if (write)
    axi_submit(write_request(ADDR_IRQ_ENABLE, pattern, 4'hF), id);
  else
    axi_submit(read_request(ADDR_IRQ_ENABLE), id);
  while (result_presented[id] < 0)
    @(posedge clk);
  wait_for_cycle(result_presented[id] + 1 + delay);
  reset_then_read(core, axi, CORE_RESET_MIN, AXI_RESET_MIN, ADDR_IRQ_ENABLE, first_id);
  axi_wait(id, 2000);
  axi_wait(first_id, 2000);
  if (core && !axi)
    check_reset_outcome(id, $sformatf("%s %0d cycles into the transfer", write ? "write" : "read", delay));
  if (result_abandoned[first_id] || result_rresp[first_id] !== OKAY) begin
    fail($sformatf("read in the first cycle after a reset %0d cycles into a transfer did not complete", delay));
    return;
  end
  value = result_rdata[first_id];
  held  = write && !result_abandoned[id] && result_first_accepted[id] >= core_release_cycle;
  if (core && held && value !== pattern)
    fail($sformatf("IRQ_ENABLE reads %h after a write held through a core reset, expected %h", value, pattern));
  if (core && !held && value !== 32'h0)
    fail($sformatf("IRQ_ENABLE reads %h after a core reset", value));
  if (!core && write && value !== pattern && value !== 32'h0)
    fail($sformatf("IRQ_ENABLE reads %h after an AXI4-Lite reset, neither 0 nor %h", value, pattern));
  if (!core && write && !result_abandoned[id] && result_bresp[id] === OKAY && value !== pattern)
    fail($sformatf("IRQ_ENABLE reads %h after a completed write of %h", value, pattern));
  if (value !== 32'h0)
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  irq_enable_known = 1'b1;
  irq_enable_value = '0;
  irq_enable_cycle = cycle;
  if (core) begin
    wait_cycles(8);
    set_cluster(own_cluster);
  end
endtask

// Scan shift of random bits
// Every clock gate passes the clock in test_mode, so the gated registers are
// scrambled as well. Scan inputs change a quarter period after each edge.
task automatic scan_shift(input int cycles);
  logic [31:0] bits;

  bits = seed_random(seed, 5);
  @(posedge clk);
  #((period_ps / 4) * 1ps);
  test_mode = 1'b1;
  scan_en   = 1'b1;
  repeat (cycles) begin
    for (int i = 0; i < SCAN_ALL; i++) begin
      bits       = next_random(bits);
      scan_in[i] = bits[0];
    end
    @(posedge clk);
    #((period_ps / 4) * 1ps);
  end
  scan_en   = 1'b0;
  test_mode = 1'b0;
endtask

task automatic test_reset_min();
  int          id;
  int          length;
  int           cluster;
  logic [127:0] noise;

  // Random start
  // A scan shift, then traffic of random beats and ring messages, run before
  // any reset, so the first reset meets an arbitrary state.
  scan_shift(24);
  clear_traffic();
  own_cluster = draw(16);
  add_layer(20, 1'b0, -1, 1'b0);
  for (int n = 0; n < SOURCES; n++)
    for (int i = 0; i < tile_beats[n]; i++)
      tile_beat[n][i] = {3'b000, 1'(draw(2)), 4'(draw(16)), random_word()};
  close_traffic();
  for (int i = 0; i < 8; i++) begin
    noise = random_word();
    ring_in_queue.push_back(noise[63:0]);
  end
  traffic_run = 1'b1;
  wait_cycles(20 + draw(60));
  clear_traffic();

  // Both at their minimum lengths together
  @(posedge clk);
  reset_then_read(1'b1, 1'b1, CORE_RESET_MIN, AXI_RESET_MIN, ADDR_ID, id);
  judge = 1'b1;
  axi_wait(id, 2000);
  if (result_rresp[id] !== OKAY || result_rdata[id] !== ID_VALUE)
    fail("ID read in the first cycle after both resets failed");
  check_reset_values(1'b1);
  cluster = draw(16);
  set_cluster(cluster);

  // Core reset alone, then AXI4-Lite reset alone
  @(posedge clk);
  reset_then_read(1'b1, 1'b0, CORE_RESET_MIN, 0, ADDR_CONTROL, id);
  axi_wait(id, 2000);
  check_reset_outcome(id, "read in the first cycle after a minimum core reset");
  if (result_rdata[id] !== 32'h0)
    fail($sformatf("CONTROL reads %h after a minimum core reset", result_rdata[id]));
  set_cluster(cluster);
  @(posedge clk);
  reset_then_read(1'b0, 1'b1, 0, AXI_RESET_MIN, ADDR_CONTROL, id);
  axi_wait(id, 2000);
  if (result_rresp[id] !== OKAY || result_rdata[id] !== 32'(cluster))
    fail($sformatf("CONTROL reads %h with response %0d after a minimum AXI4-Lite reset", result_rdata[id],
                   result_rresp[id]));

  // Length of one register transfer
  axi_submit(write_request(ADDR_IRQ_ENABLE, 32'h0, 4'hF), id);
  axi_wait(id, 2000);
  length = int'(result_write_accepted[id] - result_presented[id]) + 8;
  $display("register transfer: presented in cycle %0d, accepted in %0d, answered from %0d", result_presented[id],
           result_write_accepted[id], result_bvalid_first[id]);
  if (result_bvalid_first[id] > 0)
    length = int'(result_bvalid_first[id] - result_presented[id]) + 3;

  // Resets in each core cycle of a write and of a read
  for (int kind = 0; kind < 3; kind++)
    for (int write = 0; write < 2; write++)
      for (int delay = 0; delay < length; delay++)
        reset_transfer_trial(kind != 1, kind != 0, write[0], delay);

  // Traffic after it all
  clear_traffic();
  add_layer(16, 1'b0, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  check_layer(0);
endtask

// ============================================================================
// Core reset between the address and the data of a write
// ============================================================================

// A write counts as accepted from its first handshake, so a core reset
// between its two handshakes must answer SLVERR and leave IRQ_ENABLE at its
// reset value, although the second handshake follows the release. A write
// whose first handshake follows the release completes with OKAY and takes
// effect.
task automatic reset_split_sweep();
  axi_request_t request;
  int           id;
  int           first_id;
  int           split;
  int           after;
  logic [31:0]  pattern;
  logic [31:0]  expected;
  string        first_channel;
  string        label;

  split = 0;
  after = 0;
  for (int order = 0; order < 2; order++)
    for (int delay = 0; delay < 12; delay++) begin
      if (order == 0)
        first_channel = "address";
      else
        first_channel = "data";
      label = $sformatf("write, core reset %0d cycles after its %s was presented", delay, first_channel);

      // Second channel 24 core cycles behind the first
      pattern          = 32'h0100_0000 | 32'(order << 16) | 32'(1 << delay);
      irq_enable_known = 1'b0;
      request          = write_request(ADDR_IRQ_ENABLE, pattern, 4'hF);
      if (order == 0)
        request.w_delay = 4'd12;
      else
        request.aw_delay = 4'd12;
      axi_submit(request, id);
      while (result_presented[id] < 0)
        @(posedge clk);
      wait_for_cycle(result_presented[id] + 1 + delay);
      reset_then_read(1'b1, 1'b0, CORE_RESET_MIN, 0, ADDR_IRQ_ENABLE, first_id);
      irq_enable_known = 1'b0;
      axi_wait(id, 2000);
      axi_wait(first_id, 2000);

      // Outcome
      if (trace)
        $display("%s: first handshake in cycle %0d, second in %0d, core reset %0d to %0d", label,
                 result_first_accepted[id], result_write_accepted[id], core_reset_cycle, core_release_cycle);
      check_reset_outcome(id, label);
      if (result_first_accepted[id] >= 0 && result_first_accepted[id] < core_reset_cycle) begin
        expected = 32'h0;
        if (result_write_accepted[id] >= core_release_cycle)
          split++;
      end else begin
        expected = pattern;
        after++;
      end
      if (result_rdata[first_id] !== expected)
        fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h", label, result_rdata[first_id], expected));

      // Clean state for the next trial
      write_register(ADDR_IRQ_ENABLE, 32'h0);
      irq_enable_known = 1'b1;
      irq_enable_value = '0;
      irq_enable_cycle = cycle;
      wait_cycles(8);
      set_cluster(own_cluster);
    end
  $display("core reset against a split write: %0d between the handshakes, %0d before the first", split, after);
  if (split == 0 || after == 0)
    fail("the sweep did not place a core reset both between the handshakes of a write and before them");
endtask

// ============================================================================
// Registers: map, strobes, DECERR, collisions and the interrupt
// ============================================================================

task automatic test_regs();
  logic [31:0] data;
  logic [1:0]  response;
  logic [11:0] unmapped [10];
  int          id;
  int          first_set;
  int          waited;
  int          layer;
  logic [31:0] error_set;
  int          error_order [$];
  axi_request_t request;

  start_run(9);

  // Identity, configuration and reset values
  expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  expect_register(ADDR_CONFIG, {16'b0, 8'(NUM_MACROS), 4'b0, 4'(BANKS)}, 32'h0000_FF0F, "CONFIG");
  expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
  expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
  expect_register(ADDR_EVENT, 32'h0, 32'hFFFF_FFFF, "EVENT after reset");
  expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
  expect_register(ADDR_BIST_FAIL0, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL0 after reset");
  expect_register(ADDR_BIST_FAIL1, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL1 after reset");

  // CONTROL with byte strobes
  write_register(ADDR_CONTROL, 32'h0000_00FA);
  expect_register(ADDR_CONTROL, 32'h0000_000A, 32'hFFFF_FFFF, "CONTROL after writing 000000FA");
  axi_write(ADDR_CONTROL, 32'h0000_0003, 4'b1110, response);
  expect_register(ADDR_CONTROL, 32'h0000_000A, 32'hFFFF_FFFF, "CONTROL after a write without byte 0");
  axi_write(ADDR_CONTROL, 32'hFFFF_FE03, 4'b0001, response);
  expect_register(ADDR_CONTROL, 32'h0000_0003, 32'hFFFF_FFFF, "CONTROL after a write of byte 0 only");
  own_cluster = 3;

  // IRQ_ENABLE fields and strobes
  write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
  expect_register(ADDR_IRQ_ENABLE, 32'h0703_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE after writing all ones");
  axi_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'b0100, response);
  expect_register(ADDR_IRQ_ENABLE, 32'h0700_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE after clearing byte 2");
  write_register(ADDR_IRQ_ENABLE, 32'h0);

  // Writes to read-only registers change nothing
  write_register(ADDR_ID, 32'h0);
  write_register(ADDR_STATUS, 32'hFFFF_FFFF);
  write_register(ADDR_COUNT + 12'(4 * 5), 32'hFFFF_FFFF);
  write_register(ADDR_TOTAL, 32'hFFFF_FFFF);
  expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
  expect_register(ADDR_COUNT + 12'(4 * 5), 32'h0, 32'hFFFF_FFFF, "COUNT[5] after a write");
  expect_register(ADDR_TOTAL, 32'h0, 32'hFFFF_FFFF, "TOTAL[0] after a write");

  // Address bits 1:0 are ignored
  expect_register(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 001");
  expect_register(12'h00B, 32'h3, 32'hFFFF_FFFF, "CONTROL at byte address 00B");

  // Addresses outside the map
  unmapped = '{12'h01C, 12'h028, 12'h0FC, 12'h1C0, 12'h1FC, 12'h280, 12'h2FC, 12'h400, 12'h800, 12'hFFC};
  foreach (unmapped[i]) begin
    axi_read(unmapped[i], data, response);
    if (response !== DECERR || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h answered %0d with %h, expected DECERR and 0", unmapped[i], response,
                     data));
  end
  axi_write(12'h01C, 32'hFFFF_FFFF, 4'hF, response);
  if (response !== DECERR)
    fail($sformatf("write of unmapped 0x01C answered %0d", response));
  axi_write(12'h400, 32'hFFFF_FFFF, 4'hF, response);
  if (response !== DECERR)
    fail($sformatf("write of unmapped 0x400 answered %0d", response));

  // Write and read of one register in the same cycle: the read sees the write
  irq_enable_known      = 1'b0;
  request               = write_request(ADDR_IRQ_ENABLE, 32'h0100_0ABC, 4'hF);
  request.read          = 1'b1;
  request.read_address  = ADDR_IRQ_ENABLE;
  axi_submit(request, id);
  axi_wait(id, 2000);
  if (result_bresp[id] !== OKAY || result_rresp[id] !== OKAY || result_rdata[id] !== 32'h0100_0ABC)
    fail($sformatf("write and read of IRQ_ENABLE in one cycle: %0d, %0d, read %h, expected 01000ABC",
                   result_bresp[id], result_rresp[id], result_rdata[id]));
  irq_enable_value = 32'h0100_0ABC;

  // Address and data in different cycles, in both orders
  request          = write_request(ADDR_IRQ_ENABLE, 32'h0000_1234, 4'hF);
  request.w_delay  = 4'd3;
  axi_submit(request, id);
  axi_wait(id, 2000);
  expect_register(ADDR_IRQ_ENABLE, 32'h0000_1234, 32'hFFFF_FFFF, "IRQ_ENABLE after data behind address");
  request          = write_request(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'hF);
  request.aw_delay = 4'd2;
  axi_submit(request, id);
  axi_wait(id, 2000);
  expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after address behind data");
  irq_enable_value = '0;
  irq_enable_known = 1'b1;
  irq_enable_cycle = cycle;

  // Response back-pressure
  response_stall_percent = 60;
  for (int i = 0; i < 12; i++) begin
    write_register(ADDR_CONTROL, 32'(i % 16));
    expect_register(ADDR_CONTROL, 32'(i % 16), 32'hFFFF_FFFF, "CONTROL under response back-pressure");
  end
  response_stall_percent = 0;
  set_cluster(3);

  // W1C against its event
  // A token with no open fill sets ERROR.NOHDR[0]. It is released at offsets
  // from the clearing write, cycle by cycle: early tokens are cleared, late
  // ones stay, and the outcome may change only once.
  clear_traffic();
  for (int i = 0; i < 2 * 28 + 2; i++)
    add_stray_token(0);
  close_traffic();
  start_traffic();
  first_set = 99;
  for (int offset = -12; offset < 16; offset++) begin
    gate_open[0]++;
    wait_cycles(40);
    expect_register(ADDR_ERROR, 32'(1 << ERROR_NOHDR), 32'hFFFF_FFFF, "ERROR after a token before a header");
    request             = write_request(ADDR_ERROR, 32'(1 << ERROR_NOHDR), 4'hF);
    request.gate        = 1'b1;
    request.gate_offset = 16'(offset);
    axi_submit(request, id);
    axi_wait(id, 2000);
    wait_cycles(40);
    read_register(ADDR_ERROR, data);
    if (data[ERROR_NOHDR] && first_set == 99)
      first_set = offset;
    if (!data[ERROR_NOHDR] && first_set != 99)
      fail($sformatf("ERROR.NOHDR[0] cleared by a token at offset %0d after one at offset %0d stayed", offset,
                     first_set));
  end
  if (first_set == 99 || first_set == -12)
    fail("the W1C sweep did not see both outcomes");
  else
    $display("W1C of ERROR.NOHDR[0]: tokens from offset %0d on stay set", first_set);

  // Interrupt from an error bit
  write_register(ADDR_IRQ_ENABLE, 32'(1 << ERROR_NOHDR));
  waited = 0;
  while (axi_irq !== 1'b1 && waited < 16) begin
    @(posedge clk);
    waited++;
  end
  if (axi_irq !== 1'b1)
    fail("axi_irq low with ERROR.NOHDR[0] set and enabled");
  write_register(ADDR_IRQ_ENABLE, 32'h0);
  wait_cycles(8);
  if (axi_irq !== 1'b0)
    fail("axi_irq high with ERROR.NOHDR[0] set and its enable cleared");
  write_register(ADDR_IRQ_ENABLE, 32'(1 << ERROR_NOHDR));
  wait_cycles(8);
  if (axi_irq !== 1'b1)
    fail("axi_irq low after ERROR.NOHDR[0] was enabled again");
  write_register(ADDR_ERROR, 32'hFFFF_FFFF);
  wait_cycles(8);
  if (axi_irq !== 1'b0)
    fail("axi_irq high after ERROR was cleared");

  // Interrupt from the events of a layer
  write_register(ADDR_IRQ_ENABLE, 32'h0000_0000 | 32'(1 << (24 + EVENT_LAYER_DONE)));
  wait_cycles(8);
  if (axi_irq !== 1'b0)
    fail("axi_irq high before any event");
  clear_traffic();
  add_layer(8, 1'b0, -1, 1'b0);
  close_traffic();
  send_remote_set(0);
  start_traffic();
  wait_layer_flits(0, 20000);
  wait_drained(0, 20000);
  wait_cycles(8);
  if (axi_irq !== 1'b1)
    fail("axi_irq low with EVENT.LAYER_DONE set and enabled");
  write_register(ADDR_IRQ_ENABLE, 32'h0);
  irq_enable_value = '0;
  check_layer(0);

  // W1C of each ERROR bit
  // A token before any header sets NOHDR[s], then a header above CAPACITY
  // sets CAP[s], on every tile. The layer drains empty.
  for (int n = 0; n < SOURCES; n++)
    add_stray_token(n);
  layer = layer_count;
  add_layer(0, 1'b1, -1, 1'b0);
  for (int n = 0; n < SOURCES; n++) begin
    tile_beat[n][tile_beats[n] - 2][15:0] = 16'(CAPACITY + 1);
    for (int i = 0; i <= CAPACITY; i++) begin
      tile_beat[n][tile_beats[n]] = {4'b0000, 4'(draw(16)), random_word()};
      tile_beats[n]++;
    end
  end
  close_traffic();
  error_set = (32'hF << ERROR_NOHDR) | (32'hF << ERROR_CAP);
  send_remote_set(layer);
  for (int n = 0; n < SOURCES; n++)
    gate_open[n]++;
  wait_layer_flits(layer, 20000);
  wait_drained(layer, 20000);
  expect_register(ADDR_ERROR, error_set, 32'hFFFF_FFFF, "ERROR with NOHDR and CAP set on every tile");
  write_register(ADDR_ERROR, 32'h0);
  expect_register(ADDR_ERROR, error_set, 32'hFFFF_FFFF, "ERROR after a write of 0");

  // Set bits cleared one at a time, in a random order
  for (int b = 0; b < 32; b++)
    if (error_set[b])
      error_order.push_back(b);
  for (int i = error_order.size() - 1; i > 0; i--) begin
    int j;
    int swap;
    j              = draw(i + 1);
    swap           = error_order[i];
    error_order[i] = error_order[j];
    error_order[j] = swap;
  end
  foreach (error_order[i]) begin
    write_register(ADDR_ERROR, 32'(1) << error_order[i]);
    error_set[error_order[i]] = 1'b0;
    expect_register(ADDR_ERROR, error_set, 32'hFFFF_FFFF, $sformatf("ERROR after a write of bit %0d alone",
                                                                    error_order[i]));
  end
  check_layer(layer);
endtask
