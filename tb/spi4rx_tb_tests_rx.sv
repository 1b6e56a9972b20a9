// ============================================================================
// spi4rx_tb_tests_rx.sv    receive error and flow balancer tests
// ============================================================================

  // --------------------------------------------------------------------------
  // Receive errors
  // --------------------------------------------------------------------------

  task automatic resume_traffic(int cycles);
    sender.abandon_all();
    sender.enable = 1'b1;
    wait_core(cycles);
  endtask

  task automatic script_protocol_errors();
    byte unsigned data[$];

    // Burst address of 8
    sender.push_control(control_word(1'b1, sender.take_close(), 1'b1, 8'd8));
    for (int i = 0; i < 4; i++) sender.push_data(sender.random.next_word());
    sender.script_close(EOPS_NONE);
    sender.push_control(control_word(1'b1, EOPS_NONE, 1'b0, 8'hFE));
    sender.push_data(sender.random.next_word());
    sender.script_close(EOPS_NONE);

    // SOP on open port
    sender.random_bytes(20, data);
    sender.script_burst(2, 1'b1, data);
    sender.random_bytes(10, data);
    sender.script_burst(2, 1'b1, data);
    sender.script_close(EOPS_TWO);

    // Continuation without a packet
    sender.random_bytes(8, data);
    sender.script_burst(4, 1'b0, data);
    sender.script_close(EOPS_NONE);

    // Data with no burst
    sender.push_idle();
    repeat (5) sender.push_data(sender.random.next_word());
    sender.push_idle();
    repeat (2) sender.push_data(sender.random.next_word());
    sender.push_idle();

    // EOP on empty burst
    sender.random_bytes(20, data);
    sender.script_burst(5, 1'b1, data);
    sender.push_control(control_word(1'b1, EOPS_NONE, 1'b0, 8'd5));
    sender.script_close(EOPS_TWO);

    // EOP without burst, idle SOP
    sender.push_idle();
    sender.push_control(idle_word(EOPS_TWO));
    sender.push_control(control_word(1'b0, EOPS_NONE, 1'b1, 8'd0));

    // Two errors, one count
    sender.push_idle();
    sender.push_control(control_word(1'b1, EOPS_ONE, 1'b1, 8'd9));
    repeat (2) sender.push_data(sender.random.next_word());
    sender.script_close(EOPS_NONE);
    sender.random_bytes(10, data);
    sender.script_burst(1, 1'b1, data);
    sender.push_control(control_word(1'b1, EOPS_NONE, 1'b0, 8'd1));
    sender.push_control(control_word(1'b0, EOPS_ONE, 1'b1, 8'd0));
    sender.push_idle();
  endtask

  // Each case follows an idle word, which for a case at lane 0 is the last
  // word of the previous group.
  task automatic script_after_idle();
    byte unsigned data[$];
    for (int lane = 0; lane < 8; lane++) begin
      int port;
      port = (lane + 3) % 8;

      // EOP with no burst
      sender.align((lane + 7) % 8);
      sender.push_idle();
      sender.push_control(idle_word(EOPS_TWO));

      // Stray data to the end of the group, then EOP with no burst
      sender.align(lane);
      sender.push_idle();
      repeat (7 - lane) sender.push_data(sender.random.next_word());
      if (lane % 2 == 0) begin
        sender.push_control(idle_word(EOPS_ONE));
      end else begin
        sender.random_bytes(4, data);
        sender.push_control(control_word(1'b1, EOPS_ONE, 1'b1, 8'(port)));
        for (int i = 0; i < 4; i += 2) sender.push_data({data[i], data[i + 1]});
        sender.script_close(EOPS_TWO);
      end

      // Data with no burst
      sender.align((lane + 7) % 8);
      sender.push_idle();
      repeat (3) sender.push_data(sender.random.next_word());
      sender.push_idle();

      // Continuation without a packet
      sender.align((lane + 7) % 8);
      sender.push_idle();
      sender.random_bytes(6, data);
      sender.script_burst(port, 1'b0, data);
      sender.script_close(EOPS_TWO);

      // Whole packet
      sender.align((lane + 7) % 8);
      sender.push_idle();
      sender.random_bytes(9 + lane, data);
      sender.script_burst(port, 1'b1, data);
      sender.script_close((lane % 3 == 2) ? EOPS_ABORT :
                          (data.size() % 2 == 1) ? EOPS_ONE : EOPS_TWO);
    end
  endtask

  // A DIP-4 error or a loss of sync ends every open packet bad at once
  // (Interface, sections 2.3 and 2.4). With traffic paused after it and
  // egr_ready high, each packet that must leave has left egress within
  // ENDED_WITHIN core_clk cycles, without a later burst on its port. The
  // bound covers the 512 entries of the eight full port FIFOs at one entry
  // per cycle, with the 30-cycle write and the 12-cycle egress latency of
  // section 4.2, rounded up.
  localparam int ENDED_WITHIN = 1000;

  task automatic expect_ended(string where);
    ready_mode_t was;
    was        = ready_mode;
    ready_mode = READY_HIGH;
    wait_core(ENDED_WITHIN);
    for (int p = 0; p < 8; p++)
      if (board.strict_left(p) != 0)
        fail($sformatf("%s: port %0d has %0d packets that have not left egress %0d core_clk cycles after the error",
                       where, p, board.strict_left(p), ENDED_WITHIN));
    ready_mode = was;
  endtask

  task automatic test_errors();
    byte unsigned data[$];
    longint       losses;

    sender.defaults();
    sender.min_bytes     = 20;
    sender.max_bytes     = 120;
    sender.burst_units   = 3;
    sender.abort_percent = 5;
    sender.enable        = 1'b1;
    wait_core(1000);

    // Bad control word, each lane
    for (int lane = 0; lane < 8; lane++) begin
      pause_traffic();
      sender.align(lane);
      sender.random_bytes(20, data);
      sender.script_burst(lane, 1'b1, data, 16'h1 << (lane % 4));
      sender.script_close(EOPS_TWO);
      wait_script();
      expect_ended($sformatf("bad control word at lane %0d", lane));
      resume_traffic(300);
    end

    // Bad data word, each lane
    for (int lane = 0; lane < 8; lane++) begin
      pause_traffic();
      sender.align((lane + 7) % 8);
      sender.push_control(control_word(1'b1, sender.take_close(), 1'b1, 8'(lane)));
      for (int i = 0; i < 6; i++)
        sender.push_data(sender.random.next_word(), (i == 0) ? 16'h0100 << lane : 16'h0);
      sender.script_close(EOPS_TWO);
      wait_script();
      expect_ended($sformatf("bad data word at lane %0d", lane));
      resume_traffic(300);
    end

    // Corrupted address and abort
    pause_traffic();
    sender.random_bytes(20, data);
    sender.script_burst(3, 1'b1, data, 16'h0010);
    sender.script_close(EOPS_TWO);
    sender.random_bytes(37, data);
    sender.script_packet(6, data, 16, 1'b1);
    wait_script();
    expect_ended("corrupted address");
    resume_traffic(300);

    // Protocol error cases
    sender.finishing = 1'b1;
    while (!sender.idle()) wait_spi(4);
    pause_traffic();
    wait_spi(40);
    register_write(REG_PROTOCOL_ERRORS, 32'hFFFF_FFFF);
    script_protocol_errors();
    script_after_idle();
    wait_script();
    wait_spi(40);
    check_register(REG_PROTOCOL_ERRORS);
    sender.finishing = 1'b0;
    resume_traffic(500);

    // Sync loss and regain
    pause_traffic();
    repeat (3) sender.push_control(idle_word(sender.take_close()), 16'h0001);
    sender.push_idle();
    repeat (3) sender.push_control(idle_word(EOPS_NONE), 16'h0008);
    sender.push_idle();
    wait_script();
    losses = receiver.sync_losses.low;
    repeat (4) sender.push_control(idle_word(EOPS_NONE), 16'h0004);
    sender.push_idle(4);
    wait_script();
    if (receiver.sync_losses.low != losses + 1) fail("model sync losses not as scripted");
    expect_ended("loss of sync");
    wait_sync();
    resume_traffic(500);

    // Bad code before a last burst
    pause_traffic();
    sender.random_bytes(40, data);
    sender.script_burst(4, 1'b1, data);
    sender.random_bytes(20, data);
    sender.script_burst(4, 1'b0, data, 16'h0002);
    sender.script_close(EOPS_TWO);
    sender.push_idle(200 * 8);
    wait_script();
    expect_ended("bad code before a last burst");
    resume_traffic(1500);
  endtask

  // --------------------------------------------------------------------------
  // Flow balancer
  // --------------------------------------------------------------------------

  function automatic void clear_log();
    log_channel.delete();
    log_port.delete();
    log_kind.delete();
    log_cycle.delete();
    channel_log_enable = 1'b1;
  endfunction

  function automatic void random_tuple(output flow_key_t tuple);
    foreach (tuple[i]) tuple[i] = sender.random.next_byte();
    tuple[8] = 8'd6;
  endfunction

  // Packet bytes of a flow
  function automatic void flow_bytes(input flow_key_t tuple, input int size,
                                     output byte unsigned data[$]);
    sender.random_bytes(size, data);
    for (int i = 0; i < 24 && i < size; i++) begin
      if (i == 0)                data[i] = 8'h45;
      else if (i == 9)           data[i] = tuple[8];
      else if (i >= 12 && i < 20) data[i] = tuple[i - 12];
      else if (i >= 20)          data[i] = tuple[i - 11];
    end
  endfunction

  // Two keys in one bucket
  task automatic find_pair(output flow_key_t first, output flow_key_t second);
    flow_key_t   seen[int];
    flow_key_t   tuple;
    logic [31:0] crc;
    int          bucket;
    forever begin
      random_tuple(tuple);
      crc    = key_crc(tuple);
      bucket = int'(crc[8:0]);
      if (flows.valid[bucket]) continue;
      if (seen.exists(bucket)) begin
        if (key_crc(seen[bucket]) != crc) begin
          first  = seen[bucket];
          second = tuple;
          return;
        end
      end
      seen[bucket] = tuple;
    end
  endtask

  task automatic send_flow(int port, flow_key_t tuple, int size = 24);
    byte unsigned data[$];
    flow_bytes(tuple, size, data);
    sender.script_packet(port, data);
  endtask

  // One flow packet through egress
  task automatic flow_lookup(input int port, input flow_key_t tuple, output longint cycle,
                             output logic [3:0] channel, output lookup_kind_t kind,
                             input int size = 24);
    int waited;
    clear_log();
    send_flow(port, tuple, size);
    waited = 0;
    while (log_channel.size() == 0) begin
      wait_core(1);
      if (++waited > 2000) fail("flow packet never left egress");
    end
    cycle   = log_cycle[0];
    channel = log_channel[0];
    kind    = log_kind[0];
  endtask

  task automatic wait_log(int count);
    int waited;
    waited = 0;
    while (log_channel.size() < count) begin
      wait_core(4);
      if (++waited > 2000) fail($sformatf("only %0d of %0d flow packets left egress",
                                          log_channel.size(), count));
    end
  endtask

  // Backlog released at once
  task automatic release_backlog(int count);
    wait_script();
    wait_spi(60);
    clear_log();
    ready_mode = READY_HIGH;
    wait_log(count);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) wait_core(1);
  endtask

  // Pairs of packets of one flow go into an idle block, where the lookup time
  // is known exactly, so that the second lookup comes FLOW_TIMEOUT - 1,
  // FLOW_TIMEOUT or FLOW_TIMEOUT + 1 cycles after the first. The crossing
  // from spi_rx_clk moves a SOP by a cycle or so, so each second packet is
  // aimed from the delay of the one before, and pairs repeat until every age
  // has been seen twice. Every other pair starts with a single-entry packet
  // of a short key, whose lookup comes one cycle earlier.
  //
  // An error common to every idle lookup moves both lookups of a pair alike,
  // so only the extra cycle of a single-entry packet is checked here. No
  // register write can pin the offset either, because its core_clk cycle is
  // known only to lie between the rise of reg_req and that of reg_ack.
  localparam int TIMEOUT_EDGE = 300;

  task automatic timeout_edges();
    flow_key_t    flow;
    longint       sent;
    longint       first;
    longint       second;
    int           size;
    int           delay;
    int           age;
    int           aim;
    int           seen[3];
    int           pairs;
    logic [3:0]   channel;
    logic [3:0]   later;
    lookup_kind_t kind;

    register_write(REG_FLOW_TIMEOUT, 32'(TIMEOUT_EDGE));
    lookup_exact = 1'b1;
    seen         = '{0, 0, 0};
    pairs        = 0;
    delay        = 0;
    while (seen[0] < 2 || seen[1] < 2 || seen[2] < 2) begin
      if (++pairs > 60)
        fail($sformatf("FLOW_TIMEOUT edges seen %0d %0d %0d times in 60 pairs", seen[0],
                       seen[1], seen[2]));

      // Least seen age
      aim = 0;
      for (int i = 1; i < 3; i++) if (seen[i] < seen[aim]) aim = i;
      aim += TIMEOUT_EDGE - 1;

      size = (pairs % 2 == 0) ? 16 : 24;
      if (size > 16) fresh_flow(flow);
      else           short_flow(flow);
      wait_core(random.range(0, 5));
      sent = core_cycle;
      flow_lookup(pairs % 8, flow, first, channel, kind, size);
      first -= (size > 16) ? LOOKUP_IDLE : LOOKUP_IDLE_SINGLE;
      if (delay == 0) delay = int'(first - sent);
      wait_until_cycle(first + aim - delay);
      sent = core_cycle;
      flow_lookup(pairs % 8, flow, second, later, kind);
      second -= LOOKUP_IDLE;
      delay   = int'(second - sent);

      age = int'(second - first);
      if (age < TIMEOUT_EDGE && (kind != LOOKUP_SAME || later != channel))
        fail($sformatf("flow changed channel at an age of %0d cycles, FLOW_TIMEOUT %0d", age,
                       TIMEOUT_EDGE));
      if (age >= TIMEOUT_EDGE && kind != LOOKUP_NEW)
        fail($sformatf("flow kept its bucket at an age of %0d cycles, FLOW_TIMEOUT %0d", age,
                       TIMEOUT_EDGE));
      if (age >= TIMEOUT_EDGE - 1 && age <= TIMEOUT_EDGE + 1) seen[age - TIMEOUT_EDGE + 1]++;
      check_register(REG_NEW_FLOWS);
    end
    $display("spi4rx_tb: FLOW_TIMEOUT edges reached in %0d pairs", pairs);
    lookup_exact = 1'b0;
    register_write(REG_FLOW_TIMEOUT, FLOW_TIMEOUT_RESET);
  endtask

  task automatic test_flows();
    flow_key_t    flow;
    flow_key_t    owner;
    flow_key_t    other;
    longint       owner_cycle;
    longint       other_cycle;
    longint       start;
    longint       cycle;
    int           latency;
    logic [3:0]   channel;
    logic [3:0]   moved;
    logic [3:0]   shared_channel;
    lookup_kind_t kind;

    sender.defaults();
    ready_mode = READY_HIGH;

    // Lookup gaps of 1 to 5
    random_tuple(flow);
    for (int gap = 1; gap <= 5; gap++) begin
      ready_mode = READY_LOW;
      for (int port = 0; port < 8; port++) send_flow(port, flow, 16 * gap);
      release_backlog(8);
      for (int i = 1; i < 8; i++) begin
        if (log_cycle[i] - log_cycle[i - 1] != gap)
          fail($sformatf("flow packets %0d cycles apart at egress, expected %0d",
                         log_cycle[i] - log_cycle[i - 1], gap));
        if (log_channel[i] != log_channel[0] || log_kind[i] != LOOKUP_SAME)
          fail($sformatf("flow changed channel at a lookup gap of %0d cycles", gap));
      end
    end

    // Shared bucket, alternating keys
    find_pair(owner, other);
    register_write(REG_SHARED_BUCKETS, 32'h0);
    ready_mode = READY_LOW;
    for (int port = 0; port < 8; port++) send_flow(port, (port % 2 == 0) ? owner : other);
    release_backlog(8);
    if (log_kind[0] != LOOKUP_NEW || log_kind[1] != LOOKUP_SHARED)
      fail("second key of a bucket not taken as shared");
    for (int i = 2; i < 8; i++)
      if (log_channel[i] != log_channel[i % 2])
        fail("a key of a shared bucket changed channel");
    if (flows.shared_buckets != 1) fail("shared bucket not counted once");
    check_register(REG_SHARED_BUCKETS);
    check_register(REG_NEW_FLOWS);

    // Idle owner, then expiry
    register_write(REG_FLOW_TIMEOUT, 32'd1000);
    find_pair(owner, other);
    start = core_cycle;
    flow_lookup(0, owner, owner_cycle, channel, kind);
    latency = int'(owner_cycle - start);
    if (kind != LOOKUP_NEW) fail("owner of a fresh bucket not a new flow");
    wait_until_cycle(owner_cycle + 900 - latency);
    flow_lookup(1, other, other_cycle, shared_channel, kind);
    if (kind != LOOKUP_SHARED) fail("second key not shared 900 cycles after the owner");
    wait_until_cycle(other_cycle + 500 - latency);
    flow_lookup(2, other, cycle, moved, kind);
    if (kind != LOOKUP_SHARED || moved != shared_channel)
      fail("second key lost its channel after the owner went idle");
    wait_until_cycle(cycle + 1200 - latency);
    flow_lookup(3, owner, cycle, channel, kind);
    if (kind != LOOKUP_NEW) fail("bucket still active after FLOW_TIMEOUT");

    random_tuple(flow);
    flow_lookup(4, flow, cycle, channel, kind);
    wait_until_cycle(cycle + 600 - latency);
    flow_lookup(4, flow, cycle, moved, kind);
    if (kind != LOOKUP_SAME || moved != channel) fail("flow within FLOW_TIMEOUT changed channel");
    wait_until_cycle(cycle + 1300 - latency);
    flow_lookup(4, flow, cycle, moved, kind);
    if (kind != LOOKUP_NEW) fail("flow past FLOW_TIMEOUT not a new flow");
    register_write(REG_FLOW_TIMEOUT, FLOW_TIMEOUT_RESET);

    // Disabled channels
    random_tuple(flow);
    flow_lookup(5, flow, cycle, channel, kind);
    register_write(REG_CHANNEL_ENABLE, 32'h0000_FFFF & ~(32'h1 << channel));
    flow_lookup(5, flow, cycle, moved, kind);
    if (kind != LOOKUP_MOVED || moved == channel) fail("flow on a disabled channel did not move");
    flow_lookup(5, flow, cycle, channel, kind);
    if (kind != LOOKUP_SAME || moved != channel) fail("moved flow did not keep its new channel");
    find_pair(owner, other);
    flow_lookup(6, owner, cycle, channel, kind);
    flow_lookup(7, other, cycle, shared_channel, kind);
    register_write(REG_CHANNEL_ENABLE, shadow.channel_enable() & ~(16'h1 << shared_channel));
    flow_lookup(7, other, cycle, moved, kind);
    if (kind != LOOKUP_SHARED || moved == shared_channel)
      fail("shared key kept a disabled CRC channel");

    // Owner's channel disabled
    register_write(REG_CHANNEL_ENABLE, shadow.channel_enable() & ~(16'h1 << channel));
    flow_lookup(7, other, cycle, moved, kind);
    if (kind != LOOKUP_SHARED) fail("other key took a bucket whose channel was disabled");
    flow_lookup(6, owner, cycle, moved, kind);
    if (kind != LOOKUP_MOVED || moved == channel) fail("owner kept a disabled channel");

    // No or one channel enabled
    register_write(REG_CHANNEL_ENABLE, 32'h0);
    repeat (3) begin
      random_tuple(flow);
      flow_lookup(0, flow, cycle, channel, kind);
      if (channel != 4'd0) fail("new flow off channel 0 with CHANNEL_ENABLE 0");
    end
    register_write(REG_CHANNEL_ENABLE, 32'h0000_0100);
    repeat (3) begin
      random_tuple(flow);
      flow_lookup(3, flow, cycle, channel, kind);
      if (channel != 4'd8) fail("new flow off the only enabled channel");
    end
    register_write(REG_CHANNEL_ENABLE, CHANNEL_ENABLE_RESET);

    // Least-loaded over new flows
    ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      random_tuple(flow);
      send_flow(i % 8, flow, 16);
    end
    release_backlog(40);
    channel_log_enable = 1'b0;
    check_register(REG_NEW_FLOWS);
    check_register(REG_SHARED_BUCKETS);

    timeout_edges();
  endtask

  // --------------------------------------------------------------------------
  // Load halving
  // --------------------------------------------------------------------------

  function automatic void fresh_flow(output flow_key_t tuple);
    do random_tuple(tuple); while (flows.valid[int'(key_crc(tuple) & 32'h1FF)]);
  endfunction

  // Destination and ports of 0, so that a one-entry packet carries the
  // whole key
  function automatic void short_flow(output flow_key_t tuple);
    do begin
      random_tuple(tuple);
      for (int i = 4; i < 8; i++)  tuple[i] = 8'h00;
      for (int i = 9; i < 13; i++) tuple[i] = 8'h00;
    end while (flows.valid[int'(key_crc(tuple) & 32'h1FF)]);
  endfunction

  task automatic restart_loads();
    drain();
    core_slot();
    pulse_core_reset(200.0);
    wait_sweep();
  endtask

  task automatic set_load(int channel, int target);
    if (flows.load[channel] < target) load_channel(32'h1 << channel, channel, target);
  endtask

  task automatic new_flow_choices(logic [31:0] enable, int count);
    flow_key_t    flow;
    longint       cycle;
    logic [3:0]   channel;
    lookup_kind_t kind;
    register_write(REG_CHANNEL_ENABLE, enable);
    repeat (count) begin
      fresh_flow(flow);
      flow_lookup(0, flow, cycle, channel, kind);
      $display("spi4rx_tb: new flow on channel %0d with CHANNEL_ENABLE %04h", channel, enable);
    end
    channel_log_enable = 1'b0;
  endtask

  // Counts are set after a core reset so that the order of each pair after
  // a halving is known. Channel 12 halves first, with channels 5 and 6 at 3
  // and 2, which tie once halved. Channel 15 halves next, one lookup after
  // channel 3 counts from 9 to 10, with channels 2 and 10 at 10 and channels
  // 8, 9 and 12 at 0.
  task automatic halving_order();
    flow_key_t    three;
    flow_key_t    top;
    longint       cycle;
    logic [3:0]   channel;
    lookup_kind_t kind;

    sender.defaults();
    sender.min_bytes   = 1;
    sender.max_bytes   = 4;

    // Halving by a high channel
    restart_loads();
    set_load(5, 3);
    set_load(6, 2);
    set_load(12, 4096);
    new_flow_choices(32'h0000_0060, 2);
    new_flow_choices(32'h0000_1001, 3);

    // Halving right after another increment
    restart_loads();
    set_load(2, 10);
    set_load(10, 10);
    set_load(3, 8);
    short_flow(three);
    register_write(REG_CHANNEL_ENABLE, 32'h0000_0008);
    flow_lookup(0, three, cycle, channel, kind);
    set_load(15, 4094);
    short_flow(top);
    register_write(REG_CHANNEL_ENABLE, 32'h0000_8000);
    flow_lookup(0, top, cycle, channel, kind);
    if (flows.load[3] != 9 || flows.load[15] != 4095)
      fail($sformatf("load counts %0d and %0d before the halving, expected 9 and 4095",
                     flows.load[3], flows.load[15]));

    register_write(REG_CHANNEL_ENABLE, 32'h0000_8008);
    ready_mode = READY_LOW;
    send_flow(2, three, 16);
    send_flow(2, top, 16);
    release_backlog(2);
    if (log_kind[0] != LOOKUP_SAME || log_kind[1] != LOOKUP_SAME)
      fail("flows of the halving lookups did not keep their channels");
    if (log_cycle[1] - log_cycle[0] != 1) fail("halving lookups not back to back");
    new_flow_choices(32'h0000_0204, 2);
    new_flow_choices(32'h0000_1400, 2);
    new_flow_choices(32'h0000_8100, 2);
    register_write(REG_CHANNEL_ENABLE, CHANNEL_ENABLE_RESET);
  endtask

