// ============================================================================
// spi4rx_tb_sender.sv    SPI-4.2 sender and receive-side driving
// ============================================================================

  // --------------------------------------------------------------------------
  // Traffic sender
  // --------------------------------------------------------------------------

  class traffic_sender;
    random_stream     random;
    dip4_encoder      encoder;

    // Settings
    bit               enable;
    bit               finishing;
    logic [7:0]       port_mask;
    logic [7:0]       respect_mask;
    int               port_packets[8];
    int               size_list[$];
    int               min_bytes;
    int               max_bytes;
    int               long_percent;
    int               long_bytes;
    int               burst_units;
    int               burst_bytes;
    int               size_step;
    int               random_burst_words;
    int               idle_percent;
    int               idle_max;
    int               training_percent;
    int               abort_percent;
    int               flow_count;
    int               reaction;

    // Sampled status, newest first
    logic [15:0]      samples[$];
    logic [1:0]       status[8];

    // Packets being sent
    byte unsigned     packet[8][$];
    int               offset[8];
    bit               open[8];
    bit               abort_end[8];
    int               started[8];
    int               port_pointer;
    bit               in_burst;
    int               burst_port;
    int               burst_left;
    logic [1:0]       close_eops;
    byte unsigned     flow_header[64][24];

    // Words not yet sent
    logic [15:0]      queue_value[$];
    bit               queue_control[$];
    logic [15:0]      queue_flip[$];
    longint           words_sent;

    function new(longint unsigned stream_seed);
      random  = new(stream_seed);
      encoder = new();
      foreach (flow_header[f, i]) flow_header[f][i] = random.next_byte();
      for (int f = 0; f < 64; f++) begin
        flow_header[f][0] = 8'h45;
        flow_header[f][9] = (f % 3 == 0) ? 8'd17 : (f % 3 == 1) ? 8'd6 : 8'd1;
      end
      words_sent   = 0;
      port_pointer = 7;
      foreach (status[p]) status[p] = STAT_NO_SYNC;
      defaults();
      abandon_all();
    endfunction

    function void defaults();
      enable             = 1'b0;
      finishing          = 1'b0;
      port_mask          = 8'hFF;
      respect_mask       = 8'hFF;
      size_list.delete();
      min_bytes          = 20;
      max_bytes          = 200;
      long_percent       = 0;
      long_bytes         = 1500;
      burst_units        = 4;
      burst_bytes        = 0;
      size_step          = 1;
      random_burst_words = 0;
      idle_percent       = 0;
      idle_max           = 4;
      training_percent   = 0;
      abort_percent      = 0;
      flow_count         = 0;
      reaction           = 2;
      foreach (port_packets[p]) port_packets[p] = -1;
      foreach (started[p]) started[p] = 0;
    endfunction

    function void abandon_all();
      foreach (open[p]) begin
        open[p] = 1'b0;
        packet[p].delete();
        offset[p] = 0;
      end
      in_burst   = 1'b0;
      close_eops = EOPS_NONE;
    endfunction

    function void spi_reset();
      encoder.reset();
      queue_value.delete();
      queue_control.delete();
      queue_flip.delete();
      abandon_all();
    endfunction

    function bit idle();
      if (in_burst || queue_value.size() != 0) return 1'b0;
      foreach (open[p]) if (open[p]) return 1'b0;
      return 1'b1;
    endfunction

    function bit packets_done();
      foreach (port_packets[p]) if (port_mask[p] && port_packets[p] != 0) return 1'b0;
      return idle();
    endfunction

    // ------------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------------

    function void push_control(logic [15:0] value, logic [15:0] flip = 16'h0);
      queue_value.push_back(value);
      queue_control.push_back(1'b1);
      queue_flip.push_back(flip);
    endfunction

    function void push_data(logic [15:0] value, logic [15:0] flip = 16'h0);
      queue_value.push_back(value);
      queue_control.push_back(1'b0);
      queue_flip.push_back(flip);
    endfunction

    function logic [1:0] take_close();
      logic [1:0] eops;
      eops       = close_eops;
      close_eops = EOPS_NONE;
      return eops;
    endfunction

    function void push_idle(int count = 1);
      for (int i = 0; i < count; i++) push_control(idle_word(take_close()));
    endfunction

    function void push_training(int repeats = 1);
      if (close_eops != EOPS_NONE) push_idle();
      for (int r = 0; r < repeats; r++) begin
        for (int i = 0; i < 10; i++) push_control(CTL_TRAINING);
        for (int i = 0; i < 10; i++) push_data(DATA_TRAINING);
      end
    endfunction

    // Pad to a lane
    function void align(int lane);
      while ((words_sent + queue_value.size()) % 8 != lane) push_idle();
    endfunction

    // Codes are filled in as the words go out, so a flip corrupts the word on
    // the line after its DIP-4 code was computed over the intended value.
    function void next_word(output logic [15:0] value, output bit control);
      logic [15:0] flip;
      if (queue_value.size() == 0) begin
        if (respect_mask != 8'h00 && all_no_sync()) begin
          in_burst = 1'b0;
          push_training();
          abandon_all();
        end else if (enable) begin
          generate_word();
        end
      end
      if (queue_value.size() == 0) push_idle();
      value   = queue_value.pop_front();
      control = queue_control.pop_front();
      flip    = queue_flip.pop_front();
      if (control) begin
        value = encoder.control(value) ^ flip;
      end else begin
        encoder.data(value);
        value = value ^ flip;
      end
      words_sent++;
    endfunction

    // ------------------------------------------------------------------------
    // Traffic generation
    // ------------------------------------------------------------------------

    function bit all_no_sync();
      foreach (status[p]) if (status[p] != STAT_NO_SYNC) return 1'b0;
      return 1'b1;
    endfunction

    function bit stopped(int port);
      return respect_mask[port] && status[port][1];
    endfunction

    // The group that the block takes at edge e + reaction is the first one
    // built from the sample of edge e.
    function void sample(logic [15:0] value);
      samples.push_front(value);
      while (samples.size() > reaction) void'(samples.pop_back());
      foreach (status[p]) status[p] = samples[samples.size() - 1][2*p +: 2];
    endfunction

    function bit available(int port);
      if (!port_mask[port] || stopped(port)) return 1'b0;
      if (!open[port]) begin
        if (finishing || port_packets[port] == 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int choose_port();
      for (int step = 1; step <= 8; step++) begin
        int port;
        port = (port_pointer + step) % 8;
        if (available(port)) begin
          port_pointer = port;
          return port;
        end
      end
      return -1;
    endfunction

    function int packet_size(int port);
      if (size_list.size() != 0) return size_list[started[port] % size_list.size()];
      if (long_percent != 0 && random.chance(long_percent))
        return random.range(max_bytes, long_bytes);
      if (size_step > 1)
        return size_step * random.range((min_bytes + size_step - 1) / size_step,
                                        max_bytes / size_step);
      return random.range(min_bytes, max_bytes);
    endfunction

    function void new_packet(int port);
      int size;
      int flow;
      size = packet_size(port);
      flow = (flow_count != 0) ? random.range(0, flow_count - 1) : -1;
      packet[port].delete();
      for (int i = 0; i < size; i++) begin
        if (flow >= 0 && i < 24) packet[port].push_back(flow_header[flow][i]);
        else                     packet[port].push_back(random.next_byte());
      end
      if (flow < 0 && size > 9 && random.chance(50)) begin
        packet[port][0] = 8'h45;
        packet[port][9] = random.chance(50) ? 8'd6 : 8'd17;
      end
      offset[port]    = 0;
      open[port]      = 1'b1;
      abort_end[port] = abort_percent != 0 && random.chance(abort_percent);
      started[port]++;
      if (port_packets[port] > 0) port_packets[port]--;
    endfunction

    function int burst_size(int port);
      int remaining;
      int size;
      remaining = packet[port].size() - offset[port];
      if (burst_bytes != 0)             size = burst_bytes;
      else if (random_burst_words != 0) size = 2 * random.range(1, random_burst_words);
      else                              size = 16 * random.range(1, burst_units);
      if (size >= remaining) size = remaining;
      return size;
    endfunction

    function void start_next();
      int port;
      bit sop;
      if (idle_percent != 0 && random.chance(idle_percent)) begin
        push_idle(random.range(1, idle_max));
        return;
      end
      if (training_percent != 0 && random.chance(training_percent)) begin
        push_training();
        return;
      end
      port = choose_port();
      if (port < 0) begin
        push_idle();
        return;
      end
      sop = !open[port];
      if (sop) new_packet(port);
      in_burst   = 1'b1;
      burst_port = port;
      burst_left = burst_size(port);
      push_control(control_word(1'b1, take_close(), sop, 8'(port)));
    endfunction

    function void push_packet_word();
      int          port;
      int          count;
      byte unsigned first;
      byte unsigned second;
      port   = burst_port;
      count  = (packet[port].size() - offset[port] >= 2) ? 2 : 1;
      first  = packet[port][offset[port]];
      second = (count == 2) ? packet[port][offset[port] + 1] : random.next_byte();
      push_data({first, second});
      offset[port] += count;
      burst_left   -= count;
      if (offset[port] >= packet[port].size()) begin
        in_burst   = 1'b0;
        open[port] = 1'b0;
        close_eops = abort_end[port] ? EOPS_ABORT : (count == 1) ? EOPS_ONE : EOPS_TWO;
      end else if (burst_left <= 0) begin
        in_burst = 1'b0;
      end
    endfunction

    // A burst is cut at once when its port shows satisfied, and its packet
    // continues in a later burst.
    function void generate_word();
      if (in_burst && stopped(burst_port)) in_burst = 1'b0;
      if (in_burst) push_packet_word();
      else          start_next();
    endfunction

    // ------------------------------------------------------------------------
    // Scripted traffic, with the generator off
    // ------------------------------------------------------------------------

    function void random_bytes(int count, output byte unsigned data[$]);
      data.delete();
      for (int i = 0; i < count; i++) data.push_back(random.next_byte());
    endfunction

    function void script_burst(int port, bit sop, input byte unsigned data[$],
                               logic [15:0] control_flip = 16'h0);
      push_control(control_word(1'b1, take_close(), sop, 8'(port)), control_flip);
      for (int i = 0; i < data.size(); i += 2)
        push_data({data[i], (i + 1 < data.size()) ? data[i + 1] : random.next_byte()});
    endfunction

    function void script_close(logic [1:0] eops, logic [15:0] flip = 16'h0);
      close_eops = EOPS_NONE;
      push_control(idle_word(eops), flip);
    endfunction

    // Whole packet, then idle close
    function void script_packet(int port, input byte unsigned data[$], int burst_bytes = 64,
                                bit aborted = 1'b0);
      byte unsigned part[$];
      int           first;
      first = 0;
      do begin
        part.delete();
        for (int i = first; i < data.size() && i < first + burst_bytes; i++)
          part.push_back(data[i]);
        script_burst(port, first == 0, part);
        first += burst_bytes;
      end while (first < data.size());
      script_close(aborted ? EOPS_ABORT : (data.size() % 2 == 1) ? EOPS_ONE : EOPS_TWO);
    endfunction

    // First burst scripted, the rest left to the generator
    function void script_open(int port, input byte unsigned data[$], int first_bytes);
      byte unsigned part[$];
      for (int i = 0; i < first_bytes; i++) part.push_back(data[i]);
      script_burst(port, 1'b1, part);
      script_close(EOPS_NONE);
      packet[port]    = data;
      offset[port]    = first_bytes;
      open[port]      = 1'b1;
      abort_end[port] = 1'b0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Receive-side driving
  // --------------------------------------------------------------------------

  traffic_sender sender;
  real           last_activity_time = 0.0;

  // Every word on the line goes through the reference receiver as it is
  // driven, so expectations follow exactly what was sent.
  function automatic void drive_group();
    logic [127:0] data;
    logic [7:0]   control;
    bit           activity;
    bit           traffic;
    longint       errors;
    if (!spi_rst_n) begin
      phy_dat = '0;
      phy_ctl = '0;
      return;
    end
    receiver.cycle = spi_cycle;
    board.cycle    = spi_cycle;
    board.now      = $realtime;
    if (receiver.hold == HOLD_EDGE && spi_cycle >= core_rise_spi_cycle + 4)
      receiver.hold = HOLD_NONE;
    activity = 1'b0;
    traffic  = 1'b0;
    errors   = receiver.dip4_errors.high;
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] value;
      bit          is_control;
      sender.next_word(value, is_control);
      receiver.word(is_control, value);
      data[16*lane +: 16] = value;
      control[lane]       = is_control;
      if (!is_control ? value != DATA_TRAINING : (value[15] || value[14:13] != EOPS_NONE))
        activity = 1'b1;
      if (!is_control || value[15] || value[14:13] != EOPS_NONE) traffic = 1'b1;
    end
    // A wrong code can end packets, so its group may reach the crossing FIFO
    if (receiver.dip4_errors.high != errors) traffic = 1'b1;
    phy_dat = data;
    phy_ctl = control;
    if (activity) last_activity_time = $realtime;
    note_traffic(traffic);
  endfunction

  task automatic spi_domain();
    forever begin
      @(posedge spi_rx_clk);
      spi_cycle++;
      #(DRIVE_DELAY);
      drive_group();
      #(SPI_PERIOD - DRIVE_DELAY - SAMPLE_GUARD);
      sample_status();
    end
  endtask
