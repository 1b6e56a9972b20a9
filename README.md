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

![Routed layout, run R2: met1 to met4 and the macros](runs/routed.png)

The routed layout of run R2 (commit f3d9a8f), drawn from its GDS with
met1 to met4 shown. The six SRAM macros stand in two columns either side
of the centre channel, which carries the pass-through bus and the core_clk
trunk. The placed layout of run P4, coloured by unit, is in
runs/placed.png.

## Status

The design is not signed off. The RTL is frozen at commit d6ba521: later
RTL changes need a reason from a report, a review or a failing test.
`make signoff` from a clean checkout built the layout to GDS and ran the
whole sign-off run and the own checks (run R2, recorded in
runs/signoff.csv). The sign-off verdict is SIGNOFF OPEN: 25 checks pass,
routing, drc, lvs and clocks among them, and antenna, slack and electrical
fail with a row each in signoff/pending. The own checks fail on core_clk
insertion and skew at ss and on the slew of the test_mode net at two gates,
so `make signoff` fails. The table below gives each target against the
measured result and the run and commit it came from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench | 12 runs pass | 12 of 12 pass | CI run of d6ba521 |
| Egress entries per 1,000 cycles | 1000 | 1000 | R2, f3d9a8f |
| Lookups per 1,000 cycles | 1000 | 1000 | R2, f3d9a8f |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI run of d6ba521 |
| Line and branch coverage | 90% | 99.87% of lines, 98.11% of branches | signoff coverage on d6ba521's RTL |
| Cells | about 36,000 (ceiling 72,000) | 59,689 synthesized at DEPTH 8 | R2, f3d9a8f |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 | S0 |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2), fixed at RTL freeze; 51.5% of the core routed (make check-utilization) | R2, f3d9a8f |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 25 passed, antenna, slack and electrical open | R2, f3d9a8f |
| Routing, DRC, LVS | clean | clean (sign-off routing, drc, lvs passed) | R2, f3d9a8f |
| Antennas | none over the ratio | 5 nets (missed) | R2, f3d9a8f |
| Setup, every corner and mode | met | -0.509 ns at ss on 24 endpoints (missed) | R2, f3d9a8f |
| Hold, every corner and mode | met | -0.026 ns at ss on one SRAM input (missed) | R2, f3d9a8f |
| Slew and capacitance | Liberty and SDC limits | 1,291 pins over 0.75 ns at ss, 2 over capacitance (missed) | R2, f3d9a8f |
| Clock-pin slew at tt (sign-off clocks) | 150 ps | passed | R2, f3d9a8f |
| core_clk insertion and skew, every corner | 3.5 ns, 0.6 ns | 3.788, 0.655 ns at ss (missed); 2.119, 0.361 at tt; 1.380, 0.210 at ff (extracted) | R2, f3d9a8f |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.095 to 1.200 ns (extracted) | R2, f3d9a8f |
| core_clk flops behind the gates | at least 85% | 96.8% | R2, f3d9a8f |
| Gate enable setup, propagated clocks | met | met at every corner | R2, f3d9a8f |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 2.097, 0.619 ns (skew missed); 1.830, 0.131 ns (extracted) | R2, f3d9a8f |
| Clock pin slew at every tree pin | 0.75 ns (SDC) | 0.754 ns at one root input at ss, 1.922 ns on the test_mode net at cg_fifo's SCE (missed) | R2, f3d9a8f |
| Scan chains | 8, one domain each, shifting | 8, 14,324 flops, all shift on the final netlist | R2, f3d9a8f |
| Four-state reset check | no unknown control output | passed | R2, f3d9a8f |
| Global route | no overflow | none, after sixteen rounds | G7, 9593d8c |
| Static IR drop | 3% per rail | sign-off ir passed | R2, f3d9a8f |

Timing figures rest on the SRAM's typical-only Liberty view, derated by
10%. The design is one flat level, so the sign-off command's own timing is
already flat and no separate flat-timing script is needed.

## What is open

- Setup misses by 0.509 ns at ss on packer paths, and hold by up to
  0.026 ns on SRAM data inputs. The ECO stage repairs on the nominal
  extraction, which reads setup at -0.082 ns where sign-off's ss
  parasitics read -0.509 ns; it should read sign-off's parasitics or keep
  a margin for the difference.
- 1,291 pins break the 0.75 ns slew limit at ss, the worst on the test_mode
  net at cg_fifo's and cg_stats' SCE pins (1.922 ns), which the ECO's
  repair_design left as it was, and an SRAM dout1 pin drives 35 fF against
  its 27.6 fF limit.
- 5 nets break the antenna rule. The ECO stage's new global route gets no
  antenna repair before its detailed route.
- core_clk insertion is 3.788 ns and skew 0.655 ns at ss once routed, and
  spi_rx_clk skew 0.619 ns (design review rows T2 and U5). Before routing
  the tree gave 3.547 ns (run C6). No tree change was tried after R2.
- The hand-off views (`make views-out`) were written from R2's final
  database after the run. OpenROAD read them back (an abstract of 2,869 x
  1,913 um with 688 pins, three Liberty models), but no parent design has
  timed them. The SDC copies source the
  sign-off command's port-budget file by its path on this machine, the
  Liberty models cover the functional mode only, the SRAM has a typical
  view only (derated for ss and ff), and the SPEF comes from the one
  corner of the platform's extraction rules.
- The detailed-route procedure is written twice, in the route and ECO
  stages.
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
| `make grt route eco finish gds` | global route with repair, balancing and antenna repair on its parasitics, detailed route, repair on extracted parasitics with a new route, fill and final netlists, GDS |
| `make views-out` | hand-off views: abstract LEF, SPEF, Liberty per corner, netlists, SDC |
| `make checks` | the project's own checks: clock targets, clock slew, utilization, scan shift, four-state |
| `make signoff` | the layout to GDS, the whole `signoff run`, then the own checks on the final database; fails when any fails; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make early`, `make check-floorplan`, `make check-clocks`, `make check-clock-slew`, `make check-utilization` | checks of the placed database and of the clock tree; each own check has a `-fails` target that shows it failing on a bad input |
| `make four-state`, `make scan-shift` | the four-state reset check of the RTL and the scan shift simulation of the netlist |
| `make picture`, `make picture-routed` | the layout picture of the placed design, coloured by unit, and of the final GDS |

`.ci/run` installs what CI needs and calls `make ci`. The thread count is
pinned by `NUM_THREADS` (8 by default, 4 in CI), and the crossing FIFO depth
by `DEPTH` (8).
