// ============================================================================
// spi4rx_tb.sv    spi4rx top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

`include "model/spi4rx_model.sv"

module spi4rx_tb;
  import spi4rx_model_pkg::*;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real DRIVE_DELAY  = 2.0;
  localparam real SAMPLE_GUARD = 0.3;
  localparam real SPI_PERIOD   = 20.0;
  localparam real LINE_PERIOD  = 25.72;
  localparam real MGMT_PERIOD  = 40.0;
  localparam real WATCHDOG_NS  = 1_000_000.0;

  localparam real CORE_RESET_MIN = 100.0;
  localparam real SPI_RESET_MIN  = 100.0;
  localparam real LINE_RESET_MIN = 60.0;
  localparam real MGMT_RESET_MIN = 160.0;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         spi_rx_clk = 1'b0;
  logic         line_clk   = 1'b0;
  logic         mgmt_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         spi_rst_n  = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;

  logic [127:0] phy_dat    = '0;
  logic [7:0]   phy_ctl    = '0;
  wire  [15:0]  stat_fifo;

  wire          egr_valid;
  logic         egr_ready  = 1'b0;
  wire  [127:0] egr_data;
  wire  [4:0]   egr_bytes;
  wire          egr_sop;
  wire          egr_eop;
  wire          egr_err;
  wire  [3:0]   egr_chan;
  wire  [2:0]   egr_port;

  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic [143:0] pt_in      = '0;
  wire  [143:0] pt_out;

  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  spi4rx dut (
    .core_clk   (core_clk),
    .spi_rx_clk (spi_rx_clk),
    .line_clk   (line_clk),
    .mgmt_clk   (mgmt_clk),
    .core_rst_n (core_rst_n),
    .spi_rst_n  (spi_rst_n),
    .line_rst_n (line_rst_n),
    .mgmt_rst_n (mgmt_rst_n),
    .phy_dat    (phy_dat),
    .phy_ctl    (phy_ctl),
    .stat_fifo  (stat_fifo),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_bytes  (egr_bytes),
    .egr_sop    (egr_sop),
    .egr_eop    (egr_eop),
    .egr_err    (egr_err),
    .egr_chan   (egr_chan),
    .egr_port   (egr_port),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string            test_name   = "workload";
  int unsigned      seed        = 1;
  real              core_period = 13.333;
  bit               failed      = 1'b0;

  random_stream     random;
  packet_scoreboard board;
  receiver_model    receiver;
  flow_model        flows;
  register_shadow   shadow;

  longint           core_cycle  = 0;
  longint           spi_cycle   = 0;
  longint           line_cycle  = 0;
  longint           mgmt_cycle  = 0;

  // Reset edges
  real              core_fall_time      = 0.0;
  real              core_rise_time      = 0.0;
  longint           core_rise_cycle     = 0;
  longint           core_rise_spi_cycle = 0;
  real              spi_fall_time       = 0.0;

  // Sender packets across a core reset
  bit               keep_sender_packets = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, seed %0d, at %0.3f ns)", message, test_name, seed,
             $realtime);
    $finish;
  endfunction

  function automatic real now();
    return $realtime;
  endfunction

  `include "tb/spi4rx_tb_sender.sv"
  `include "tb/spi4rx_tb_checker.sv"
  `include "tb/spi4rx_tb_registers.sv"

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Resets change half a nanosecond ahead of the other inputs, so the group
  // or request driven in the same cycle is the first one after the reset.
  localparam real RESET_DELAY = DRIVE_DELAY - 0.5;

  function automatic void core_reset_assert();
    core_rst_n     = 1'b0;
    core_fall_time = now();
    receiver.cycle = spi_cycle;
    receiver.core_reset();
    flows.reset();
    flows.new_flows      = 0;
    flows.shared_buckets = 0;
    shadow.reset();
    egress_core_reset();
    xfifo_restart(0, spi_cycle);
    if (!keep_sender_packets) sender.abandon_all();
  endfunction

  function automatic void core_reset_release();
    core_rst_n           = 1'b1;
    core_rise_time       = now();
    core_rise_cycle      = core_cycle;
    core_rise_spi_cycle  = spi_cycle;
    core_rise_mgmt_cycle = mgmt_cycle;
    receiver.hold        = HOLD_EDGE;
  endfunction

  function automatic void spi_reset_assert();
    spi_rst_n      = 1'b0;
    spi_fall_time  = now();
    receiver.cycle = spi_cycle;
    board.cycle    = spi_cycle;
    board.spi_reset(48);
    receiver.reset();
    receiver.dip4_errors.forget_recent(spi_cycle);
    receiver.protocol_errors.forget_recent(spi_cycle);
    receiver.sync_losses.forget_recent(spi_cycle);
    spi_reset_cycles.push_back(spi_cycle);
    sender.spi_reset();
  endfunction

  function automatic void spi_reset_release();
    spi_rst_n     = 1'b1;
  endfunction

  function automatic void line_reset_assert();
    line_rst_n      = 1'b0;
    line_fall_cycle = line_cycle;
  endfunction

  function automatic void line_reset_release();
    line_rst_n      = 1'b1;
    line_rise_cycle = line_cycle;
  endfunction

  task automatic pulse_core_reset(real length = CORE_RESET_MIN);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic pulse_spi_reset(real length = SPI_RESET_MIN);
    spi_reset_assert();
    #(length);
    spi_reset_release();
  endtask

  task automatic pulse_line_reset(real length = LINE_RESET_MIN);
    line_reset_assert();
    #(length);
    line_reset_release();
  endtask

  task automatic pulse_mgmt_reset(real length = MGMT_RESET_MIN);
    mgmt_reset_assert();
    #(length);
    mgmt_reset_release();
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_spi(int cycles);
    repeat (cycles) @(posedge spi_rx_clk);
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  task automatic core_slot(real delay = RESET_DELAY);
    @(posedge core_clk);
    #(delay);
  endtask

  task automatic spi_slot(real delay = RESET_DELAY);
    @(posedge spi_rx_clk);
    #(delay);
  endtask

  task automatic mgmt_slot(real delay = RESET_DELAY);
    @(posedge mgmt_clk);
    #(delay);
  endtask

  task automatic line_slot(real delay = RESET_DELAY);
    @(posedge line_clk);
    #(delay);
  endtask

  task automatic wait_sync(int limit = 400);
    int waited;
    waited = 0;
    while (!receiver.in_sync || sender.all_no_sync()) begin
      wait_spi(1);
      if (++waited > limit) fail("receiver did not regain sync");
    end
  endtask

  task automatic wait_sweep();
    while (!core_rst_n || core_cycle - core_rise_cycle < 540) wait_core(8);
  endtask

  // Waits until the sender has closed every packet and egress has carried
  // every packet that must leave. What may be lost and has not left by then
  // is counted as lost.
  task automatic drain(int limit = 30000);
    longint start;
    bit     waiting;
    start            = core_cycle;
    sender.enable    = 1'b1;
    sender.finishing = 1'b1;
    ready_mode       = READY_HIGH;
    while (!sender.idle()) begin
      wait_core(16);
      if (core_cycle - start > limit) fail("sender could not close its packets");
    end
    sender.enable    = 1'b0;
    sender.finishing = 1'b0;
    do begin
      wait_core(32);
      waiting = egress_open || now() - last_accept_time < 200 * core_period ||
                now() - last_activity_time < 60 * SPI_PERIOD;
      for (int p = 0; p < 8; p++) if (board.strict_left(p) != 0) waiting = 1'b1;
      if (core_cycle - start > limit) begin
        string left;
        left = "";
        for (int p = 0; p < 8; p++)
          left = {left, $sformatf(" %0d", board.strict_left(p))};
        fail($sformatf("egress did not drain: packets left by port%s, egress open %0b", left,
                       egress_open));
      end
    end while (waiting);
    for (int p = 0; p < 8; p++) board.forget_lost(p);
  endtask

  `include "tb/spi4rx_tb_tests.sv"
  `include "tb/spi4rx_tb_tests_rx.sv"
  `include "tb/spi4rx_tb_tests_status.sv"
  `include "tb/spi4rx_tb_tests_control.sv"

  // --------------------------------------------------------------------------
  // Set-up
  // --------------------------------------------------------------------------

  real core_phase = 0.0;
  real spi_phase  = 0.0;
  real line_phase = 0.0;
  real mgmt_phase = 0.0;

  function automatic void setup();
    string text;
    real   period;
    int    number;
    if ($value$plusargs("test=%s", text))        test_name   = text;
    if ($value$plusargs("seed=%d", number))      seed        = number;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;

    random          = new(seed);
    board           = new();
    receiver        = new(board);
    flows           = new();
    shadow          = new();
    sender          = new(random.next());
    ready_random    = new(random.next());
    pt_random       = new(random.next());
    register_random = new(random.next());
    foreach (pt_history[i]) pt_history[i] = '0;
    egress_core_reset();

    // Clock phases from the seed
    core_phase = core_period * real'(random.range(0, 999)) / 1000.0;
    spi_phase  = SPI_PERIOD  * real'(random.range(0, 999)) / 1000.0;
    line_phase = LINE_PERIOD * real'(random.range(0, 999)) / 1000.0;
    mgmt_phase = MGMT_PERIOD * real'(random.range(0, 999)) / 1000.0;
    $display("spi4rx_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed,
             core_period);
  endfunction

  // Power-on resets
  task automatic start_up();
    core_reset_assert();
    spi_reset_assert();
    line_reset_assert();
    mgmt_reset_assert();
    #(300.0);
    mgmt_slot();
    mgmt_reset_release();
    line_slot();
    line_reset_release();
    spi_slot();
    spi_reset_release();
    core_slot();
    core_reset_release();
    wait_sync();
    wait_sweep();
  endtask

  task automatic finish_run();
    logic [31:0] drops;
    longint      low;
    longint      high;
    drain();
    check_counters();
    check_configuration();
    if (drops_allowed) begin
      register_read(REG_XFIFO_DROPS, drops);
      xfifo_bounds(low, high);
      $display("spi4rx_tb: XFIFO_DROPS %0d, expected %0d to %0d, %0d packets cut by drops", drops,
               low, high, board.drop_cuts.size());
    end
    if (pt_checks == 0)     fail("pass-through never checked");
    if (status_checks == 0) fail("FIFO status never checked in a settled state");
    $display("spi4rx_tb: %0d packets, %0d entries, %0d settled status checks, %0d accesses",
             packets_accepted, entries_accepted, status_checks, accesses_done);
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    setup();
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(spi_phase);
        forever begin
          spi_rx_clk = 1'b1;
          #(SPI_PERIOD / 2.0);
          spi_rx_clk = 1'b0;
          #(SPI_PERIOD / 2.0);
        end
      end
      begin
        #(line_phase);
        forever begin
          line_clk = 1'b1;
          #(LINE_PERIOD / 2.0);
          line_clk = 1'b0;
          #(LINE_PERIOD / 2.0);
        end
      end
      begin
        #(mgmt_phase);
        forever begin
          mgmt_clk = 1'b1;
          #(MGMT_PERIOD / 2.0);
          mgmt_clk = 1'b0;
          #(MGMT_PERIOD / 2.0);
        end
      end
      spi_domain();
      core_domain();
      line_domain();
      mgmt_domain();
      register_server();
    join_none
    start_up();
    run_test();
    finish_run();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

endmodule
