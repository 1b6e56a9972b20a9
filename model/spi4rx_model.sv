// ============================================================================
// spi4rx_model.sv    reference model of the spi4rx receive interface
// ============================================================================

// Guarded, since the testbench includes it ahead of its own module
`ifndef SPI4RX_MODEL_SV
`define SPI4RX_MODEL_SV

package spi4rx_model_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_CHANNEL_ENABLE  = 8'h02;
  localparam logic [7:0] REG_FLOW_TIMEOUT    = 8'h03;
  localparam logic [7:0] REG_LEVELS          = 8'h04;
  localparam logic [7:0] REG_PACKETS         = 8'h10;
  localparam logic [7:0] REG_BAD_PACKETS     = 8'h18;
  localparam logic [7:0] REG_DROPPED         = 8'h20;
  localparam logic [7:0] REG_DIP4_ERRORS     = 8'h28;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h29;
  localparam logic [7:0] REG_XFIFO_DROPS     = 8'h2A;
  localparam logic [7:0] REG_SYNC_LOSSES     = 8'h2B;
  localparam logic [7:0] REG_NEW_FLOWS       = 8'h2C;
  localparam logic [7:0] REG_SHARED_BUCKETS  = 8'h2D;

  localparam logic [31:0] ID_VALUE             = 32'h5350_3432;
  localparam logic [31:0] CHANNEL_ENABLE_RESET = 32'h0000_FFFF;
  localparam logic [31:0] FLOW_TIMEOUT_RESET   = 32'h0010_0000;
  localparam logic [31:0] LEVELS_RESET         = 32'h0000_1410;

  typedef enum int {ACCESS_NONE, ACCESS_RO, ACCESS_RW, ACCESS_RC} access_t;

  function automatic access_t register_access(logic [7:0] address);
    if (address == REG_ID || address == REG_STATUS)                 return ACCESS_RO;
    if (address >= REG_CHANNEL_ENABLE && address <= REG_LEVELS)     return ACCESS_RW;
    if (address >= REG_PACKETS && address <= REG_SHARED_BUCKETS)    return ACCESS_RC;
    return ACCESS_NONE;
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_CHANNEL_ENABLE: return 32'h0000_FFFF;
      REG_FLOW_TIMEOUT:   return 32'hFFFF_FFFF;
      REG_LEVELS:         return 32'h0000_7F7F;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_CHANNEL_ENABLE: return CHANNEL_ENABLE_RESET;
      REG_FLOW_TIMEOUT:   return FLOW_TIMEOUT_RESET;
      REG_LEVELS:         return LEVELS_RESET;
      default:            return 32'h0;
    endcase
  endfunction

  // Register values
  class register_shadow;
    logic [31:0] value[256];

    function new();
      reset();
    endfunction

    function void reset();
      for (int address = 0; address < 256; address++)
        value[address] = register_reset(8'(address));
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      if (register_access(address) == ACCESS_RW)
        value[address] = data & register_mask(address);
    endfunction

    function logic [31:0] read(logic [7:0] address);
      return value[address];
    endfunction

    function logic [15:0] channel_enable();
      return value[REG_CHANNEL_ENABLE][15:0];
    endfunction

    function logic [31:0] flow_timeout();
      return value[REG_FLOW_TIMEOUT];
    endfunction

    function logic [31:0] levels();
      return value[REG_LEVELS];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // FIFO status
  // --------------------------------------------------------------------------

  localparam logic [1:0] STAT_STARVING  = 2'b00;
  localparam logic [1:0] STAT_HUNGRY    = 2'b01;
  localparam logic [1:0] STAT_SATISFIED = 2'b10;
  localparam logic [1:0] STAT_NO_SYNC   = 2'b11;

  // A port shows satisfied only while it is eligible: two entries or more,
  // or an entry that ends a packet.
  function automatic logic [1:0] status_code(int fill, bit whole, logic [31:0] levels);
    int hungry;
    int satisfied;
    hungry    = int'(levels[6:0]);
    satisfied = int'(levels[14:8]);
    if (fill >= satisfied && (fill >= 2 || whole)) return STAT_SATISFIED;
    if (fill >= hungry)    return STAT_HUNGRY;
    return STAT_STARVING;
  endfunction

  // --------------------------------------------------------------------------
  // Reproducible random numbers
  // --------------------------------------------------------------------------

  // The bench keeps its own generator (splitmix64), so that a run repeats
  // from its seed whatever reseeds the simulator's.
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'hD134_2543_DE82_EF95 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      longint unsigned span;
      if (high <= low) return low;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction

    function byte unsigned next_byte();
      return byte'(next() >> 24);
    endfunction

    function logic [15:0] next_word();
      return 16'(next() >> 20);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // SPI-4.2 words and DIP-4
  // --------------------------------------------------------------------------

  localparam logic [15:0] CTL_IDLE      = 16'h000F;
  localparam logic [15:0] CTL_TRAINING  = 16'h0FFF;
  localparam logic [15:0] DATA_TRAINING = 16'hF000;

  localparam logic [1:0] EOPS_NONE  = 2'b00;
  localparam logic [1:0] EOPS_ABORT = 2'b01;
  localparam logic [1:0] EOPS_TWO   = 2'b10;
  localparam logic [1:0] EOPS_ONE   = 2'b11;

  function automatic logic [15:0] control_word(bit payload, logic [1:0] eops, bit sop,
                                               logic [7:0] address);
    return {payload, eops, sop, address, 4'hF};
  endfunction

  function automatic logic [15:0] idle_word(logic [1:0] eops);
    return control_word(1'b0, eops, 1'b0, 8'h00);
  endfunction

  // A training control word is recognised by its fields, whatever its code
  function automatic bit is_training(logic [15:0] word);
    return word[15:4] == CTL_TRAINING[15:4];
  endfunction

  function automatic logic [15:0] dip4_step(logic [15:0] accumulator, logic [15:0] word);
    return {accumulator[14:0], accumulator[15]} ^ word;
  endfunction

  function automatic logic [3:0] dip4_fold(logic [15:0] a);
    return a[15:12] ^ a[11:8] ^ a[7:4] ^ a[3:0];
  endfunction

  // Fills in the code of each control word in sending order. Every data word
  // counts, training words included, and training control words are coded
  // like any other control word.
  class dip4_encoder;
    logic [15:0] accumulator;

    function new();
      reset();
    endfunction

    function void reset();
      accumulator = 16'h0;
    endfunction

    function void data(logic [15:0] word);
      accumulator = dip4_step(accumulator, word);
    endfunction

    function logic [15:0] control(logic [15:0] word);
      logic [15:0] coded;
      accumulator = dip4_step(accumulator, {word[15:4], 4'hF});
      coded       = {word[15:4], dip4_fold(accumulator)};
      accumulator = 16'h0;
      return coded;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Flow key and CRC-32
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc32_update(logic [31:0] crc, byte unsigned value);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (value[bit_index] ^ crc[31]) crc = (crc << 1) ^ 32'h04C1_1DB7;
      else                            crc = crc << 1;
    end
    return crc;
  endfunction

  typedef byte unsigned flow_key_t [13];

  function automatic byte unsigned byte_at(input byte unsigned data[$], int index);
    return (index < data.size()) ? data[index] : 8'h00;
  endfunction

  function automatic void flow_key(input byte unsigned data[$], output flow_key_t key);
    bit with_ports;
    with_ports = (byte_at(data, 9) == 8'd6 || byte_at(data, 9) == 8'd17) &&
                 byte_at(data, 0) == 8'h45;
    for (int i = 0; i < 4; i++) key[i]     = byte_at(data, 12 + i);
    for (int i = 0; i < 4; i++) key[4 + i] = byte_at(data, 16 + i);
    key[8] = byte_at(data, 9);
    for (int i = 0; i < 4; i++) key[9 + i] = with_ports ? byte_at(data, 20 + i) : 8'h00;
  endfunction

  function automatic logic [31:0] key_crc(input flow_key_t key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (key[i]) crc = crc32_update(crc, key[i]);
    return crc;
  endfunction

  function automatic logic [31:0] flow_crc(input byte unsigned data[$]);
    flow_key_t key;
    flow_key(data, key);
    return key_crc(key);
  endfunction

  // --------------------------------------------------------------------------
  // Flow table and channel choice
  // --------------------------------------------------------------------------

  typedef enum int {LOOKUP_NEW, LOOKUP_SAME, LOOKUP_MOVED, LOOKUP_SHARED} lookup_kind_t;

  // Lookup times are known only as a window [early, late] of core_clk
  // cycles, so each bucket keeps the window of its last lookup.
  class flow_model;
    bit           valid      [512];
    bit           shared_flag[512];
    logic [22:0]  tag        [512];
    logic [3:0]   channel    [512];
    longint       seen_early [512];
    longint       seen_late  [512];
    int           load       [16];
    logic [15:0]  channel_enable;
    logic [31:0]  timeout;
    longint       new_flows;
    longint       shared_buckets;
    longint       previous_early;
    lookup_kind_t last_kind;

    function new();
      new_flows      = 0;
      shared_buckets = 0;
      last_kind      = LOOKUP_NEW;
      reset();
    endfunction

    // Core reset
    function void reset();
      for (int i = 0; i < 512; i++) begin
        valid[i]       = 1'b0;
        shared_flag[i] = 1'b0;
        tag[i]         = '0;
        channel[i]     = '0;
        seen_early[i]  = 0;
        seen_late[i]   = 0;
      end
      foreach (load[i]) load[i] = 0;
      channel_enable = CHANNEL_ENABLE_RESET[15:0];
      timeout        = FLOW_TIMEOUT_RESET;
      previous_early = 0;
    endfunction

    function logic [15:0] enabled();
      return (channel_enable == 16'h0) ? 16'h0001 : channel_enable;
    endfunction

    function logic [3:0] least_loaded();
      logic [15:0] mask;
      int          best;
      mask = enabled();
      best = -1;
      for (int c = 0; c < 16; c++)
        if (mask[c] && (best < 0 || load[c] < load[best])) best = c;
      return 4'(best);
    endfunction

    function logic [3:0] crc_channel(logic [3:0] start);
      logic [15:0] mask;
      mask = enabled();
      for (int step = 0; step < 16; step++)
        if (mask[4'(start + step)]) return 4'(start + step);
      return 4'd0;
    endfunction

    function void count_lookup(logic [3:0] chosen);
      if (load[chosen] == 4095)
        foreach (load[c]) load[c] = load[c] >> 1;
      load[chosen] = load[chosen] + 1;
    endfunction

    // Returns the channel of the packet. ambiguous is set when the window of
    // the lookup leaves open whether the bucket was still active.
    function logic [3:0] lookup(input byte unsigned data[$], longint early, longint late,
                                output bit ambiguous);
      logic [31:0] crc;
      int          bucket;
      logic [22:0] key_tag;
      longint      age_low;
      longint      age_high;
      bit          active;
      logic [3:0]  chosen;

      crc       = flow_crc(data);
      bucket    = int'(crc[8:0]);
      key_tag   = crc[31:9];
      ambiguous = 1'b0;

      // Lookups are made in order, so none precedes the one before it.
      if (early < previous_early) early = previous_early;
      if (late < early) late = early;
      previous_early = early;

      age_low  = early - seen_late[bucket];
      age_high = late - seen_early[bucket];
      if (age_low < 0) age_low = 0;
      active = valid[bucket] && age_high < longint'(timeout);
      if (valid[bucket] && age_low < longint'(timeout) && age_high >= longint'(timeout))
        ambiguous = 1'b1;

      if (!active) begin
        chosen              = least_loaded();
        valid[bucket]       = 1'b1;
        shared_flag[bucket] = 1'b0;
        tag[bucket]         = key_tag;
        channel[bucket]     = chosen;
        new_flows++;
        last_kind = LOOKUP_NEW;
      end else if (tag[bucket] == key_tag && enabled()[channel[bucket]]) begin
        chosen    = channel[bucket];
        last_kind = LOOKUP_SAME;
      end else if (tag[bucket] == key_tag) begin
        chosen          = least_loaded();
        channel[bucket] = chosen;
        new_flows++;
        last_kind = LOOKUP_MOVED;
      end else begin
        chosen = crc_channel(crc[12:9]);
        if (!shared_flag[bucket]) shared_buckets++;
        shared_flag[bucket] = 1'b1;
        last_kind = LOOKUP_SHARED;
      end

      seen_early[bucket] = early;
      seen_late[bucket]  = late;
      count_lookup(chosen);
      return chosen;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Event counters with bounds
  // --------------------------------------------------------------------------

  // Events near a reset may be lost or counted late, so each counter keeps
  // the lowest and highest value the register may hold.
  class event_counter;
    longint low;
    longint high;
    longint recent[$];

    function new();
      clear();
    endfunction

    function void clear();
      low  = 0;
      high = 0;
      recent.delete();
    endfunction

    function void add(longint cycle, bit certain);
      high++;
      if (!certain) return;
      low++;
      recent.push_back(cycle);
      while (recent.size() > 0 && recent[0] < cycle - 24) void'(recent.pop_front());
    endfunction

    function int recent_count(longint cycle, int window);
      int count;
      count = 0;
      foreach (recent[i]) if (recent[i] >= cycle - window) count++;
      return count;
    endfunction

    // spi reset
    function void forget_recent(longint cycle);
      low = low - recent_count(cycle, 20);
      if (low < 0) low = 0;
      recent.delete();
    endfunction

    // core reset
    function void core_reset(longint cycle);
      high = recent_count(cycle, 20);
      low  = 0;
      recent.delete();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Per-port packet expectations
  // --------------------------------------------------------------------------

  // How many bytes a bad packet must still carry: all of them, all but its
  // last data word, or any leading part.
  typedef enum int {RULE_EXACT, RULE_TAIL, RULE_PREFIX} end_rule_t;

  class expected_packet;
    int unsigned  id;
    int           port;
    byte unsigned data[$];
    bit           closed;
    bit           bad;
    end_rule_t    rule;
    bit           may_lose;
    bit           may_bad;
    bit           retired;
    int           entries;
    longint       last_cycle;
    real          first_time;

    // Crossing FIFO drop risk
    bit           drop_risk;
    bit           drop_whole;
    int           drop_keep;
    longint       drop_cycle;
    longint       last_group;

    function new(int unsigned number, int port_number, longint cycle, real now);
      id          = number;
      port        = port_number;
      closed      = 1'b0;
      bad         = 1'b0;
      rule        = RULE_EXACT;
      may_lose    = 1'b0;
      may_bad     = 1'b0;
      retired     = 1'b0;
      entries     = 0;
      last_cycle  = cycle;
      first_time  = now;
      drop_risk   = 1'b0;
      drop_whole  = 1'b0;
      drop_keep   = 0;
      drop_cycle  = 0;
      last_group  = -1;
    endfunction

    function void make_uncertain();
      may_lose = 1'b1;
      may_bad  = 1'b1;
      rule     = RULE_PREFIX;
    endfunction

    // A data word of this packet went out in a group that the crossing FIFO
    // may have dropped. The bytes sent ahead of that group must still arrive.
    function void mark_drop(int offset, longint group);
      if (!drop_risk || offset < drop_keep) drop_keep = offset;
      if (!drop_risk || group < drop_cycle) drop_cycle = group;
      if (offset == 0) drop_whole = 1'b1;
      drop_risk = 1'b1;
    endfunction

    function bit strict();
      return closed && !bad && !may_bad && !may_lose && !drop_risk;
    endfunction

    function bit skippable();
      return may_lose || drop_whole;
    endfunction

    // Lost or cut by a drop alone
    function bit cut_by_drop();
      return drop_risk && !may_lose && !may_bad;
    endfunction
  endclass

  // Packets with data words in one group, and the offset of each one's
  // first byte there
  class group_record;
    expected_packet packets[$];
    int             offsets[$];
  endclass

  class packet_scoreboard;
    expected_packet pending    [8][$];
    expected_packet open_packet[8];
    bit             uncertain  [8];
    longint         entries_in [8];
    longint         entries_out[8];
    longint         entries_lost[8];
    longint         lost_packets[8];
    int unsigned    next_id;
    longint         cycle;
    real            now;
    string          reason;
    group_record    groups[longint];
    longint         drop_cuts[$];

    function new();
      next_id = 1;
      cycle   = 0;
      now     = 0.0;
      reason  = "";
      for (int p = 0; p < 8; p++) begin
        open_packet[p]  = null;
        uncertain[p]    = 1'b0;
        entries_in[p]   = 0;
        entries_out[p]  = 0;
        entries_lost[p] = 0;
        lost_packets[p] = 0;
      end
    endfunction

    function void touch(expected_packet packet);
      packet.last_cycle = cycle;
      if (uncertain[packet.port]) packet.make_uncertain();
    endfunction

    function void count_entry(expected_packet packet);
      if (packet.retired) return;
      packet.entries++;
      entries_in[packet.port]++;
    endfunction

    function expected_packet start(int port);
      expected_packet packet;
      packet = new(next_id, port, cycle, now);
      next_id++;
      touch(packet);
      pending[port].push_back(packet);
      open_packet[port] = packet;
      return packet;
    endfunction

    // Records a data word of the port's open packet in the group it was
    // sent in. The word's bytes reach the packet later, behind those still
    // held back.
    function void note_group(int port, longint group, int held_bytes);
      expected_packet packet;
      packet = open_packet[port];
      if (packet == null || packet.last_group == group) return;
      packet.last_group = group;
      if (!groups.exists(group)) groups[group] = new();
      groups[group].packets.push_back(packet);
      groups[group].offsets.push_back(packet.data.size() + held_bytes);
    endfunction

    function void forget_groups(longint oldest);
      longint group;
      while (groups.first(group) && group < oldest) groups.delete(group);
    endfunction

    function void mark_group(longint group);
      group_record record;
      if (!groups.exists(group)) return;
      record = groups[group];
      foreach (record.packets[i])
        if (!record.packets[i].retired) record.packets[i].mark_drop(record.offsets[i], group);
    endfunction

    function void add_byte(int port, byte unsigned value);
      expected_packet packet;
      packet = open_packet[port];
      if (packet == null) return;
      if (packet.data.size() == 0) packet.first_time = now;
      packet.data.push_back(value);
      touch(packet);
      if (packet.data.size() % 16 == 0) count_entry(packet);
    endfunction

    function void finish(int port, bit bad, end_rule_t rule);
      expected_packet packet;
      packet = open_packet[port];
      if (packet == null) return;
      touch(packet);
      packet.closed = 1'b1;
      packet.bad    = bad;
      if (bad && packet.rule != RULE_PREFIX) packet.rule = rule;
      if (packet.data.size() % 16 != 0) count_entry(packet);
      // A bad packet that may carry no byte may also leave no entry.
      if (bad && (packet.data.size() == 0 || (rule == RULE_TAIL && packet.data.size() <= 2)))
        packet.may_lose = 1'b1;
      open_packet[port] = null;
    endfunction

    // Core reset: port FIFOs and the packer are cleared, so nothing received
    // before it leaves afterwards.
    function void core_reset();
      for (int p = 0; p < 8; p++) begin
        pending[p].delete();
        open_packet[p]  = null;
        entries_in[p]   = 0;
        entries_out[p]  = 0;
        entries_lost[p] = 0;
      end
      groups.delete();
    endfunction

    // spi reset: the crossing FIFO is lost with the receiver, so packets
    // active within the window may end bad or be lost. Open packets end bad,
    // with every byte when all of them have passed the crossing FIFO.
    function void spi_reset(longint window);
      for (int p = 0; p < 8; p++) begin
        foreach (pending[p][i]) begin
          expected_packet packet;
          packet = pending[p][i];
          if (!packet.closed) begin
            if (packet.last_cycle >= cycle - window) packet.make_uncertain();
            else if (packet.rule != RULE_PREFIX)     packet.rule = RULE_EXACT;
            if (packet.data.size() == 0) packet.may_lose = 1'b1;
            packet.closed = 1'b1;
            packet.bad    = 1'b1;
            if (packet.data.size() % 16 != 0) count_entry(packet);
          end else if (packet.last_cycle >= cycle - window) begin
            packet.make_uncertain();
          end
        end
        open_packet[p] = null;
      end
    endfunction

    function int fill(int port);
      return int'(entries_in[port] - entries_out[port] - entries_lost[port]);
    endfunction

    // FIFO fill known exactly
    function bit clean(int port);
      if (open_packet[port] != null) return 1'b0;
      foreach (pending[port][i]) if (!pending[port][i].strict()) return 1'b0;
      return 1'b1;
    endfunction

    function bit is_prefix(input byte unsigned got[$], input byte unsigned full[$]);
      if (got.size() > full.size()) return 1'b0;
      foreach (got[i]) if (got[i] != full[i]) return 1'b0;
      return 1'b1;
    endfunction

    function bit fits(expected_packet packet, input byte unsigned got[$], bit error);
      if (!error) return packet.closed && !packet.bad && got == packet.data;
      if (!packet.bad && !packet.may_bad) return 1'b0;
      case (packet.rule)
        RULE_EXACT: return got == packet.data;
        RULE_TAIL:  return is_prefix(got, packet.data) && got.size() + 2 >= packet.data.size();
        default:    return is_prefix(got, packet.data);
      endcase
    endfunction

    function bit fits_drop(expected_packet packet, input byte unsigned got[$], bit error);
      return packet.drop_risk && error && is_prefix(got, packet.data) &&
             got.size() >= packet.drop_keep;
    endfunction

    function void retire_lost(int port);
      expected_packet packet;
      packet = pending[port].pop_front();
      lost_packets[port]++;
      entries_lost[port] += packet.entries;
      packet.retired = 1'b1;
      if (packet.cut_by_drop()) drop_cuts.push_back(packet.drop_cycle);
      if (open_packet[port] == packet) open_packet[port] = null;
    endfunction

    // An arrival that fits an expectation that may be lost can equally be a
    // later one with the same bytes, up to the next one that must arrive, so
    // each of those may then be missing.
    function void share_match(int port, int first, input byte unsigned got[$], bit error);
      for (int k = first + 1; k < pending[port].size(); k++) begin
        expected_packet later;
        bit             needed;
        later  = pending[port][k];
        needed = !later.skippable();
        if (fits(later, got, error) || fits_drop(later, got, error)) later.may_lose = 1'b1;
        if (needed) break;
      end
    endfunction

    // Matches a packet that ended at egress with the earliest expectation it
    // fits, skipping only expectations that may be lost.
    function expected_packet match(int port, input byte unsigned got[$], bit error);
      for (int i = 0; i < pending[port].size(); i++) begin
        expected_packet packet;
        bit             normal;
        packet = pending[port][i];
        normal = fits(packet, got, error);
        if (normal || fits_drop(packet, got, error)) begin
          if (packet.skippable()) share_match(port, i, got, error);
          for (int j = 0; j < i; j++) retire_lost(port);
          void'(pending[port].pop_front());
          entries_lost[port] += packet.entries - (got.size() + 15) / 16;
          packet.retired = 1'b1;
          if (!normal && packet.cut_by_drop()) drop_cuts.push_back(packet.drop_cycle);
          if (open_packet[port] == packet) open_packet[port] = null;
          return packet;
        end
        if (!packet.skippable()) begin
          reason = describe(packet, got, error);
          return null;
        end
      end
      reason = $sformatf("port %0d: %0d-byte packet (err %0b) matches no expected packet",
                         port, got.size(), error);
      return null;
    endfunction

    function string describe(expected_packet packet, input byte unsigned got[$], bit error);
      int first_difference;
      first_difference = -1;
      foreach (got[i])
        if (first_difference < 0 && (i >= packet.data.size() || got[i] != packet.data[i]))
          first_difference = i;
      return {$sformatf("port %0d packet %0d: expected %0d bytes, closed %0b, bad %0b; ",
                        packet.port, packet.id, packet.data.size(), packet.closed, packet.bad),
              $sformatf("got %0d bytes, err %0b, first difference at byte %0d", got.size(),
                        error, first_difference)};
    endfunction

    // Expectations still due
    function int strict_left(int port);
      int count;
      count = 0;
      foreach (pending[port][i]) if (!pending[port][i].skippable()) count++;
      return count;
    endfunction

    function void forget_lost(int port);
      while (pending[port].size() != 0) retire_lost(port);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Receive rules
  // --------------------------------------------------------------------------

  typedef enum int {BURST_NONE, BURST_OPEN, BURST_DISCARD, BURST_AFTER_ERROR} burst_state_t;

  // A lost port had its packet cleared by a core reset. The receiver may
  // still treat it as open, so protocol errors that depend on it are unsure.
  // An unsure port opened its packet as a core reset asserted, which the
  // receiver may not have seen yet. That packet may arrive whole or be lost,
  // and protocol errors that depend on it are unsure too.
  typedef enum int {PORT_IDLE, PORT_OPEN, PORT_UNSURE, PORT_LOST} port_state_t;

  // The receive side sees a core reset through a synchronizer, by the fourth
  // spi_rx_clk edge after it asserts, and the reset holds the crossing FIFO's
  // write side. Packets that start just after it asserts may still be taken,
  // and those that start just after it ends may be lost whole.
  typedef enum int {HOLD_NONE, HOLD_RESET, HOLD_EDGE} hold_t;

  localparam int RESET_SHADOW = 4;

  typedef enum int {ERROR_NONE, ERROR_POSSIBLE, ERROR_CERTAIN} error_t;

  class receiver_model;
    packet_scoreboard board;
    event_counter     dip4_errors;
    event_counter     protocol_errors;
    event_counter     sync_losses;
    bit               in_sync;
    int               good_run;
    int               bad_run;
    logic [15:0]      accumulator;
    bit               training;
    burst_state_t     burst;
    int               burst_port;
    int               burst_words;
    bit               held_valid;
    logic [15:0]      held_word;
    bit               stray_run;
    port_state_t      port_state[8];
    hold_t            hold;
    longint           reset_cycle;
    bit               counting_certain;
    longint           cycle;
    longint           sync_changes;

    function new(packet_scoreboard scoreboard);
      board            = scoreboard;
      dip4_errors      = new();
      protocol_errors  = new();
      sync_losses      = new();
      hold             = HOLD_NONE;
      reset_cycle      = 0;
      counting_certain = 1'b1;
      cycle            = 0;
      sync_changes     = 0;
      reset();
    endfunction

    // spi reset
    function void reset();
      if (in_sync) sync_changes++;
      in_sync     = 1'b0;
      good_run    = 0;
      bad_run     = 0;
      accumulator = 16'h0;
      training    = 1'b0;
      burst       = BURST_NONE;
      burst_port  = 0;
      burst_words = 0;
      held_valid  = 1'b0;
      held_word   = 16'h0;
      stray_run   = 1'b0;
      foreach (port_state[p]) port_state[p] = PORT_IDLE;
    endfunction

    function void core_reset();
      hold        = HOLD_RESET;
      reset_cycle = cycle;
      foreach (port_state[p]) if (has_packet(p)) port_state[p] = PORT_LOST;
      board.core_reset();
      dip4_errors.core_reset(cycle);
      protocol_errors.core_reset(cycle);
      sync_losses.core_reset(cycle);
    endfunction

    function void count(event_counter counter, error_t kind);
      if (kind == ERROR_NONE) return;
      counter.add(cycle, kind == ERROR_CERTAIN && counting_certain && hold == HOLD_NONE);
    endfunction

    function bit has_packet(int port);
      return port_state[port] == PORT_OPEN || port_state[port] == PORT_UNSURE;
    endfunction

    function void deliver(logic [15:0] word, int bytes);
      if (!has_packet(burst_port)) return;
      board.add_byte(burst_port, word[15:8]);
      if (bytes == 2) board.add_byte(burst_port, word[7:0]);
    endfunction

    function void flush_held(int bytes);
      if (held_valid) deliver(held_word, bytes);
      held_valid = 1'b0;
    endfunction

    function void end_packet(int port, bit bad, end_rule_t rule);
      if (has_packet(port)) board.finish(port, bad, rule);
      port_state[port] = PORT_IDLE;
    endfunction

    function void start_packet(int port);
      expected_packet packet;
      if (hold == HOLD_RESET && cycle >= reset_cycle + RESET_SHADOW) begin
        port_state[port] = PORT_LOST;
        return;
      end
      packet = board.start(port);
      if (hold != HOLD_NONE) packet.may_lose = 1'b1;
      port_state[port] = (hold == HOLD_RESET) ? PORT_UNSURE : PORT_OPEN;
    endfunction

    // DIP-4 error closes
    function void end_all_bad();
      if (burst == BURST_OPEN) begin
        flush_held(2);
        end_packet(burst_port, 1'b1, RULE_TAIL);
      end
      for (int p = 0; p < 8; p++) end_packet(p, 1'b1, RULE_EXACT);
    endfunction

    function void data_word(logic [15:0] word);
      accumulator = dip4_step(accumulator, word);
      if (!in_sync || training) return;
      case (burst)
        BURST_OPEN: begin
          if (has_packet(burst_port))
            board.note_group(burst_port, cycle, held_valid ? 2 : 0);
          if (held_valid) deliver(held_word, 2);
          held_valid = 1'b1;
          held_word  = word;
          burst_words++;
        end
        BURST_NONE: begin
          if (!stray_run) count(protocol_errors, ERROR_CERTAIN);
          stray_run = 1'b1;
        end
        BURST_AFTER_ERROR: begin
          if (!stray_run) count(protocol_errors, ERROR_POSSIBLE);
          stray_run = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function error_t close_burst(logic [1:0] eops);
      error_t result;
      bit     unsure;
      result = ERROR_NONE;
      case (burst)
        BURST_OPEN: begin
          unsure = port_state[burst_port] == PORT_LOST || port_state[burst_port] == PORT_UNSURE;
          if (burst_words == 0) begin
            if (eops != EOPS_NONE) begin
              end_packet(burst_port, 1'b1, RULE_EXACT);
              result = unsure ? ERROR_POSSIBLE : ERROR_CERTAIN;
            end
          end else begin
            case (eops)
              EOPS_NONE:  flush_held(2);
              EOPS_TWO:   begin flush_held(2); end_packet(burst_port, 1'b0, RULE_EXACT); end
              EOPS_ONE:   begin flush_held(1); end_packet(burst_port, 1'b0, RULE_EXACT); end
              EOPS_ABORT: begin flush_held(2); end_packet(burst_port, 1'b1, RULE_EXACT); end
            endcase
          end
        end
        BURST_NONE:        if (eops != EOPS_NONE) result = ERROR_CERTAIN;
        BURST_AFTER_ERROR: if (eops != EOPS_NONE) result = ERROR_POSSIBLE;
        default: ;
      endcase
      burst       = BURST_NONE;
      burst_words = 0;
      held_valid  = 1'b0;
      return result;
    endfunction

    function error_t open_burst(logic [15:0] word);
      int     address;
      error_t result;
      address = int'(word[11:4]);
      result  = ERROR_NONE;
      if (address >= 8) begin
        burst = BURST_DISCARD;
        return ERROR_CERTAIN;
      end
      burst      = BURST_OPEN;
      burst_port = address;
      if (word[12]) begin
        if (port_state[address] == PORT_OPEN) begin
          end_packet(address, 1'b1, RULE_EXACT);
          result = ERROR_CERTAIN;
        end else if (port_state[address] == PORT_UNSURE) begin
          end_packet(address, 1'b1, RULE_EXACT);
          result = ERROR_POSSIBLE;
        end else if (port_state[address] == PORT_LOST) begin
          result = ERROR_POSSIBLE;
        end
        start_packet(address);
      end else if (port_state[address] == PORT_LOST || port_state[address] == PORT_UNSURE) begin
        result = ERROR_POSSIBLE;
      end else if (port_state[address] == PORT_IDLE) begin
        burst  = BURST_DISCARD;
        result = ERROR_CERTAIN;
      end
      return result;
    endfunction

    function void control(logic [15:0] word);
      bit     good;
      bit     train;
      error_t closing;
      error_t opening;

      train       = is_training(word);
      accumulator = dip4_step(accumulator, {word[15:4], 4'hF});
      good        = dip4_fold(accumulator) == word[3:0];
      accumulator = 16'h0;
      stray_run   = 1'b0;

      // Word completing the count
      if (!in_sync) begin
        if (!good) count(dip4_errors, ERROR_POSSIBLE);
        good_run    = good ? good_run + 1 : 0;
        training    = train;
        burst       = BURST_NONE;
        burst_words = 0;
        held_valid  = 1'b0;
        if (good_run < 16) return;
        in_sync = 1'b1;
        bad_run = 0;
        sync_changes++;
      end else if (!good) begin
        count(dip4_errors, ERROR_CERTAIN);
        bad_run++;
        end_all_bad();
        burst       = BURST_AFTER_ERROR;
        burst_words = 0;
        held_valid  = 1'b0;
        training    = 1'b0;
        if (bad_run >= 4) begin
          count(sync_losses, ERROR_CERTAIN);
          in_sync  = 1'b0;
          good_run = 0;
          burst    = BURST_NONE;
          sync_changes++;
        end
        return;
      end

      bad_run  = 0;
      training = train;
      closing  = close_burst(word[14:13]);
      opening  = ERROR_NONE;
      if (word[15])                 opening = open_burst(word);
      else if (word[12] && !train)  opening = ERROR_CERTAIN;

      // One count per control word
      if (closing == ERROR_CERTAIN || opening == ERROR_CERTAIN)
        count(protocol_errors, ERROR_CERTAIN);
      else if (closing == ERROR_POSSIBLE || opening == ERROR_POSSIBLE)
        count(protocol_errors, ERROR_POSSIBLE);
    endfunction

    function void word(bit is_control, logic [15:0] value);
      if (is_control) control(value);
      else            data_word(value);
    endfunction
  endclass

endpackage

`endif
