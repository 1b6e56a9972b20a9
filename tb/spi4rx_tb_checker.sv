// ============================================================================
// spi4rx_tb_checker.sv    egress, status and pass-through checks
// ============================================================================

  // --------------------------------------------------------------------------
  // Egress ready
  // --------------------------------------------------------------------------

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_RUNS} ready_mode_t;

  ready_mode_t  ready_mode     = READY_HIGH;
  int           ready_percent  = 50;
  int           ready_run_max  = 100;
  int           ready_run_left = 0;
  bit           ready_level    = 1'b1;
  real          ready_low_time = 0.0;
  random_stream ready_random;

  function automatic void drive_ready();
    logic ready;
    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_LOW:    ready = 1'b0;
      READY_RANDOM: ready = ready_random.chance(ready_percent);
      default: begin
        if (ready_run_left <= 0) begin
          ready_level    = !ready_level;
          ready_run_left = ready_random.range(1, ready_run_max);
        end
        ready_run_left--;
        ready = ready_level;
      end
    endcase
    egr_ready = ready;
    if (!ready) ready_low_time = now();
  endfunction

  // --------------------------------------------------------------------------
  // Egress checks
  // --------------------------------------------------------------------------

  bit           egress_open         = 1'b0;
  int           egress_port         = 0;
  logic [3:0]   egress_chan         = '0;
  longint       egress_sop_cycle    = 0;
  bit           egress_timed        = 1'b0;
  int           egress_entries      = 0;
  int           last_sop_port       = 7;
  byte unsigned egress_bytes[$];

  bit           previous_stall      = 1'b0;
  logic [127:0] previous_data       = '0;
  logic [4:0]   previous_bytes      = '0;
  logic [10:0]  previous_flags      = '0;
  int           ready_high_run      = 0;

  longint       entries_accepted    = 0;
  longint       packets_accepted    = 0;
  real          last_accept_time    = 0.0;
  real          status_change_time  = 0.0;
  bit           levels_write_active = 1'b0;

  // Counts since the last clear
  longint       egress_packets[8];
  longint       egress_bad[8];
  longint       zero_tail_bad[8];
  real          eop_times[8][$];
  longint       dropped_low[8];
  longint       dropped_high[8];

  // Lookup time before the SOP transfer
  localparam int LOOKUP_SPAN        = 64;
  localparam int LOOKUP_IDLE        = 5;
  localparam int LOOKUP_IDLE_SINGLE = 6;

  // Channel log for flow tests
  bit           channel_log_enable  = 1'b0;
  bit           lookup_exact        = 1'b0;
  logic [3:0]   log_channel[$];
  int           log_port[$];
  lookup_kind_t log_kind[$];
  longint       log_cycle[$];

  // Figure window
  int           measure_state       = 0;
  longint       measure_start       = 0;
  longint       measure_entries     = 0;
  longint       measure_packets     = 0;

  function automatic void egress_core_reset();
    egress_open         = 1'b0;
    previous_stall      = 1'b0;
    ready_high_run      = 0;
    last_sop_port       = 7;
    for (int p = 0; p < 8; p++) begin
      egress_packets[p] = 0;
      egress_bad[p]     = 0;
      zero_tail_bad[p]  = 0;
      dropped_low[p]    = 0;
      dropped_high[p]   = 0;
      eop_times[p].delete();
    end
  endfunction

  // Every port backlogged
  function automatic bit backlogged();
    for (int p = 0; p < 8; p++) if (board.fill(p) < 24) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint core_cycle_at(real time_ns);
    return core_cycle - longint'((now() - time_ns) / core_period) - 2;
  endfunction

  function automatic longint spi_cycle_at(real time_ns);
    return spi_cycle - longint'((now() - time_ns) / SPI_PERIOD) - 2;
  endfunction

  function automatic void finish_egress_packet(bit error, int last_bytes);
    expected_packet packet;
    logic [3:0]     channel;
    bit             ambiguous;
    longint         early;
    longint         late;

    packet = board.match(egress_port, egress_bytes, error);
    if (packet == null) begin
      fail(board.reason);
      return;
    end

    // The lookup time is bounded from egress only after egr_ready has been
    // high for the whole span. A test that sends into an idle block knows it
    // exactly.
    late  = egress_sop_cycle - 1;
    early = egress_timed ? egress_sop_cycle - LOOKUP_SPAN : core_cycle_at(packet.first_time);
    if (early > late) early = late;
    if (lookup_exact) begin
      if (!egress_timed)
        fail($sformatf("port %0d packet %0d: exact lookup time asked with egr_ready low",
                       egress_port, packet.id));
      late  = egress_sop_cycle - ((egress_entries == 1) ? LOOKUP_IDLE_SINGLE : LOOKUP_IDLE);
      early = late;
    end
    channel = flows.lookup(egress_bytes, early, late, ambiguous);
    if (ambiguous)
      fail($sformatf("port %0d packet %0d: lookup too near FLOW_TIMEOUT to predict",
                     egress_port, packet.id));
    if (channel != egress_chan)
      fail($sformatf("port %0d packet %0d: egr_chan %0d, expected %0d (lookup kind %s)",
                     egress_port, packet.id, egress_chan, channel, flows.last_kind.name()));

    if (channel_log_enable) begin
      log_channel.push_back(channel);
      log_port.push_back(egress_port);
      log_kind.push_back(flows.last_kind);
      log_cycle.push_back(egress_sop_cycle);
    end

    egress_packets[egress_port]++;
    if (error) egress_bad[egress_port]++;
    if (error && last_bytes == 0) zero_tail_bad[egress_port]++;
    eop_times[egress_port].push_back(now());
    packets_accepted++;
    egress_open         = 1'b0;
  endfunction

  function automatic void accept_entry();
    longint edge_cycle;
    edge_cycle = core_cycle + 1;
    if (edge_cycle - core_rise_cycle < 518)
      fail($sformatf("entry left egress %0d core_clk cycles after core_rst_n rose",
                     edge_cycle - core_rise_cycle));
    entries_accepted++;
    last_accept_time   = now();
    status_change_time = now();

    if (!egress_open) begin
      if (!egr_sop) fail($sformatf("port %0d entry without egr_sop outside a packet", egr_port));
      // The first packets of the window were chosen while egress was held,
      // so the order is judged from the 16th cycle, once the hold, skid and
      // output stages have been refilled after the release.
      if (measure_state == 2 && edge_cycle - measure_start >= 16 && backlogged() &&
          int'(egr_port) != (last_sop_port + 1) % 8)
        fail($sformatf("port %0d served after port %0d with every port backlogged", egr_port,
                       last_sop_port));
      last_sop_port = int'(egr_port);
      egress_open      = 1'b1;
      egress_port      = int'(egr_port);
      egress_chan      = egr_chan;
      egress_sop_cycle = edge_cycle;
      egress_timed     = ready_high_run >= LOOKUP_SPAN;
      egress_entries   = 0;
      egress_bytes.delete();
    end else begin
      if (egr_sop)
        fail($sformatf("port %0d egr_sop inside an open packet", egr_port));
      if (int'(egr_port) != egress_port)
        fail($sformatf("egress moved from port %0d to port %0d inside a packet",
                       egress_port, egr_port));
      if (egr_chan != egress_chan)
        fail($sformatf("port %0d egr_chan changed from %0d to %0d inside a packet",
                       egress_port, egress_chan, egr_chan));
    end

    egress_entries++;
    for (int i = 0; i < int'(egr_bytes); i++) egress_bytes.push_back(egr_data[127 - 8*i -: 8]);
    if (egr_bytes != 0) board.entries_out[egress_port]++;

    if (measure_state == 1) begin
      measure_state = 2;
      measure_start = edge_cycle;
    end
    if (measure_state == 2) begin
      if (edge_cycle - measure_start < 1000) begin
        measure_entries++;
        if (egr_sop) measure_packets++;
      end
    end

    if (egr_eop) finish_egress_packet(egr_err, int'(egr_bytes));
  endfunction

  function automatic void check_entry_format();
    if (egr_bytes > 5'd16)
      fail($sformatf("port %0d egr_bytes %0d", egr_port, egr_bytes));
    else if (egr_bytes != 5'd16 && (egr_data << (8 * int'(egr_bytes))) != '0)
      fail($sformatf("port %0d unused bytes not zero with egr_bytes %0d", egr_port, egr_bytes));
    if (egr_err && !egr_eop)
      fail($sformatf("port %0d egr_err without egr_eop", egr_port));
    if (egr_bytes == 0 && !(egr_eop && egr_err))
      fail($sformatf("port %0d egr_bytes 0 without egr_eop and egr_err", egr_port));
    if (!egr_eop && egr_bytes != 5'd16)
      fail($sformatf("port %0d entry before the last holds %0d bytes", egr_port, egr_bytes));
  endfunction

  function automatic void sample_egress();
    logic [10:0] flags;
    if (!core_rst_n) begin
      if (egr_valid) fail("egr_valid high during core reset");
      previous_stall = 1'b0;
      return;
    end
    if ($isunknown({egr_valid, egr_data, egr_bytes, egr_sop, egr_eop, egr_err, egr_chan,
                    egr_port}))
      fail("egress output undefined");

    flags = {egr_valid, egr_sop, egr_eop, egr_err, egr_chan, egr_port};
    if (previous_stall) begin
      if (!egr_valid)
        fail("egr_valid fell while egr_ready was low");
      else if (egr_data != previous_data || egr_bytes != previous_bytes || flags != previous_flags)
        fail("egress outputs changed while egr_ready was low");
    end
    ready_high_run = egr_ready ? ready_high_run + 1 : 0;
    if (egr_valid) check_entry_format();

    previous_stall = egr_valid && !egr_ready;
    previous_data  = egr_data;
    previous_bytes = egr_bytes;
    previous_flags = flags;
    if (egr_valid && egr_ready) accept_entry();
  endfunction

  task automatic core_domain();
    forever begin
      @(posedge core_clk);
      core_cycle++;
      #(DRIVE_DELAY);
      drive_ready();
      #(core_period - DRIVE_DELAY - SAMPLE_GUARD);
      sample_egress();
    end
  endtask

  // --------------------------------------------------------------------------
  // Crossing FIFO drops
  // --------------------------------------------------------------------------

  // Packets below the entry rate can lose groups at the crossing FIFO while
  // the sender respects stat_fifo. A full FIFO also forces every port to
  // satisfied, so a group is taken as possibly dropped when a sample from
  // DROP_EARLIEST to DROP_LATEST cycles after it left the pins shows the
  // forced status.
  localparam int DROP_EARLIEST  = 2;
  localparam int DROP_LATEST    = 16;
  localparam int RECEIVE_WINDOW = 16 + DROP_LATEST;
  localparam int GROUP_PACKETS  = 4;

  bit     drops_allowed     = 1'b0;
  bit     traffic_group[longint];
  longint marked_through    = 0;
  longint drop_marks[$];
  longint spi_reset_cycles[$];
  longint xfifo_base        = 0;
  longint xfifo_low_since   = 0;
  longint xfifo_high_since  = 0;

  function automatic void note_traffic(bit traffic);
    longint group;
    if (traffic) traffic_group[spi_cycle] = 1'b1;
    while (traffic_group.first(group) && group < spi_cycle - DROP_LATEST - 4)
      traffic_group.delete(group);
    board.forget_groups(spi_cycle - DROP_LATEST - 4);
  endfunction

  function automatic void mark_drops();
    longint first;
    longint last;
    first = spi_cycle - DROP_LATEST;
    last  = spi_cycle - DROP_EARLIEST;
    if (first <= marked_through) first = marked_through + 1;
    for (longint group = first; group <= last; group++) begin
      board.mark_group(group);
      if (traffic_group.exists(group)) drop_marks.push_back(group);
    end
    if (last > marked_through) marked_through = last;
  endfunction

  // A register clear or a core reset restarts the count. Drops of the
  // groups just before it may still be counted after it.
  function automatic void xfifo_restart(longint count, longint since);
    xfifo_base       = count;
    xfifo_low_since  = spi_cycle + 1;
    xfifo_high_since = since - RECEIVE_WINDOW;
  endfunction

  // Each packet cut by a drop needs a counted group, and a group holds data
  // words of four packets at most. Drops just before an spi reset may go
  // uncounted. Every group that may have been dropped can count.
  function automatic void xfifo_bounds(output longint low, output longint high);
    longint cuts;
    high = xfifo_base;
    foreach (drop_marks[i]) if (drop_marks[i] >= xfifo_high_since) high++;
    cuts = 0;
    foreach (board.drop_cuts[i]) begin
      bit counted;
      counted = board.drop_cuts[i] >= xfifo_low_since;
      foreach (spi_reset_cycles[r])
        if (board.drop_cuts[i] >= spi_reset_cycles[r] - RECEIVE_WINDOW &&
            board.drop_cuts[i] <= spi_reset_cycles[r])
          counted = 1'b0;
      if (counted) cuts++;
    end
    low = xfifo_base + (cuts + GROUP_PACKETS - 1) / GROUP_PACKETS;
  endfunction

  // --------------------------------------------------------------------------
  // FIFO status checks
  // --------------------------------------------------------------------------

  // The reset codes show from the third spi_rx_clk edge after spi_rst_n
  // asserts and the fourth after core_rst_n asserts. A sample is taken just
  // before an edge, so these bounds pick the first sample after that edge.
  localparam real STATUS_BOUND     = 17.0 * SPI_PERIOD;
  localparam real STATUS_QUIET     = 48.0 * SPI_PERIOD;
  localparam real SPI_RESET_SHOWN  = 3.0 * SPI_PERIOD - SAMPLE_GUARD;
  localparam real CORE_RESET_SHOWN = 4.0 * SPI_PERIOD - SAMPLE_GUARD;
  localparam real CORE_RELEASE     = 3.0 * SPI_PERIOD;

  logic [15:0]  status_sample     = '0;
  longint       sync_changes_seen = 0;
  real          sync_change_time  = 0.0;
  longint       status_checks     = 0;
  bit           forced_seen       = 1'b0;

  // Last sample with a port's count at SATISFIED_LEVEL or above. The count
  // includes entries still on their way, so it is never below F.
  real          full_time[8];

  // Entries may sit outside the port FIFO on their way to egress, so a fill
  // is known only within a range unless egress has been idle with egr_ready
  // high.
  function automatic void check_settled_status(logic [15:0] value);
    int  staged;
    int  high;
    int  low;
    logic [1:0] code;
    staged = (now() - ready_low_time > STATUS_BOUND && !egress_open) ? 0 : 16;
    for (int p = 0; p < 8; p++) begin
      if (!board.clean(p)) continue;
      high = board.fill(p);
      low  = (high > staged) ? high - staged : 0;
      code = value[2*p +: 2];
      // A clean port holds only closed packets, so any entry in it makes
      // the port eligible.
      if (code < status_code(low, low > 0, shadow.levels()) ||
          code > status_code(high, high > 0, shadow.levels()))
        fail($sformatf("port %0d stat_fifo %02b with %0d to %0d entries, LEVELS %08h", p, code,
                       low, high, shadow.levels()));
    end
    status_checks++;
  endfunction

  function automatic void sample_status();
    logic [15:0] value;
    value         = stat_fifo;
    status_sample = value;
    sender.sample(value);
    for (int p = 0; p < 8; p++)
      if (board.fill(p) >= int'(shadow.levels()[14:8])) full_time[p] = now();
    if (receiver.sync_changes != sync_changes_seen) begin
      sync_changes_seen = receiver.sync_changes;
      sync_change_time  = now();
    end

    if (!spi_rst_n) begin
      if (now() - spi_fall_time > SPI_RESET_SHOWN && value != 16'hFFFF)
        fail($sformatf("stat_fifo %04h during spi reset", value));
      return;
    end
    if ($isunknown(value)) fail("stat_fifo undefined");
    if (drops_allowed && core_rst_n && value == 16'hAAAA) mark_drops();
    if (now() - sync_change_time <= STATUS_BOUND) return;
    if (!receiver.in_sync) begin
      if (value != 16'hFFFF) fail($sformatf("stat_fifo %04h while out of sync", value));
      return;
    end
    if (!core_rst_n) begin
      if (now() - core_fall_time > CORE_RESET_SHOWN && value != 16'hAAAA)
        fail($sformatf("stat_fifo %04h during core reset", value));
      return;
    end
    if (now() - core_rise_time <= STATUS_BOUND + CORE_RELEASE) return;
    for (int p = 0; p < 8; p++)
      if (value[2*p +: 2] == STAT_NO_SYNC)
        fail($sformatf("port %0d stat_fifo 11 %0.0f spi_rx_clk cycles after the sync change", p,
                       (now() - sync_change_time) / SPI_PERIOD));

    // Forced satisfied seen
    if (value == 16'hAAAA)
      for (int p = 0; p < 8; p++)
        if (now() - full_time[p] > STATUS_BOUND) forced_seen = 1'b1;

    // A write takes effect somewhere between reg_req and reg_ack.
    if (levels_write_active || now() - status_change_time <= STATUS_BOUND) return;
    if (now() - last_activity_time <= STATUS_QUIET) return;
    check_settled_status(value);
  endfunction

  // --------------------------------------------------------------------------
  // Pass-through checks
  // --------------------------------------------------------------------------

  logic [143:0] pt_history[3];
  random_stream pt_random;
  longint       line_fall_cycle  = 0;
  longint       line_rise_cycle  = 0;
  longint       pt_checks        = 0;

  function automatic void drive_pt();
    logic [143:0] value;
    value = {pt_random.next(), pt_random.next(), 16'(pt_random.next())};
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = value;
    pt_in         = value;
  endfunction

  function automatic void sample_pt();
    if (!line_rst_n) begin
      if (pt_out != '0) fail("pt_out not 0 during line reset");
      return;
    end
    if ($isunknown(pt_out)) fail("pt_out undefined");
    if (line_cycle <= line_rise_cycle + 4) begin
      if (pt_out != '0 && pt_out != pt_history[2]) fail("pt_out wrong while refilling after line reset");
    end else if (pt_out != pt_history[2]) begin
      fail($sformatf("pt_out %036h, expected %036h", pt_out, pt_history[2]));
    end
    pt_checks++;
  endfunction

  task automatic line_domain();
    forever begin
      @(posedge line_clk);
      line_cycle++;
      #(DRIVE_DELAY);
      drive_pt();
      #(LINE_PERIOD - DRIVE_DELAY - SAMPLE_GUARD);
      sample_pt();
    end
  endtask
