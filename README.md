# spi4rx

spi4rx is an SPI-4.2 receive interface and flow load balancer for sky130hd at
75 MHz. It takes eight 16-bit SPI-4.2 words per spi_rx_clk cycle from the
receive PHY, checks DIP-4 and tracks training and sync, packs each of eight
ports' bytes into 16-byte entries held in four 512x32 SRAM macros, and sends
whole packets east as a 128-bit valid/ready stream. Each packet carries a
line channel chosen by a flow table of 512 buckets in two more macros, keyed
by the CRC-32 of the IPv4 5-tuple. The block also returns a 2-bit FIFO status
per port, has a four-phase register port, and carries the line deframer's
144-bit bus through two register stages. It is one flat level with a
core_clk trunk and five regional clock gates.

![Placed layout, run P4: macros grey, units' flops coloured, other cells light grey](runs/placed.png)

The placed layout of run P4 (commit 7a4e833), in which the channels between
the macros are kept free of cells except at the two crossings. Decoder red,
crossing FIFO orange, packer olive, port FIFO metadata green, scheduler blue,
lookup purple, registers brown, pass-through cyan. Only flops keep their unit's name after
flat synthesis, so the rest of the logic is grey.

## Status

The design is not signed off. The RTL is frozen at commit d6ba521: later
RTL changes need a reason from a report, a review or a failing test. The
flow runs through the clock tree with every clock target met at every
corner with placement parasitics (run C5), and through global routing,
where an overflow of 119 remains (run G6) and setup misses by 4.19 ns with
global-route parasitics before the repair that the global-route stage now
holds (run G5). Detailed routing, GDS and a whole sign-off run were done
only as a trial on the earlier placement of run C4 (run T1), whose verdict
is SIGNOFF FAIL with 22 checks passed and routing, antenna, drc, lvs,
slack, clocks, electrical and record failed, each listed in
signoff/pending. The table below gives each target against the measured
result and the run and commit it came from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench | 12 runs pass | 12 of 12 pass | CI run of d6ba521 |
| Egress entries per 1,000 cycles | 1000 | 1000 | bench test=workload, CI run of d6ba521 |
| Lookups per 1,000 cycles | 1000 | 1000 | bench test=lookup_rate, CI run of d6ba521 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI run of d6ba521 |
| Line and branch coverage | 90% | 99.87% of lines, 98.11% of branches | signoff coverage on d6ba521's RTL |
| Cells | about 36,000 (ceiling 72,000) | 59,689 at DEPTH 8 | P2, d6ba521 |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 | S0 |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2), fixed at RTL freeze; 50.6% of the core after the clock tree (make check-utilization) | C5, 7a4e833 |
| core_clk setup at ss, placed | within 0.67 ns of met | -0.053 ns, TNS -0.065 ns | P4, 7a4e833 |
| Hold, placed | met | +0.590 ns | P4, 7a4e833 |
| core_clk flops behind the gates | at least 85% | 96.8% | C5, 7a4e833 |
| Scan chains | 8, one domain each, shifting | 8, 14,324 flops, all shift | C2, d6ba521 |
| Four-state reset check | no unknown control output | passed, 8,413 checks | d6ba521 |
| core_clk insertion and skew, every corner | 3.5 ns, 0.6 ns | 3.459, 0.455 ns at ss; 2.031, 0.280 at tt; 1.414, 0.201 at ff (placement parasitics) | C5, 7a4e833 |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.088 to 1.281 ns | C5, 7a4e833 |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 1.935, 0.490 ns; 1.727, 0.076 ns | C5, 7a4e833 |
| Gate enable setup, propagated clocks | met | met at every corner | C5, 7a4e833 |
| Clock pin slew at every tree pin | 0.75 ns (SDC) | 0.492 ns worst at ss, both modes (placement parasitics) | C5, 7a4e833 |
| Timing after the tree | met | core_clk +0.052 ns setup at ss, +0.053 ns hold at ff | C5, 7a4e833 |
| Global route | no overflow | 119 after fifty rounds (missed) | G6, 51044a3 |
| Timing at global route | met | -4.19 ns setup, -0.33 ns hold at ss before repair (missed) | G5, 7a4e833 |
| Static IR drop | 3% per rail | 0.34% at ss (sign-off ir passed) | T1, 3f27083 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 22 passed, 8 failed (trial route) | T1, 3f27083 |
| core_clk insertion and skew at ss, routed | 3.5 ns, 0.6 ns | 4.681, 1.557 ns (missed, trial route) | T1, 3f27083 |
| Clock-pin slew at tt (sign-off clocks) | 150 ps | 227 ps on 990 pins (missed) | T1, 3f27083 |
| DRC, LVS, antennas | clean | failed on the unfinished route: 7,171 shorts, 148 antenna nets | T1, 3f27083 |

Timing figures rest on the SRAM's typical-only Liberty view, derated by 10%,
and are estimates until extracted. Placed timing uses ideal clocks. The
design is one flat level, so the sign-off command's own timing is already
flat and no separate flat-timing script is needed.

## What is open

- Global routing leaves an overflow of 119, mostly along the north edge
  west of the centre (run G6; 1,083 in run G5 before the met1 and met2
  adjustments were lowered), so the global-route stage stops there, and its repair on global-route
  parasitics, which needs a route without overflow, has not run (GRT-0232).
  Routed detours took setup to -4.19 ns at ss on packer nets of up to
  0.77 pF before that repair.
- The clock figures with routed parasitics miss the targets on the trial
  route (4.681 ns insertion, 1.557 ns skew at ss, cg_stats' gate at
  1.619 ns), and sign-off's clock-pin slew limit of 150 ps at tt, which is
  tighter than the SDC's, is missed at leaves of 24 sinks (run T1, design
  review rows T2 and T3).
- Detailed routing to completion, the ECO stage for the last violations,
  the hand-off views on a finished layout, and `make signoff` from a clean
  checkout have not run. The whole sign-off run exists only on the trial
  route of run T1, and each of its failures has a row in signoff/pending.
- The hand-off views have been written only from a trial layout. The SDC
  copies source the sign-off command's port-budget file by its path on this
  machine, the Liberty models cover the functional mode only, the SRAM has a
  typical view only (derated for ss and ff), and the SPEF comes from the
  one corner of the platform's extraction rules.
- The route stage's antenna loop and its count of violations from the
  router's log have not run as committed.
- The block is 1.66 times the planned cell count (record of run S0).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | design plan, interface specification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench and its reference model; Murphi models |
| constraints/ | SDC by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, report excerpts and the layout picture |

## Building and testing

The tools needed are the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module, Python 3, and rumur for the Murphi models. The sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks on the sources (lock, design, bench, coverage, mutants), the flow through global placement, the early sign-off run and the floorplan check with its fail-once case |
| `make bench` | the testbench's twelve runs on the RTL |
| `make model` | the Murphi models, outside CI |
| `make synth floorplan pdn global place` | the flow stage by stage, into build/spi4rx/ |
| `make cts` | the clock tree stage |
| `make grt route finish gds` | global route with antenna repair and repair on its parasitics, detailed route, fill and final netlists, GDS |
| `make views-out` | hand-off views: abstract LEF, SPEF, Liberty per corner, netlists, SDC |
| `make checks` | the project's own checks: clock targets, clock slew, utilization, scan shift, four-state |
| `make signoff` | the layout to GDS, the whole `signoff run`, then the own checks on the final database; fails when any fails |
| `make early`, `make check-floorplan`, `make check-clocks`, `make check-clock-slew`, `make check-utilization` | checks of the placed database and of the clock tree; each own check has a `-fails` target that shows it failing on a bad input |
| `make four-state`, `make scan-shift` | the four-state reset check of the RTL and the scan shift simulation of the netlist |
| `make picture` | the layout picture of the placed design |

`.ci/run` installs what CI needs and calls `make ci`. The thread count is
pinned by `NUM_THREADS` (8 by default, 4 in CI), and the crossing FIFO depth
by `DEPTH` (8).
