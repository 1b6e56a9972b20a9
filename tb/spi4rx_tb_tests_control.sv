// ============================================================================
// spi4rx_tb_tests_control.sv    register and reset tests
// ============================================================================

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [31:0] TIMEOUT_NEW = 32'h0001_FFFF;

  function automatic int count_between(int port, real from, real to);
    int count;
    count = 0;
    foreach (eop_times[port][i]) if (eop_times[port][i] > from && eop_times[port][i] < to) count++;
    return count;
  endfunction

  task automatic expect_status(int port, logic [1:0] code);
    while (now() < access_ack_time + STATUS_BOUND + SPI_PERIOD) wait_spi(1);
    if (status_sample[2*port +: 2] != code)
      fail($sformatf("port %0d stat_fifo %02b, expected %02b after LEVELS %08h", port,
                     status_sample[2*port +: 2], code, shadow.levels()));
  endtask

  // Counter clear while counting
  task automatic clear_while_counting();
    localparam real MARGIN = 8.0;
    logic [31:0] ignored;
    logic [31:0] value;
    bit          done;
    real         write_request;
    real         write_ack;
    int          low;
    int          high;
    sender.defaults();
    sender.port_mask = 8'h01;
    sender.min_bytes = 20;
    sender.max_bytes = 40;
    sender.enable    = 1'b1;
    wait_core(300);
    repeat (4) begin
      host_access(1'b1, REG_PACKETS, 32'h0, ignored, done);
      write_request = access_request_time;
      write_ack     = access_ack_time;
      wait_mgmt(register_random.range(2, 30));
      register_read(REG_PACKETS, value);
      low  = count_between(0, write_ack + MARGIN * core_period,
                           access_request_time - MARGIN * core_period);
      high = count_between(0, write_request - MARGIN * core_period,
                           access_ack_time + MARGIN * core_period);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("PACKETS[0] reads %0d after a clear while counting, expected %0d to %0d",
                       value, low, high));
    end
    drain();
    register_write(REG_PACKETS, 32'h0);
    check_register(REG_PACKETS);
  endtask

  // About 32 entries are held in port 0, so each level pair gives one code
  // for every fill from 16 to 32.
  task automatic levels_follow_status();
    byte unsigned data[$];
    ready_mode = READY_LOW;
    repeat (4) begin
      sender.random_bytes(120, data);
      sender.script_packet(0, data);
    end
    wait_script();
    wait_spi(80);
    register_write(REG_LEVELS, 32'h0000_0A05);
    expect_status(0, STAT_SATISFIED);
    register_write(REG_LEVELS, 32'h0000_2805);
    expect_status(0, STAT_HUNGRY);
    register_write(REG_LEVELS, 32'h0000_3228);
    expect_status(0, STAT_STARVING);
    register_write(REG_LEVELS, 32'h0000_0C28);
    expect_status(0, STAT_SATISFIED);
    expect_status(3, STAT_STARVING);
    register_write(REG_LEVELS, LEVELS_RESET);
    drain();
  endtask

  // The held address and data are scrambled during the reset. The register
  // must then hold the old value or the new one, nothing else.
  task automatic mgmt_reset_in_write(int offset, bit hold);
    logic [31:0] ignored;
    logic [31:0] value;
    bit          done;
    if (shadow.flow_timeout() != FLOW_TIMEOUT_RESET)
      register_write(REG_FLOW_TIMEOUT, FLOW_TIMEOUT_RESET);
    hold_request = hold;
    fork
      host_access(1'b1, REG_FLOW_TIMEOUT, TIMEOUT_NEW, ignored, done);
      begin
        wait (access_active);
        repeat (offset) @(posedge mgmt_clk);
        #(DRIVE_DELAY + 0.5);
        mgmt_reset_assert();
        mgmt_slot(DRIVE_DELAY + 1.0);
        if (!hold) begin
          reg_addr  = register_random.range(0, 255);
          reg_wdata = 32'(register_random.next());
          reg_write = register_random.chance(50);
        end
        repeat (4) @(posedge mgmt_clk);
        #(RESET_DELAY);
        mgmt_reset_release();
      end
    join
    hold_request = 1'b0;
    host_access(1'b0, REG_FLOW_TIMEOUT, 32'h0, value, done, 0.5);
    if (!done) fail("read in the first cycle after mgmt reset not served");
    if (value != shadow.flow_timeout()) begin
      if (value != TIMEOUT_NEW)
        fail($sformatf("FLOW_TIMEOUT %08h after an mgmt reset during its write", value));
      apply_write(REG_FLOW_TIMEOUT, TIMEOUT_NEW);
    end
    check_register(REG_CHANNEL_ENABLE);
    check_register(REG_LEVELS);
  endtask

  task automatic core_reset_around_accesses();
    logic [31:0] value;

    // Acknowledged before the reset
    register_write(REG_CHANNEL_ENABLE, 32'h0000_00F0);
    core_slot();
    pulse_core_reset(200.0);
    check_register(REG_CHANNEL_ENABLE);
    check_register(REG_STATUS);
    wait_sweep();

    // Raised during the reset
    fork
      begin
        core_slot();
        pulse_core_reset(400.0);
      end
      begin
        #(100.0);
        register_write(REG_CHANNEL_ENABLE, 32'h0000_0F0F);
      end
    join
    check_register(REG_CHANNEL_ENABLE);
    fork
      begin
        core_slot();
        pulse_core_reset(400.0);
      end
      begin
        #(60.0);
        check_register(REG_FLOW_TIMEOUT);
      end
    join
    wait_sweep();
    check_register(REG_STATUS);

    // STATUS out of sync
    fork
      begin
        spi_slot();
        pulse_spi_reset(1500.0);
      end
      begin
        #(400.0);
        register_read(REG_STATUS, value);
        if (value[0]) fail("STATUS shows sync during spi reset");
      end
    join
    wait_sync();
    wait_spi(30);
    check_register(REG_STATUS);
  endtask

  task automatic test_regs();
    logic [31:0] patterns[5];
    logic [7:0]  writable[3];
    logic [7:0]  unmapped[$];
    byte unsigned data[$];
    flow_key_t   owner;
    flow_key_t   other;
    int          latency;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    writable = '{REG_CHANNEL_ENABLE, REG_FLOW_TIMEOUT, REG_LEVELS};
    unmapped = '{8'h05, 8'h0F, 8'h2E, 8'h2F, 8'h30, 8'h7F, 8'h80, 8'hC3, 8'hFF};

    // Reset values
    check_configuration();
    check_counters();

    // Read-write registers
    foreach (writable[r]) begin
      foreach (patterns[i]) begin
        register_write(writable[r], patterns[i]);
        check_register(writable[r]);
      end
      register_write(writable[r], register_reset(writable[r]));
    end

    // Read-only and unmapped
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int address = 0; address < 256; address++)
      if (register_access(8'(address)) == ACCESS_NONE || address < 2)
        check_register(8'(address));
    foreach (unmapped[i]) register_write(unmapped[i], 32'hFFFF_FFFF);
    check_configuration();
    check_counters();

    // Counters, reads and clears
    sender.defaults();
    sender.abort_percent = 10;
    sender.flow_count    = 8;
    sender.enable        = 1'b1;
    wait_core(1500);
    pause_traffic();
    sender.push_control(idle_word(sender.take_close()), 16'h0002);
    sender.push_control(control_word(1'b0, EOPS_NONE, 1'b1, 8'h0));
    wait_script();
    find_pair(owner, other);
    send_flow(3, owner);
    send_flow(4, other);
    resume_traffic(500);
    drain();
    check_counters();
    check_counters();
    for (int address = REG_PACKETS; address <= REG_SHARED_BUCKETS; address++)
      if (register_access(8'(address)) == ACCESS_RC) register_write(8'(address), 32'h0000_1234);
    check_counters();

    clear_while_counting();
    levels_follow_status();

    // Request held after the acknowledge
    for (int hold = 0; hold <= 16; hold++) begin
      ack_hold = hold;
      register_write(REG_FLOW_TIMEOUT, 32'h0000_1000 + 32'(hold));
      check_register(REG_FLOW_TIMEOUT);
      check_register(REG_ID);
    end
    ack_hold = 0;

    // mgmt reset during a write
    register_write(REG_FLOW_TIMEOUT, FLOW_TIMEOUT_RESET);
    latency = int'((access_ack_time - access_request_time) / MGMT_PERIOD);
    for (int offset = 0; offset <= latency + 8; offset++) mgmt_reset_in_write(offset, 1'b0);
    mgmt_reset_in_write(1, 1'b1);

    core_reset_around_accesses();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic release_backlog_after_sweep();
    wait_script();
    wait_sweep();
    clear_log();
    ready_mode = READY_HIGH;
    wait_log(3);
  endtask

  task automatic test_reset_alone();
    int           order[3];
    byte unsigned data[$];
    logic [31:0]  value;
    logic [31:0]  levels[$];
    bit           done;
    int           waited;

    order = '{3, 5, 0};
    sender.defaults();
    sender.min_bytes   = 20;
    sender.max_bytes   = 300;
    sender.burst_units = 4;
    sender.flow_count  = 16;
    sender.enable      = 1'b1;
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    wait_core(800);

    // Core reset mid-burst. The sender carries on with the packet, which the
    // port must discard up to its next SOP.
    waited = 0;
    while (!(sender.in_burst && sender.burst_left >= 32)) begin
      wait_spi(1);
      if (++waited > 500) fail("no long burst to cut");
    end
    keep_sender_packets = 1'b1;
    core_slot();
    pulse_core_reset(200.0);
    keep_sender_packets = 1'b0;
    wait_sweep();
    wait_core(1500);

    // spi reset in traffic. The first group after it counts towards sync,
    // and the control word that completes the count opens a packet.
    spi_slot();
    spi_reset_assert();
    #(200.0);
    spi_slot();
    spi_reset_release();
    sender.push_idle(15);
    sender.random_bytes(40, data);
    sender.script_burst(6, 1'b1, data);
    sender.script_close(EOPS_TWO);
    wait_script();
    if (!receiver.in_sync) fail("model not in sync after 16 good control words");
    wait_core(1500);

    // spi reset with packets held open. Their bytes have all reached the
    // packer, so each ends bad with every byte.
    pause_traffic();
    wait_spi(60);
    spi_slot();
    pulse_spi_reset(200.0);
    resume_traffic(1000);

    // Sync loss during core reset
    core_slot();
    core_reset_assert();
    #(300.0);
    pause_traffic();
    repeat (4) sender.push_control(idle_word(sender.take_close()), 16'h0001);
    waited = 0;
    while (status_sample != 16'hFFFF) begin
      wait_spi(1);
      if (++waited > 40) fail("sync loss during core reset not shown on stat_fifo");
    end
    wait_sync();
    core_slot();
    core_reset_release();
    wait_sweep();
    resume_traffic(1000);

    // spi reset after even and odd status changes
    drain();
    for (int odd = 0; odd < 2; odd++) begin
      levels = odd ? '{32'h0000_3000, 32'h0000_0000, LEVELS_RESET}
                   : '{32'h0000_3000, LEVELS_RESET};
      foreach (levels[i]) begin
        register_write(REG_LEVELS, levels[i]);
        wait_spi(24);
      end
      spi_slot();
      pulse_spi_reset(100.0);
      wait_sync();
      wait_spi(24);
      if (status_sample != 16'h0000)
        fail($sformatf("stat_fifo %04h after an spi reset, expected every port starving",
                       status_sample));
    end

    // Line reset in traffic
    sender.enable = 1'b1;
    wait_core(300);
    line_slot();
    pulse_line_reset(100.0);
    wait_core(300);

    // mgmt reset during an access
    fork
      host_access(1'b0, REG_ID, 32'h0, value, done);
      begin
        wait (access_active);
        #(2 * MGMT_PERIOD);
        mgmt_slot();
        mgmt_reset_assert();
        #(200.0);
        mgmt_reset_release();
      end
    join
    host_access(1'b0, REG_LEVELS, 32'h0, value, done, 0.5);
    if (!done || value != shadow.levels()) fail("request right after mgmt reset not served");

    // Core reset with full FIFOs, then round robin from port 0
    ready_mode = READY_LOW;
    wait_core(1500);
    pause_traffic();
    core_slot();
    pulse_core_reset(300.0);
    wait_core(100);
    foreach (order[i]) begin
      sender.random_bytes(40, data);
      sender.script_packet(order[i], data);
    end
    release_backlog_after_sweep();
    if (log_port[0] != 0 || log_port[1] != 3 || log_port[2] != 5)
      fail($sformatf("ports served %0d %0d %0d after a core reset, expected 0 3 5", log_port[0],
                     log_port[1], log_port[2]));
    channel_log_enable = 1'b0;
    ready_mode = READY_RANDOM;
    resume_traffic(1500);
  endtask

  // Minimum-length resets, alone and together, are placed at a sweep of
  // offsets from the rise of a register request while traffic runs.
  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] ignored;
    bit          done;

    sender.defaults();
    sender.min_bytes     = 20;
    sender.max_bytes     = 150;
    sender.abort_percent = 3;
    sender.enable        = 1'b1;
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    wait_core(500);

    for (int step = 0; step < 24; step++) begin
      int  kind;
      real offset;
      kind   = step % 6;
      offset = 23.7 * real'(step) + real'(random.range(0, 999)) / 100.0;
      if (shadow.flow_timeout() != FLOW_TIMEOUT_RESET)
        register_write(REG_FLOW_TIMEOUT, FLOW_TIMEOUT_RESET);
      fork
        host_access(1'b1, REG_FLOW_TIMEOUT, TIMEOUT_NEW, ignored, done);
        begin
          wait (access_active);
          #(offset);
          case (kind)
            0: pulse_core_reset();
            1: pulse_spi_reset();
            2: pulse_line_reset();
            3: pulse_mgmt_reset();
            4: fork
                 pulse_core_reset();
                 pulse_spi_reset();
                 pulse_line_reset();
                 pulse_mgmt_reset();
               join
            default: fork
                 pulse_core_reset();
                 pulse_spi_reset();
               join
          endcase
        end
      join
      if (kind == 1 || kind >= 4) wait_sync();
      if (kind == 0 || kind >= 4) wait_sweep();
      register_read(REG_FLOW_TIMEOUT, value);
      if (value != shadow.flow_timeout()) begin
        if (done || value != TIMEOUT_NEW)
          fail($sformatf("FLOW_TIMEOUT %08h after a reset during its write", value));
        apply_write(REG_FLOW_TIMEOUT, TIMEOUT_NEW);
      end
      check_configuration();
      wait_core(300);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // Each test runs in its own process, which keeps each generated function
  // small enough to compile quickly. A run can name several tests, separated
  // by commas, which then follow each other in one simulation.
  event  start_test;
  bit    test_finished = 1'b0;
  string current_test  = "";

  initial forever begin @(start_test); if (current_test == "workload")       begin test_workload();       test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "lookup_rate")    begin test_lookup_rate();    test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "packets")        begin test_packets();        test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "errors")         begin test_errors();         test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "xfifo_overflow") begin test_xfifo_overflow(); test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "fifo_overflow")  begin test_fifo_overflow();  test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "backpressure")   begin test_backpressure();   test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "flows")          begin test_flows();          test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "regs")           begin test_regs();           test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "reset_alone")    begin test_reset_alone();    test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "reset_min")      begin test_reset_min();      test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "status_hold")    begin test_status_hold();    test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "status_sweep")   begin test_status_sweep();   test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "status_random")  begin test_status_random();  test_finished = 1'b1; end end
  initial forever begin @(start_test); if (current_test == "status_low_levels") begin test_status_low_levels(); test_finished = 1'b1; end end

  task automatic run_test();
    string known[$];
    string names[$];
    int    first;
    known = '{"workload", "lookup_rate", "packets", "errors", "xfifo_overflow", "fifo_overflow",
              "backpressure", "flows", "regs", "reset_alone", "reset_min", "status_hold",
              "status_sweep", "status_random", "status_low_levels"};

    // Test list
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[n]) begin
      bit found;
      found = 1'b0;
      foreach (known[i]) if (known[i] == names[n]) found = 1'b1;
      if (!found) fail($sformatf("unknown test %s", names[n]));
    end

    foreach (names[n]) begin
      // Loss counters cleared between tests
      if (n != 0) begin
        drain();
        check_counters();
        for (int p = 0; p < 8; p++) register_write(REG_DROPPED + 8'(p), 32'h0);
        register_write(REG_XFIFO_DROPS, 32'h0);
        sender.defaults();
        ready_mode    = READY_HIGH;
        drops_allowed = 1'b0;
      end
      current_test  = names[n];
      test_finished = 1'b0;
      ->start_test;
      wait (test_finished);
    end
  endtask
