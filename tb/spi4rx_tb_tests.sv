// ============================================================================
// spi4rx_tb_tests.sv    traffic tests and their tasks
// ============================================================================

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  byte unsigned data_scratch[$];

  task automatic pause_traffic();
    sender.enable = 1'b0;
    while (sender.queue_value.size() != 0) wait_spi(1);
    wait_spi(1);
  endtask

  task automatic wait_script();
    while (sender.queue_value.size() != 0) wait_spi(1);
    wait_spi(2);
  endtask

  function automatic string fills();
    string text;
    text = "";
    for (int p = 0; p < 8; p++) text = {text, $sformatf(" %0d", board.fill(p))};
    return text;
  endfunction

  // Waits until every port has shown satisfied for 32 samples
  task automatic fill_ports(int limit);
    longint start;
    int     steady;
    start  = core_cycle;
    steady = 0;
    while (steady < 32 && core_cycle - start < limit) begin
      wait_spi(1);
      steady = (status_sample == 16'hAAAA) ? steady + 1 : 0;
    end
    wait_core(200);
    $display("spi4rx_tb: entries held by port before the window:%s", fills());
  endtask

  // Figure window at egr_ready rise
  task automatic measure_window(output longint entries, output longint packets);
    measure_entries = 0;
    measure_packets = 0;
    measure_state   = 1;
    ready_mode      = READY_HIGH;
    while (!(measure_state == 2 && core_cycle >= measure_start + 1000)) wait_core(1);
    measure_state = 3;
    entries       = measure_entries;
    packets       = measure_packets;
    $display("spi4rx_tb: entries held by port after the window:%s", fills());
  endtask

  // Per-port outcome counts
  task automatic snapshot(output longint bad[8], output longint lost[8],
                          output longint zero[8]);
    for (int p = 0; p < 8; p++) begin
      bad[p]  = egress_bad[p];
      lost[p] = board.lost_packets[p];
      zero[p] = zero_tail_bad[p];
    end
  endtask

  // --------------------------------------------------------------------------
  // Workload and rates
  // --------------------------------------------------------------------------

  // Window after a backlog built with egress held
  task automatic backlog_window(int min_bytes, int max_bytes, output longint entries,
                                output longint packets);
    sender.min_bytes = min_bytes;
    sender.max_bytes = max_bytes;
    ready_mode       = READY_LOW;
    sender.enable    = 1'b1;
    fill_ports(4000);
    measure_window(entries, packets);
  endtask

  task automatic test_workload();
    longint entries;
    longint packets;
    sender.defaults();
    sender.long_percent = 0;
    sender.long_bytes   = 256;
    sender.burst_units  = 4;
    sender.flow_count   = 48;

    // Each port holds about SATISFIED_LEVEL entries when egress is released,
    // and the line refills them at 0.6 entries per core_clk cycle with
    // packets of 20 to 96 bytes. Packets of 20 to 24 bytes come at about 0.9
    // entries per cycle, which with the backlog keeps egress busy for the
    // whole window. Long packets come only in the sustained part, because
    // a packet whose tail is still on the line holds egress on its port.
    backlog_window(20, 24, entries, packets);
    $display("FIGURE egress_entries_per_kcycle %0d", entries);
    if (entries < 1000)
      fail($sformatf("egress_entries_per_kcycle %0d is below 1000", entries));
    backlog_window(20, 96, entries, packets);
    $display("spi4rx_tb: %0d entries in the window with packets of 20 to 96 bytes", entries);

    // Sustained full-rate traffic
    sender.long_percent = 10;
    wait_core(4000);
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    wait_core(2000);
    ready_mode    = READY_HIGH;
    wait_core(1500);
  endtask

  task automatic test_lookup_rate();
    longint entries;
    longint packets;
    drops_allowed = 1'b1;
    sender.defaults();
    sender.flow_count = 48;
    backlog_window(4, 12, entries, packets);
    $display("FIGURE lookups_per_kcycle %0d", packets);
    if (packets < 1000)
      fail($sformatf("lookups_per_kcycle %0d is below 1000", packets));
    wait_core(1500);

    // Load halving. Channel 1 is loaded close to the limit, then channel 0
    // past it, then both compete for new flows.
    drain();
    sender.defaults();
    sender.min_bytes   = 1;
    sender.max_bytes   = 4;
    load_channel(32'h0000_0002, 1, 3990);
    load_channel(32'h0000_0001, 0, 4096);
    if (flows.load[0] > 2100) fail("model load counts not halved");
    register_write(REG_CHANNEL_ENABLE, 32'h0000_0003);
    sender.min_bytes = 16;
    sender.max_bytes = 16;
    sender.enable    = 1'b1;
    wait_core(400);
    drain();
    register_write(REG_CHANNEL_ENABLE, CHANNEL_ENABLE_RESET);

    halving_order();
  endtask

  // Sends packets of one short flow with one channel enabled until its load
  // count reaches the target, or has been halved on the way.
  task automatic load_channel(logic [31:0] enable, int channel, int target);
    int previous;
    register_write(REG_CHANNEL_ENABLE, enable);
    previous      = flows.load[channel];
    sender.enable = 1'b1;
    while (flows.load[channel] < target - 60 && flows.load[channel] >= previous) begin
      previous = flows.load[channel];
      wait_core(8);
    end
    drain();
    while (flows.load[channel] < target && flows.load[channel] >= previous) begin
      previous = flows.load[channel];
      sender.random_bytes(3, data_scratch);
      sender.script_packet(channel % 8, data_scratch);
      wait_script();
      wait_core(40);
    end
    drain();
    $display("spi4rx_tb: channel %0d load count %0d", channel, flows.load[channel]);
  endtask

  // --------------------------------------------------------------------------
  // Packet lengths and burst placement
  // --------------------------------------------------------------------------

  // Four bursts in a group
  task automatic script_short_bursts(int lane);
    byte unsigned data[$];
    sender.align(lane);
    for (int k = 0; k < 4; k++) begin
      int port;
      int size;
      port = (lane + k) % 8;
      size = 1 + (lane + k) % 2;
      sender.random_bytes(size, data);
      sender.script_burst(port, 1'b1, data);
      sender.close_eops = (size == 1) ? EOPS_ONE : EOPS_TWO;
    end
    sender.script_close(sender.take_close());
  endtask

  // A packet whose last burst comes after a long idle gap. With egress open
  // on it, every other port waits, so the gap is kept short of the watchdog.
  task automatic script_trailing_burst(int port, int first_bytes, int last_bytes, int gap);
    byte unsigned data[$];
    sender.random_bytes(first_bytes, data);
    sender.script_burst(port, 1'b1, data);
    sender.push_idle(gap * 8);
    sender.random_bytes(last_bytes, data);
    sender.script_burst(port, 1'b0, data);
    sender.script_close((last_bytes % 2 == 1) ? EOPS_ONE : EOPS_TWO);
    wait_script();
  endtask

  task automatic test_packets();
    byte unsigned data[$];

    // Lengths 1 to 33 on every port
    drops_allowed = 1'b1;
    sender.defaults();
    for (int size = 1; size <= 33; size++) sender.size_list.push_back(size);
    foreach (sender.port_packets[p]) sender.port_packets[p] = 33;
    sender.random_burst_words = 6;
    sender.idle_percent       = 15;
    sender.idle_max           = 3;
    sender.training_percent   = 2;
    sender.enable             = 1'b1;
    while (!sender.packets_done()) wait_spi(16);
    drain();

    // Short bursts at every lane
    for (int lane = 0; lane < 8; lane++) script_short_bursts(lane);
    wait_script();

    // Training inside packets
    for (int port = 0; port < 8; port++) begin
      sender.random_bytes(7 + 2 * port, data);
      sender.script_burst(port, 1'b1, data);
      sender.push_training(1 + port % 2);
      sender.random_bytes(12 + port, data);
      sender.script_burst(port, 1'b0, data);
      sender.push_training();
      sender.random_bytes(5, data);
      sender.script_burst(port, 1'b0, data);
      sender.script_close(EOPS_ONE);
    end
    wait_script();
    drain();

    // Trailing bursts after idle
    script_trailing_burst(5, 40, 9, 150);
    script_trailing_burst(2, 6, 11, 120);
    script_trailing_burst(7, 32, 2, 150);
    script_trailing_burst(0, 16, 16, 100);
    drain();

    // Mixed lengths with back-pressure
    sender.defaults();
    sender.min_bytes          = 1;
    sender.max_bytes          = 120;
    sender.long_percent       = 10;
    sender.long_bytes         = 400;
    sender.random_burst_words = 12;
    sender.idle_percent       = 10;
    sender.training_percent   = 2;
    sender.enable             = 1'b1;
    ready_mode                = READY_RANDOM;
    ready_percent             = 70;
    wait_core(2500);
    sender.random_burst_words = 0;
    sender.burst_units        = 3;
    wait_core(2000);
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure and overflow
  // --------------------------------------------------------------------------

  // Satisfied well below the FIFO size leaves room for the status round trip
  localparam logic [31:0] LEVELS_MARGIN = 32'h0000_1808;

  task automatic test_backpressure();
    register_write(REG_LEVELS, LEVELS_MARGIN);
    drops_allowed = 1'b1;
    sender.defaults();
    sender.min_bytes          = 1;
    sender.max_bytes          = 200;
    sender.long_percent       = 5;
    sender.long_bytes         = 600;
    sender.random_burst_words = 12;
    sender.idle_percent       = 5;
    sender.training_percent   = 1;
    sender.abort_percent      = 3;
    sender.flow_count         = 32;
    sender.enable             = 1'b1;

    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    wait_core(2500);

    sender.random_burst_words = 0;
    ready_mode    = READY_RUNS;
    ready_run_max = 300;
    wait_core(2500);

    sender.random_burst_words = 8;
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    wait_core(2500);
  endtask

  task automatic test_xfifo_overflow();
    longint      bad_before[8];
    longint      lost_before[8];
    longint      zero_before[8];
    longint      bad_after[8];
    longint      lost_after[8];
    longint      zero_after[8];
    longint      touched;
    logic [31:0] drops;
    logic [31:0] value;

    // Flood ignoring stat_fifo
    snapshot(bad_before, lost_before, zero_before);
    drops_allowed = 1'b1;
    sender.defaults();
    sender.size_list    = '{2, 8, 8, 2, 8};
    sender.respect_mask = 8'h00;
    foreach (board.uncertain[p]) board.uncertain[p] = 1'b1;
    forced_seen   = 1'b0;
    sender.enable = 1'b1;
    wait_spi(1000);
    sender.finishing = 1'b1;
    while (!sender.idle()) wait_spi(4);
    sender.enable = 1'b0;
    wait_spi(60);
    foreach (board.uncertain[p]) board.uncertain[p] = 1'b0;
    drain();
    snapshot(bad_after, lost_after, zero_after);

    register_read(REG_XFIFO_DROPS, drops);
    touched = 0;
    for (int p = 0; p < 8; p++)
      touched += bad_after[p] - bad_before[p] + lost_after[p] - lost_before[p];
    $display("spi4rx_tb: %0d groups dropped, %0d packets ended bad or lost", drops, touched);
    // A dropped group holding only a closing control word touches no packet,
    // which the lower bound allows for at the start and end of the flood.
    if (drops == 0) fail("no group was dropped at the crossing FIFO");
    if (touched * 2 + 4 < longint'(drops) || touched > 5 * longint'(drops))
      fail($sformatf("%0d dropped groups against %0d bad or lost packets", drops, touched));
    if (!forced_seen) fail("stat_fifo never forced to satisfied while the crossing FIFO filled");
    if (receiver.sync_losses.high != 0) fail("sync lost during crossing FIFO overflow");
    register_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS shows the receiver out of sync after the overflow");
    xfifo_restart(drops, spi_cycle);

    // Same packets, status respected
    sender.defaults();
    sender.size_list = '{2, 8, 8, 2, 8};
    sender.enable    = 1'b1;
    wait_spi(800);
    drain();
    check_register(REG_XFIFO_DROPS);

    flood_with_code_errors();
  endtask

  // Three one-entry packets on ports 0 to 2, each whole within the group
  function automatic void push_flood_group(int number);
    sender.align(0);
    for (int port = 0; port < 3; port++) begin
      sender.push_control(control_word(1'b1, (port == 0) ? EOPS_NONE : EOPS_TWO, 1'b1,
                                       8'(port)));
      sender.push_data(16'(number * 3 + port));
    end
    sender.push_control(idle_word(EOPS_TWO));
    sender.push_idle();
  endfunction

  // A dropped flood group loses exactly one packet of each of ports 0 to 2,
  // and a group whose wrong DIP-4 code ends no packet is never passed, so
  // XFIFO_DROPS must equal the packets lost on each port. Before each flood
  // port 7 has a packet that spans two groups ended by a new SOP whose burst
  // is empty, which leaves no packet open anywhere. That SOP takes every
  // lane, twice, with floods of two lengths.
  task automatic flood_with_code_errors();
    byte unsigned data[$];
    longint       bad_before[8];
    longint       lost_before[8];
    longint       zero_before[8];
    longint       bad_after[8];
    longint       lost_after[8];
    longint       zero_after[8];
    logic [31:0]  drops;
    int           number;

    register_write(REG_XFIFO_DROPS, 32'h0);
    snapshot(bad_before, lost_before, zero_before);

    for (int p = 0; p < 3; p++) board.uncertain[p] = 1'b1;
    number = 0;
    for (int round = 0; round < 16; round++) begin
      int lane;
      lane = round % 8;

      // Packet closed by an empty burst
      sender.push_idle(80);
      sender.align((lane == 0) ? 3 : lane - 1);
      sender.random_bytes((lane == 0) ? 8 : 16, data);
      sender.script_burst(7, 1'b1, data);
      sender.push_control(control_word(1'b1, EOPS_NONE, 1'b1, 8'd7));
      sender.push_control(idle_word(EOPS_ABORT));
      sender.push_idle(16);

      // Flood, then a code error
      repeat (20 + round / 8) push_flood_group(number++);
      sender.align(0);
      sender.push_idle(3);
      sender.push_control(idle_word(EOPS_NONE), 16'h0001);
      sender.push_idle(4);
    end
    wait_script();
    wait_spi(60);
    for (int p = 0; p < 3; p++) board.uncertain[p] = 1'b0;
    drain();
    snapshot(bad_after, lost_after, zero_after);

    register_read(REG_XFIFO_DROPS, drops);
    $display("spi4rx_tb: %0d groups dropped, %0d %0d %0d packets lost on ports 0 to 2", drops,
             lost_after[0] - lost_before[0], lost_after[1] - lost_before[1],
             lost_after[2] - lost_before[2]);
    for (int p = 0; p < 3; p++)
      if (lost_after[p] - lost_before[p] != longint'(drops) || bad_after[p] != bad_before[p])
        fail($sformatf("port %0d lost %0d packets and ended %0d bad with %0d groups dropped", p,
                       lost_after[p] - lost_before[p], bad_after[p] - bad_before[p], drops));
    if (drops == 0) fail("no flood group was dropped");
    xfifo_restart(drops, spi_cycle);
  endtask

  task automatic test_fifo_overflow();
    localparam int OPEN_PORT = 1;
    localparam int FULL_PORT = 5;
    byte unsigned data[$];
    longint       bad_before[8];
    longint       lost_before[8];
    longint       zero_before[8];
    longint       bad_after[8];
    longint       lost_after[8];
    longint       zero_after[8];
    longint       dropped;
    int           waited;

    // Packet open at egress
    snapshot(bad_before, lost_before, zero_before);
    sender.defaults();
    sender.random_bytes(64, data);
    sender.script_burst(OPEN_PORT, 1'b1, data);
    sender.script_close(EOPS_NONE);
    // The packer may hold the last full entry until it knows whether that
    // entry ends the packet.
    waited = 0;
    while (!(egress_open && egress_port == OPEN_PORT && egress_bytes.size() >= 48)) begin
      wait_core(4);
      if (++waited > 500) fail("open packet never reached egress");
    end
    wait_core(50);

    // One port overfills its FIFO
    sender.port_mask       = (8'h1 << FULL_PORT) | 8'h0C;
    sender.respect_mask    = 8'h0C;
    sender.port_packets[2] = 3;
    sender.port_packets[3] = 3;
    sender.min_bytes       = 50;
    sender.max_bytes       = 100;
    board.uncertain[FULL_PORT] = 1'b1;
    sender.enable = 1'b1;
    wait_spi(1200);
    if (!egress_open || egress_port != OPEN_PORT) fail("egress left the open packet early");

    pause_traffic();
    sender.random_bytes(20, data);
    sender.script_burst(OPEN_PORT, 1'b0, data);
    sender.script_close(EOPS_TWO);
    wait_script();
    drain();
    board.uncertain[FULL_PORT] = 1'b0;
    snapshot(bad_after, lost_after, zero_after);

    dropped = bad_after[FULL_PORT] - bad_before[FULL_PORT] +
              lost_after[FULL_PORT] - lost_before[FULL_PORT];
    $display("spi4rx_tb: port %0d lost data in %0d packets (%0d whole)", FULL_PORT, dropped,
             lost_after[FULL_PORT] - lost_before[FULL_PORT]);
    if (dropped == 0) fail("port FIFO never overflowed");
    if (zero_after[FULL_PORT] - zero_before[FULL_PORT] != bad_after[FULL_PORT] - bad_before[FULL_PORT])
      fail("a packet cut at the port FIFO did not end with a zero-byte entry");
    for (int p = 0; p < 8; p++)
      if (p != FULL_PORT && (bad_after[p] != bad_before[p] || lost_after[p] != lost_before[p]))
        fail($sformatf("port %0d affected by the overflow of port %0d", p, FULL_PORT));
    dropped_low[FULL_PORT]  += dropped;
    dropped_high[FULL_PORT] += dropped;
    check_counters();

    // Long back-pressure, status respected
    register_write(REG_LEVELS, LEVELS_MARGIN);
    sender.defaults();
    sender.min_bytes = 20;
    sender.max_bytes = 200;
    ready_mode       = READY_LOW;
    sender.enable    = 1'b1;
    wait_core(4000);
    if (!egr_valid) fail("egr_valid low with whole packets held and egr_ready low");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_core(1000);
    drain();

    overflow_every_port();
  endtask

  // Every port loses data with egress held, so that each DROPPED counter is
  // nonzero when one of them is cleared.
  task automatic overflow_every_port();
    longint bad_before[8];
    longint lost_before[8];
    longint zero_before[8];
    longint bad_after[8];
    longint lost_after[8];
    longint zero_after[8];
    longint dropped;

    snapshot(bad_before, lost_before, zero_before);
    sender.defaults();
    sender.respect_mask = 8'h00;
    sender.min_bytes    = 50;
    sender.max_bytes    = 100;
    foreach (board.uncertain[p]) board.uncertain[p] = 1'b1;
    ready_mode    = READY_LOW;
    sender.enable = 1'b1;
    wait_spi(1500);
    drain();
    foreach (board.uncertain[p]) board.uncertain[p] = 1'b0;
    snapshot(bad_after, lost_after, zero_after);

    for (int p = 0; p < 8; p++) begin
      dropped = bad_after[p] - bad_before[p] + lost_after[p] - lost_before[p];
      if (dropped == 0) fail($sformatf("port %0d FIFO never overflowed", p));
      dropped_low[p]  += dropped;
      dropped_high[p] += dropped;
    end
    check_counters();

    // One counter cleared
    register_write(REG_DROPPED + 8'd3, 32'h0);
    check_counters();
    register_write(REG_DROPPED + 8'd6, 32'h0);
    check_counters();
  endtask

