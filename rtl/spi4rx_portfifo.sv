// ============================================================================
// spi4rx_portfifo.sv    port FIFOs with slot metadata and status
// ============================================================================

module spi4rx_portfifo
  import spi4rx_pkg::*;
(
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  entry_t           wr_entry,

  input  logic             rd_en,
  input  logic [2:0]       rd_port,
  output logic [PORTS-1:0] eligible,
  output logic [PORTS-1:0] eligible_after,
  output logic [PORTS-1:0] avail,
  output logic [PORTS-1:0] avail_after,
  output logic [PORTS-1:0] head_eop,
  output logic             rd_valid,
  output entry_t           rd_entry,

  input  logic [6:0]       hungry_level,
  input  logic [6:0]       satisfied_level,
  output logic [15:0]      stat_core,
  output logic [PORTS-1:0] ev_dropped,
  output logic             clk_en
);

  // A slot keeps six bits. SOP is not kept, because the entry after an EOP
  // always starts a packet. The count is kept modulo 16, because only an EOP
  // entry holds fewer than 16 bytes, and a zero-byte entry, which always
  // ends its packet bad, is kept as err without eop.
  typedef struct packed {
    logic       eop;
    logic       err;
    logic [3:0] bytes;
  } slot_t;

  typedef struct packed {
    logic [2:0] port;
    logic       sop;
    slot_t      slot;
  } tag_t;

  localparam logic [6:0] KEPT_LEVEL = 7'(FIFO_SLOTS - 1);

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------

  logic [5:0]        wr_ptr  [PORTS];
  logic [5:0]        rd_ptr  [PORTS];
  logic [6:0]        fill    [PORTS];
  logic [6:0]        packets [PORTS];
  slot_t [PORTS-1:0] head;
  logic [PORTS-1:0]  head_start;
  logic [PORTS-1:0]  packet_open;
  logic [PORTS-1:0]  discard;

  slot_t             meta    [PORTS][FIFO_SLOTS];

  // --------------------------------------------------------------------------
  // Write side and overflow
  // --------------------------------------------------------------------------

  logic [2:0]   wr_port;
  logic         port_high;
  logic         skip;
  logic         closing;
  logic         keep;
  logic         data_write;
  logic         drop;
  logic         close_write;
  logic         write;
  slot_t        wr_slot;
  logic         wr_eop;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;

  assign wr_port   = wr_entry.port;
  assign port_high = fill[wr_port] >= KEPT_LEVEL;

  // A data entry is refused at 63 entries so that the last slot stays free
  // for the entry that ends the packet bad. Only entries that end a packet
  // are written at 63, so an open packet never meets a full FIFO and the
  // closing entry below always has its slot.
  assign skip        = discard[wr_port] && !wr_entry.sop;
  assign closing     = packet_open[wr_port] && wr_entry.eop && wr_entry.err;
  assign keep        = !skip && (closing || !port_high);
  assign data_write  = wr_valid && keep;
  assign drop        = wr_valid && !skip && !keep;
  assign close_write = drop && packet_open[wr_port];
  assign write       = data_write || close_write;

  assign wr_eop  = close_write || wr_entry.eop;
  assign wr_data = close_write ? '0 : wr_entry.data;
  assign wr_addr = {wr_port, wr_ptr[wr_port]};

  // Slot encoding
  always_comb begin
    if (close_write) begin
      wr_slot.eop   = 1'b0;
      wr_slot.err   = 1'b1;
      wr_slot.bytes = 4'd0;
    end else begin
      wr_slot.eop   = wr_entry.eop && wr_entry.bytes != 5'd0;
      wr_slot.err   = wr_entry.eop && wr_entry.err;
      wr_slot.bytes = wr_entry.bytes[3:0];
    end
  end

  // Slot metadata
  always_ff @(posedge clk) begin
    if (write) begin
      meta[wr_port][wr_ptr[wr_port]] <= wr_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers, counts and head metadata
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : port
    logic       wr_hit;
    logic       rd_hit;
    logic       empty_after_read;
    logic [6:0] fill_next;
    logic [6:0] packets_next;
    slot_t      head_next;

    assign wr_hit           = write && (wr_port == 3'(p));
    assign rd_hit           = rd_en && (rd_port == 3'(p));
    assign fill_next        = fill[p] + 7'(wr_hit) - 7'(rd_hit);
    assign packets_next     = packets[p] + 7'(wr_hit && wr_eop) - 7'(rd_hit && head_eop[p]);
    assign empty_after_read = (fill[p] == 7'd0) || (fill[p] == 7'd1 && rd_hit);

    // The head register holds the metadata of the oldest slot, so the
    // scheduler sees EOP in the cycle of the read. It follows the write into
    // an empty FIFO, and otherwise steps to the next slot on each read.
    always_comb begin
      head_next = head[p];
      if (empty_after_read) begin
        if (wr_hit) begin
          head_next = wr_slot;
        end
      end else if (rd_hit) begin
        head_next = meta[p][rd_ptr[p] + 6'd1];
      end
    end

    always_ff @(posedge clk) begin
      head[p] <= head_next;
    end

    // Pointers, counts and flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr[p]         <= '0;
        rd_ptr[p]         <= '0;
        head_start[p]     <= 1'b1;
        fill[p]           <= '0;
        packets[p]        <= '0;
        packet_open[p]    <= 1'b0;
        discard[p]        <= 1'b0;
        ev_dropped[p]     <= 1'b0;
        eligible[p]       <= 1'b0;
        eligible_after[p] <= 1'b0;
        avail[p]          <= 1'b0;
        avail_after[p]    <= 1'b0;
      end else begin
        wr_ptr[p]  <= wr_ptr[p] + 6'(wr_hit);
        rd_ptr[p]  <= rd_ptr[p] + 6'(rd_hit);
        fill[p]    <= fill_next;

        if (rd_hit) begin
          head_start[p] <= head_eop[p];
        end

        packets[p] <= packets_next;

        if (wr_valid && wr_port == 3'(p)) begin
          if (data_write) begin
            packet_open[p] <= !wr_entry.eop;
            discard[p]     <= 1'b0;
          end else if (drop) begin
            packet_open[p] <= 1'b0;
            discard[p]     <= 1'b1;
          end
        end

        ev_dropped[p] <= drop && wr_port == 3'(p);

        // The scheduler picks its next read before these flags show the
        // current one, so the _after flags describe the port once its head
        // entry has been read.
        eligible[p]       <= fill_next >= 7'd2 || packets_next != 7'd0;
        eligible_after[p] <= fill_next >= 7'd3 || packets_next >= 7'd2;
        avail[p]          <= fill_next != 7'd0;
        avail_after[p]    <= fill_next >= 7'd2;
      end
    end

    assign head_eop[p] = head[p].eop || head[p].err;

    // Status codes: 00 starving, 01 hungry, 10 satisfied. A port shows
    // satisfied only while it is eligible, so that a sender that waits for
    // its FIFO to drain is never left waiting for an entry that cannot leave.
    // The eligible term is taken from the registered counts, which give the
    // same value as the eligible flag (asserted below), so that the flag,
    // which closes the scheduler's loop, drives no status logic.
    logic stat_eligible;
    assign stat_eligible = fill[p] >= 7'd2 || packets[p] != 7'd0;

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        stat_core[2*p +: 2] <= 2'b00;
      end else if (fill[p] >= satisfied_level && stat_eligible) begin
        stat_core[2*p +: 2] <= 2'b10;
      end else if (fill[p] >= hungry_level) begin
        stat_core[2*p +: 2] <= 2'b01;
      end else begin
        stat_core[2*p +: 2] <= 2'b00;
      end
    end

    // Clock gate check
    assert property (@(posedge clk_free) disable iff (!rst_n)
      clk_en || (fill_next == fill[p] && head_next == head[p]));

    // The status logic's eligible term equals the eligible flag
    assert property (@(posedge clk_free) disable iff (!rst_n)
      stat_eligible == eligible[p]);
  end

  // --------------------------------------------------------------------------
  // SRAM slices
  // --------------------------------------------------------------------------

  logic [8:0]   rd_addr;
  logic [127:0] ram_data;
  logic [3:0]   ram_busy;

  assign rd_addr = {rd_port, rd_ptr[rd_port]};

  for (genvar k = 0; k < 4; k++) begin : slice
    spi4rx_sram u_ram (
      .clk       (clk),
      .clk_macro (clk_free),
      .rst_n     (rst_n),
      .w_en      (write),
      .w_addr    (wr_addr),
      .w_data    (wr_data[32*k +: 32]),
      .r_en      (rd_en),
      .r_addr    (rd_addr),
      .r_data    (ram_data[32*k +: 32]),
      .busy      (ram_busy[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic [1:0] read_valid;
  tag_t [2:0] read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      rd_valid   <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], rd_en};
      rd_valid   <= read_valid[1];
    end
  end

  // Port and metadata beside the macro read
  always_ff @(posedge clk) begin
    read_tag[0].port <= rd_port;
    read_tag[0].sop  <= head_start[rd_port];
    read_tag[0].slot <= head[rd_port];
    read_tag[1]      <= read_tag[0];
    read_tag[2]      <= read_tag[1];
  end

  slot_t      read_slot;
  logic [4:0] read_bytes;

  assign read_slot = read_tag[2].slot;

  // Slot decode
  always_comb begin
    if (read_slot.eop) begin
      read_bytes = {read_slot.bytes == 4'd0, read_slot.bytes};
    end else if (read_slot.err) begin
      read_bytes = 5'd0;
    end else begin
      read_bytes = 5'd16;
    end
  end

  assign rd_entry.port  = read_tag[2].port;
  assign rd_entry.sop   = read_tag[2].sop;
  assign rd_entry.eop   = read_slot.eop || read_slot.err;
  assign rd_entry.err   = read_slot.err;
  assign rd_entry.bytes = read_bytes;
  assign rd_entry.data  = ram_data;

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  logic start;

  // First cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b1;
    end else begin
      start <= 1'b0;
    end
  end

  assign clk_en = start || wr_valid || rd_en || (|ram_busy) || rd_valid || (|ev_dropped);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Clock gate
  assert property (@(posedge clk_free) disable iff (!rst_n)
    clk_en || !(wr_valid || rd_en || read_valid != 2'b00 || rd_valid || ev_dropped != '0));

  // No read of an empty FIFO
  assert property (@(posedge clk_free) disable iff (!rst_n)
    !rd_en || fill[rd_port] != 7'd0);

  // No write to a full FIFO
  assert property (@(posedge clk_free) disable iff (!rst_n)
    !write || fill[wr_port] < 7'(FIFO_SLOTS));

  // Packets start with SOP
  assert property (@(posedge clk_free) disable iff (!rst_n)
    !wr_valid || wr_entry.sop || packet_open[wr_port] || discard[wr_port]);

endmodule
