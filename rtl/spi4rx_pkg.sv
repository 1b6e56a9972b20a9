// ============================================================================
// spi4rx_pkg.sv    shared types and sizes of spi4rx
// ============================================================================

package spi4rx_pkg;

  // Sizes
  localparam int PORTS       = 8;
  localparam int LANES       = 8;
  localparam int FIFO_SLOTS  = 64;
  localparam int TIME_BITS   = 35;
  localparam int CHANNELS    = 16;

  // Lane record kinds
  localparam logic [1:0] LANE_NONE      = 2'd0;
  localparam logic [1:0] LANE_DATA      = 2'd1;
  localparam logic [1:0] LANE_CLOSE     = 2'd2;
  localparam logic [1:0] LANE_CLOSE_ALL = 2'd3;

  // One record for each word of a group. A data record carries the word's
  // two bytes; a close record ends the open packet of its port bad, and a
  // close-all record ends every open packet bad, at that point in lane order.
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] port;
    logic       sop;
    logic       eop;
    logic       single;
    logic       err;
  } lane_t;

  // One crossing FIFO entry. close lists the ports whose open packets end
  // bad ahead of lane 0, for packets cut by a dropped group.
  typedef struct packed {
    logic [PORTS-1:0]       close;
    lane_t [LANES-1:0]      lane;
    logic [16*LANES-1:0]    data;
  } group_t;

  // One port FIFO entry as the packer writes it
  typedef struct packed {
    logic [2:0]   port;
    logic         sop;
    logic         eop;
    logic         err;
    logic [4:0]   bytes;
    logic [127:0] data;
  } entry_t;

  // Register map
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_CHANNEL_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_FLOW_TIMEOUT   = 8'h03;
  localparam logic [7:0] ADDR_LEVELS         = 8'h04;
  localparam logic [7:0] ADDR_PACKETS        = 8'h10;
  localparam logic [7:0] ADDR_BAD_PACKETS    = 8'h18;
  localparam logic [7:0] ADDR_DROPPED        = 8'h20;
  localparam logic [7:0] ADDR_DIP4_ERRORS    = 8'h28;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS= 8'h29;
  localparam logic [7:0] ADDR_XFIFO_DROPS    = 8'h2A;
  localparam logic [7:0] ADDR_SYNC_LOSSES    = 8'h2B;
  localparam logic [7:0] ADDR_NEW_FLOWS      = 8'h2C;
  localparam logic [7:0] ADDR_SHARED_BUCKETS = 8'h2D;

  localparam logic [31:0] BLOCK_ID              = 32'h5350_3432;
  localparam logic [15:0] CHANNEL_ENABLE_RESET  = 16'hFFFF;
  localparam logic [31:0] FLOW_TIMEOUT_RESET    = 32'h0010_0000;
  localparam logic [6:0]  HUNGRY_LEVEL_RESET    = 7'd16;
  localparam logic [6:0]  SATISFIED_LEVEL_RESET = 7'd20;

endpackage
