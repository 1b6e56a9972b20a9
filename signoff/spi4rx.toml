# ============================================================================
# spi4rx.toml    sign-off configuration of spi4rx
# ============================================================================

include = "signoff/spi4rx.limits.toml"
design  = "design.json"

# A checkpoint before the final one can be judged by -D layout=4_place,
# and another build folder by -D build=...
[vars]
build  = "build/spi4rx"
layout = "6_final"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$layout.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow writes this copy of the kit's LEF with ANTENNAGATEAREA on every
# input pin, because the kit's view has none and check_antennas would pass
# nets into the macro unrepaired.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM view limits these inputs to 0.04 ns, which no cell can drive, while its tables are flat in slew; the SDC holds them to 0.75 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the eight chains are stitched after global placement; scan_en and test_mode are 0 in functional operation"

# ----------------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------------

# During shift the functional ports keep their functional budgets, which
# the 40 ns shift clocks meet with room to spare.
[[timing.port]]
name     = "phy_*"
modes    = ["shift"]
input_ns = [2.0, 8.0]

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name     = "egr_ready"
modes    = ["shift"]
input_ns = [0.0, 6.7]

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = "pt_in*"
modes    = ["shift"]
input_ns = [0.0, 12.9]

[[timing.port]]
name      = "pt_out*"
modes     = ["shift"]
output_ns = [0.0, 12.9]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# u_xfifo.rd_bin[3] is the top bit of the read pointer's Gray code, which
# synthesis shares with the binary count, and u_xfifo.u_wr_gray_sync.d is
# the write pointer's Gray code under the name of the synchronizer's input.
[[crossing]]
scheme = "synchroniser"
from   = ["u_xfifo.u_wr_gray_sync.d", "u_xfifo.rd_gray", "u_xfifo.rd_bin[3]",
          "u_status.req", "u_status.ack", "u_events.req", "u_events.ack",
          "u_regs.host_req", "u_regs.core_ack", "in_sync"]
reason = "crossing FIFO Gray pointers, the request and acknowledge toggles of the status, event and register handshakes, and the receive sync flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "spi_rst_n", "line_rst_n", "mgmt_rst_n"]
reason = "in test mode each reset pin bypasses its synchronizers and clears its domain directly, so that the synchronizer flops can shift in the scan chains; the tester holds the pins inactive while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "spi_rst_n", "line_rst_n", "mgmt_rst_n"]
reason = "each reset pin is asynchronous and reaches only two-flop synchronizers, as a clear or as data, in the domains that it resets"

[[crossing]]
scheme = "qualified"
from   = ["u_xfifo.store"]
reason = "crossing FIFO storage is read in core_clk only at slots that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_status.held"]
reason = "the port status copy is held from the request toggle until the synchronized acknowledge, and captured in spi_rx_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_events.held"]
reason = "the event counts are held from the request toggle until the synchronized acknowledge, and taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata"]
reason = "the host side holds direction, address and write data while its request is high, and the core copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "read data is held from the access until the next one, and the host side takes it on the synchronized acknowledge"
