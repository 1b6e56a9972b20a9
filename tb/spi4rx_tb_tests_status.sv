// ============================================================================
// spi4rx_tb_tests_status.sv    entry-rate traffic paced by stat_fifo
// ============================================================================

  // --------------------------------------------------------------------------
  // Loss checks
  // --------------------------------------------------------------------------

  // Reads every DROPPED counter and XFIFO_DROPS, which must all be 0
  task automatic expect_no_drops(string phase);
    logic [31:0] value;
    string       text;
    bit          lost;
    text = "";
    lost = 1'b0;
    for (int p = 0; p < 8; p++) begin
      register_read(REG_DROPPED + 8'(p), value);
      text = {text, $sformatf(" %0d", value)};
      if (value != 0) lost = 1'b1;
    end
    register_read(REG_XFIFO_DROPS, value);
    if (value != 0) lost = 1'b1;
    $display("spi4rx_tb: %s: DROPPED%s, XFIFO_DROPS %0d, entries held by port%s", phase, text,
             value, fills());
    if (lost) fail($sformatf("%s: data lost at the entry rate", phase));
  endtask

  // Entry-rate traffic on the given ports
  function automatic void entry_rate_traffic(logic [7:0] ports, int min_bytes, int max_bytes,
                                             int size_step, int burst_bytes);
    sender.defaults();
    sender.port_mask   = ports;
    sender.min_bytes   = min_bytes;
    sender.max_bytes   = max_bytes;
    sender.size_step   = size_step;
    sender.burst_bytes = burst_bytes;
  endfunction

  // --------------------------------------------------------------------------
  // Egress held by an open packet
  // --------------------------------------------------------------------------

  // One port's packet stays open at egress while another port is sent full
  // rate until stat_fifo stops it.
  task automatic hold_phase(int open_port, int full_port, int min_bytes, int max_bytes,
                            int size_step, int burst_bytes);
    byte unsigned data[$];
    int           waited;
    string        phase;
    phase = $sformatf("port %0d held by port %0d, %0d to %0d bytes, bursts of %0d", full_port,
                      open_port, min_bytes, max_bytes, burst_bytes);

    // Open packet, then full rate on the other port right behind it
    sender.random_bytes(32, data);
    sender.script_burst(open_port, 1'b1, data);
    sender.script_close(EOPS_NONE);
    entry_rate_traffic(8'h1 << full_port, min_bytes, max_bytes, size_step, burst_bytes);
    sender.enable = 1'b1;
    waited = 0;
    while (!(egress_open && egress_port == open_port)) begin
      wait_core(1);
      if (++waited > 500) fail($sformatf("packet open on port %0d never reached egress",
                                         open_port));
    end

    // Held
    wait_spi(400);
    if (!egress_open || egress_port != open_port)
      fail($sformatf("egress left the open packet of port %0d", open_port));
    expect_no_drops(phase);

    // Open packet ended, full rate with egress moving
    pause_traffic();
    sender.random_bytes(20, data);
    sender.script_burst(open_port, 1'b0, data);
    sender.script_close(EOPS_TWO);
    sender.enable = 1'b1;
    wait_spi(500);
    drain();
    expect_no_drops(phase);
  endtask

  task automatic test_status_hold();
    ready_mode = READY_HIGH;
    hold_phase(0, 1, 48, 96, 16, 16);
    hold_phase(2, 5, 48, 96, 16, 32);
    hold_phase(4, 3, 48, 96, 16, 48);
    hold_phase(7, 6, 48, 96, 16, 64);
    hold_phase(5, 2, 20, 111, 1, 16);
    hold_phase(1, 0, 20, 111, 1, 32);
  endtask

  // --------------------------------------------------------------------------
  // Flow table sweep after a core reset
  // --------------------------------------------------------------------------

  task automatic test_status_sweep();
    int ports[4];
    ports      = '{6, 0, 3, 7};
    ready_mode = READY_HIGH;
    foreach (ports[i]) begin
      string phase;
      phase = $sformatf("port %0d during the sweep", ports[i]);
      drain();
      core_slot();
      pulse_core_reset();
      wait_spi(12);
      entry_rate_traffic(8'h1 << ports[i], 36, 111, 1, 16);
      sender.enable = 1'b1;

      // Nothing leaves until the sweep ends, so the port fills
      wait_core(300);
      expect_no_drops(phase);
      wait_sweep();
      wait_core(1000);
      drain();
      expect_no_drops(phase);
    end
  endtask

  // --------------------------------------------------------------------------
  // Random entry-rate traffic
  // --------------------------------------------------------------------------

  // Phases alternate between every port and a random few, so that long
  // packets hold egress while the other ports fill at up to the full rate.
  task automatic test_status_random();
    ready_mode = READY_HIGH;
    for (int phase = 0; phase < 8; phase++) begin
      sender.defaults();
      if (phase % 2 == 1)
        sender.port_mask = (8'h1 << random.range(0, 7)) | (8'h1 << random.range(0, 7)) |
                           (8'h1 << random.range(0, 7));
      sender.min_bytes    = 20;
      sender.max_bytes    = random.chance(50) ? 40 : 160;
      sender.long_percent = 8;
      sender.long_bytes   = 1500;
      sender.burst_units  = random.range(1, 4);
      sender.flow_count   = 32;
      sender.enable       = 1'b1;
      wait_core(1200);

      // Open packets closed before the ports change
      sender.finishing = 1'b1;
      while (!sender.idle()) wait_spi(4);
      expect_no_drops($sformatf("random traffic on ports %08b, %0d to %0d bytes", sender.port_mask,
                                sender.min_bytes, sender.max_bytes));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Satisfied level of 0 or 1
  // --------------------------------------------------------------------------

  localparam int CLOSE_BOUND = 2000;

  // No packet starts from here on, and every open packet must close within
  // CLOSE_BOUND spi_rx_clk cycles.
  task automatic close_open_packets(string phase);
    int waited;
    sender.finishing = 1'b1;
    sender.enable    = 1'b1;
    waited = 0;
    while (!sender.idle()) begin
      wait_spi(1);
      if (++waited > CLOSE_BOUND) begin
        string stuck;
        stuck = "";
        for (int p = 0; p < 8; p++)
          if (sender.open[p])
            stuck = {stuck, $sformatf(" %0d (stat_fifo %02b, %0d entries)", p,
                                      status_sample[2*p +: 2], board.fill(p))};
        fail($sformatf("%s: packets open %0d spi_rx_clk cycles after the last start, on port%s",
                       phase, CLOSE_BOUND, stuck));
      end
    end
    sender.enable    = 1'b0;
    sender.finishing = 1'b0;
  endtask

  // Egress drained, then the settled status checked at the current levels
  task automatic settle_levels(string phase);
    longint checks;
    drain(4000);
    checks = status_checks;
    wait_spi(40);
    if (status_checks == checks) fail($sformatf("%s: settled status never checked", phase));
    expect_no_drops(phase);
  endtask

  // The first entry of an open packet cannot leave on its own, so port 0
  // must not show satisfied with it alone.
  task automatic single_entry_status();
    byte unsigned data[$];
    logic [1:0]   code;
    string        phase;
    phase = "LEVELS 00000101, port 0 with one entry of an open packet";
    register_write(REG_LEVELS, 32'h0000_0101);
    sender.defaults();
    sender.port_mask   = 8'h01;
    sender.burst_bytes = 16;
    sender.random_bytes(64, data);
    sender.script_open(0, data, 16);
    wait_script();
    wait_spi(60);
    code = status_sample[1:0];
    close_open_packets(phase);
    if (code != STAT_HUNGRY)
      fail($sformatf("%s: stat_fifo %02b, expected 01", phase, code));
    settle_levels(phase);
    register_write(REG_LEVELS, LEVELS_RESET);
  endtask

  // Levels written while packets are open on the ports being served
  task automatic levels_with_open_packets(logic [31:0] levels);
    string phase;
    int    open_ports;
    phase = $sformatf("LEVELS %08h written with packets open", levels);
    sender.enable = 1'b1;
    wait_spi(150);
    open_ports = 0;
    foreach (sender.open[p]) if (sender.open[p]) open_ports++;
    if (open_ports < 2) fail($sformatf("%s: only %0d packets open", phase, open_ports));
    register_write(REG_LEVELS, levels);
    $display("spi4rx_tb: %s on %0d ports", phase, open_ports);
    wait_spi(500);
    close_open_packets(phase);
    settle_levels(phase);
  endtask

  task automatic test_status_low_levels();
    ready_mode = READY_HIGH;
    single_entry_status();

    // Six ports in turn, one 16-byte burst each
    entry_rate_traffic(8'hDB, 20, 111, 1, 16);
    levels_with_open_packets(32'h0000_0101);
    levels_with_open_packets(32'h0000_0000);
    levels_with_open_packets(LEVELS_RESET);
  endtask
