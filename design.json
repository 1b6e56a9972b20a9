{
  "top": "spi4rx",
  "files": ["rtl/spi4rx_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk",   "period_ns": 13.333, "target_ns": 13.333},
    {"port": "spi_rx_clk", "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "line_clk",   "period_ns": 25.72,  "target_ns": 25.72},
    {"port": "mgmt_clk",   "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "spi_rst_n",  "active": "low", "sync": false},
    {"port": "line_rst_n", "active": "low", "sync": false},
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spi4rx_tb",
    "files": ["tb/spi4rx_tb.sv", "model/spi4rx_model.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=lookup_rate",
      "+test=packets",
      "+test=errors",
      "+test=xfifo_overflow",
      "+test=fifo_overflow",
      "+test=backpressure",
      "+test=flows",
      "+test=regs",
      "+test=reset_alone",
      "+test=reset_min +seed=3",
      "+test=status_hold,status_sweep,status_random,status_low_levels,workload +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spi4rx_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
