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

![Routed layout, run R12: met1 to met4 and the macros](runs/routed.png)

The routed layout of run R12 (commits 17fde55 and 36cd1ec), drawn from its
GDS with met1 to met4 shown (`make picture-routed`). The six SRAM macros
stand in two columns either side of the centre channel, which carries the
pass-through bus and the core_clk trunk. The placed layout of run P4,
coloured by unit, is in runs/placed.png.

## Status

Release 1.3 is made from the closing run R12. Its RTL, testbench and reset
LEVELS are release 1.2's. The flow builds and repairs the core_clk tree
anew: the balancing puts a clkbuf_16 where the leaf stood on the root net
and never delays the latest sink, the global-route stage ends by balancing
core_clk on its own parasitics, and the ECO's clock repair adds no stage and
fails the stage when the tree at ss comes out later or wider than before
the round (design plan, sections 3.2 and 6.4).

R12's stages are `make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12` from
a clean clone of 17fde55 beside the working checkout, on this machine (AMD
EPYC, 15 cores, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d). Its ECO stopped
four times on the tree of its route, and the clone was moved on to each
fix of flow/eco.tcl, so that its ECO and sign-off ran at 36cd1ec on the
same route database (runs/r12_closing.rst). Its verdict is SIGNOFF PASS
with 29 checks passed (runs/r12_signoff_verdict.txt), with setup +0.057 ns
at ss and hold +0.052 ns at ff, and runs/signoff.csv holds its record.

Before any ECO, R12's route, extracted at ss, read core_clk insertion
3.642 ns and a spread of 0.567 ns over the flops and SRAM clock pins
(R11: 3.766 and 0.638 ns). At sign-off the tree reads 3.537 ns and 0.496
ns at ss, so the skew target of 0.6 ns is met and the insertion is 0.143
ns earlier than release 1.1's listed 3.680 ns, though still 0.037 ns over
the 3.5 ns target. The project's own check-clocks therefore fails on
insertion alone, which signoff/pending lists, and `make signoff` ends with
exit 2. The hand-off views of R12 are built by `make views-out
ROUTED=<R12's build folder> RUN=R12` and read back
(runs/r12_views_readback.txt). The die is fixed at 2,869 x 1,913 um.

What is closed and what is not, check by check, is given in the following
table.

| Check | Release 1.2 (R11, 55c0ada; sign-off at 82c47e5) | Release 1.3 (R12, 17fde55 and 36cd1ec) | Cause |
|---|---|---|---|
| Testbench, coverage, mutants | passed, 18 of 18 items, lines 99.87%, branches 98.1%, mutants 28 of 30 | passed, 18 of 18 items, lines 99.87%, branches 98.1%, mutants 28 of 30 (the RTL and testbench are unchanged) | |
| Timing (slack) | passed, all 45 items; setup +0.106 ns at ss, hold +0.044 ns at ff | passed, all 45 items; setup +0.057 ns at ss, hold +0.052 ns at ff | |
| Electrical, antenna, LVS, DRC, routing, IR, power, clocks and 17 more | passed | passed | |
| Record | runs/signoff.csv renewed by R11's sign-off | runs/signoff.csv renewed by R12 | |
| check-clocks (own) | failed: core_clk insertion 3.928 ns and skew 0.800 ns at ss | failed: core_clk insertion 3.537 ns at ss; skew 0.496 ns met; tt 1.992 and 0.277 ns, ff 1.313 and 0.170 ns; gates 1.024 to 1.109 ns, 96.8% gated and enable setup 1.571 ns at worst met | the tree is balanced again at the end of the global-route stage, and the ECO's clock repair adds no stage and fails the stage if the tree comes out later or wider (design plan, sections 3.2 and 6.4) |
| check-clock-slew (own) | passed, 0.743 ns at worst at ss | passed, 0.666 ns at worst at ss | |
| check-utilization, scan-shift, four-state (own) | passed: 46.03% at the floorplan and 52.32% routed; 8 chains over 2,757 shifts; 8,413 checks | passed: 46.03% at the floorplan and 52.66% routed; 8 chains over 2,757 shifts; 8,413 checks over 800 core_clk cycles | |

## Closing run R12

The following table gives each target against R12's result.

| Target | Specification | Measured in R12 |
|---|---|---|
| Testbench | 12 runs pass | passed (sign-off bench, 18 of 18 items) |
| No loss at the entry rate from a sender that respects stat_fifo, at the reset LEVELS | none lost | none lost in test=status_hold, status_sweep and status_random (release 1.2's RTL and testbench) |
| Egress entries, lookups per 1,000 cycles | 1000, 1000 | 1000, 1000 |
| Line and branch coverage | 90% | 99.87%, 98.1% |
| Cells | about 36,000 (ceiling 72,000) | 59,689 synthesized at DEPTH 8 |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 (record of run S0) |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2); 46.03% at the floorplan, held to 46 +/- 0.5%; 52.66% of the core routed |
| Setup, every corner and mode | met | met, +0.057 ns at ss |
| Hold, every corner and mode | met | met, +0.052 ns at ff |
| Slew and capacitance | Liberty and SDC limits | met (sign-off electrical); clock pins 0.666 ns at worst at ss |
| Antennas | none over the ratio | none |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.537 ns (missed), 0.496 ns at ss; 1.992 and 0.277 ns at tt; 1.313 and 0.170 ns at ff |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.024 to 1.109 ns |
| core_clk flops behind the gates | at least 85% | 96.8% |
| Gate enable setup, propagated clocks | met | met at every corner, 1.571 ns at worst (cg_stats, ss) |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 2.081, 0.394 ns; 1.776, 0.128 ns |
| Scan chains | 8, one domain each, shifting | 8, all shift on the final netlist (make scan-shift, 2,757 shifts) |
| Static IR drop | 3% per rail | passed (sign-off ir), 0.40% |
| Global route | no overflow | none |

Timing figures rest on the SRAM's typical-only Liberty view, derated by
10%, and are estimates where they touch the macros. The design is one flat
level, so the sign-off command's own timing is already flat. The flow took
9 minutes to the clock tree, 43 minutes for the global-route stage and 88
for the detailed route with its antenna rounds, both beside other work,
and 70 for the ECO that ran through, whose two rounds of 22 and 5 cells
moved seven delay cells of slow tree nets, took five out and routed
incrementally in new processes. R12 ended with 1,311 diodes, against 2,360
in R11. The cell area is 1,069,015 um2 (runs/r12_cell_area.txt), and the
power 155.4 mW (R11: 147.6 mW).

## Changes since release 1.2

| Change | Commit | Measured |
|---|---|---|
| ECO: a round that makes the core_clk tree at ss later or wider (latest sink or spread of the latest arrivals, to the picosecond) fails the stage, after the clock repair and at the save point of every round | 500f261 | on R11's route, with the split in series, the stage fails: 3.766 to 3.899 ns and 0.638 to 0.771 ns (run F1, runs/f1_eco_guard.txt) |
| Balancing with a clkbuf_16 facing the root net under a fixed ceiling; final balancing of core_clk at the end of the global-route stage (slow roots split in parallel, late delayed leaves trimmed, early leaves balanced to 0.3 ns); ECO clock repair by split in parallel | 17fde55 | R12's global-route stage: latest sink 3.505 ns, spread 0.287 ns, 137 diodes on 94 tree nets (R11: 3.843 ns, 0.552 ns, 1,153 on 248); split in parallel on R11's route: 3.751 and 0.623 ns (run F2) |
| ECO clock repair: a far delay cell whose input misses the slew limit moves halfway along its routed path with its diodes, and its leaf loses the delay cell next to it | 36089ca, 9ee125c, 58bfee0, 36cd1ec | R12's ECO, design review rows B6 to B8 |

No ECO patch or metal change of an earlier release is needed by the new
layout, and none stands in the tree.

## Earlier releases

Release 1.2 was made from the closing run R11 at 55c0ada, with its sign-off
at 82c47e5 (runs/r11_closing.rst): SIGNOFF PASS with 29 passed, the release
run SIGNOFF PASS with 30 passed, and check-clocks failing on core_clk
insertion 3.928 ns and skew 0.800 ns at ss. Release 1.1 was made from R10
at d6254b7 (runs/r10_closing.rst): SIGNOFF PASS with 29 passed, and the
release run SIGNOFF PASS with 30 passed, with core_clk insertion 3.680 ns
and skew 0.551 ns at ss. Release 1.0 was made from R6 at 7a13364
(runs/r6_closing.rst): SIGNOFF FAIL with 27 passed, on a stale pending row
and 11 clock pins over the slew limit. A rebuild of release 1.0 on another
machine parted from R6 at the first iteration of the detailed route, from
the order of the antenna buffers, which release 1.1 fixed (design review,
row H7).

## What a rebuild should give

The flow repeats itself on this machine at a fixed thread count, as far
as it was run twice: R6's, R9's and R10's stages up to the clock tree
wrote the same DEF, trial K1 and R10 the same global-route DEF, trial H6
(10 threads, with the code before the review of design review section 15)
and R12 the same figures through the first global-route balancing, and two
detailed routes of R6's global-route database (D1, D2, 12 threads) the
same counts and wires. R12 ran its stages up to the detailed route at
17fde55 and its ECO and sign-off at 36cd1ec in the same clone, since its
ECO starts at 17fde55 to 58bfee0 stopped (runs/r12_closing.rst). The flow
scripts after 36cd1ec differ from those only in comments, so a
rebuild of the current commit with NUM_THREADS=12 on a machine of this
kind should give R12's layout, and sign-off's record check compares it
with R12's figures in runs/signoff.csv. R12's ECO and later stages have
not been run twice. On another processor or at another thread count the
router was not tried, and the route may part after the global route, as
R6's rebuild and R9 did. The record check then fails until the rebuild is
recorded anew (`SIGNOFF_FLAGS=--record`).

## What is open

- core_clk insertion at ss: 3.537 ns in R12 against the 3.5 ns target,
  listed in signoff/pending, and 0.143 ns earlier than release 1.1's listed
  3.680 ns. The insertion is a listed miss after five attempts (R2's tree;
  the root share of runs X1 to X8; balancing on the fitted global-route
  estimate; a rule of double spacing that overflowed global routing; light
  stages below each gate, runs L1 to L7, G1 and G2); the sdlclkp_4 gate and
  cg_fifo's far sinks, about 1,100 um away, set the floor. The skew, 0.496
  ns, is met with 0.104 ns to spare; before the ECO it read 0.567 ns, with
  0.033 ns to spare.
- The ECO's clock repair leaves a slew miss on a net that a clock gate or a
  buf_16 drives, where the split in series used to repair it, and a split in
  parallel gains little where every load lies far from the driver (design
  review rows B3 and B4). A moved delay cell's new run and the round's
  detailed route can make other long tree nets slower: after R12's first
  round one more ungated root part and one cg_stats root part read 0.80 to
  0.90 ns at ss, and the latest sink went from 3.642 to 3.676 ns, which the
  second round mended.
- The ECO's check holds each round's repair on the round's own estimate.
  The extraction after a round's route is not held against the extraction
  before the round: in R12, round 1's route read 3.676 ns and 0.601 ns at
  ss, later and wider than the route before the ECO (3.642 and 0.567 ns)
  and over the skew limit, which round 2 mended (3.537 and 0.496 ns at
  sign-off). A check at the start of each round against the round before
  is still to be added.
- Long root nets of the ungated tree: the roots stand at the centre and
  their loads west of the SRAMs, so those nets run 1.4 to 1.6 mm round the
  macros, much of it on met1, and they are the slow nets that the ECO
  repairs. The final balancing's split in parallel keeps each part's net as
  long. Moving those roots to the loads' side made the tree 1.28 ns slower
  (U2).
- Tree nets on met1 and met2: the global-route stage ends with 22.0 mm of
  the core_clk tree above the leaves there in R12 (R11: 17.7 mm), since
  every tree net that an incremental route reroutes is assigned after the
  signals.
- The status loop's queueing terms (two core_clk cycles on one port, four
  where short last bursts of several ports meet, six at DEPTH 16) are the
  largest seen in probe simulations, not proven bounds, and the 9.3-cycle
  handshake figure is derived and was not seen in simulation beyond 8.3.
  The testbench runs the sender at a reaction of two cycles only, and at
  DEPTH 8 only. At DEPTH 16, which is not built, test=lookup_rate fails in
  its load-halving part.
- The egress throughput figure is exactly 1000 with 20- to 24-byte packets,
  with 4 to 8 entries left in the port FIFOs after the window; with 20- to
  96-byte packets the window reads 788 to 810, because each port holds only
  about SATISFIED_LEVEL entries when egress is released.
- The route stage's antenna rounds still route in the stage's own session.
- The repeat of the route on another processor or at another thread count
  was not tried, and the ECO and later stages were not run twice.
- The ECO's incremental global routes still write their congestion report
  into the working folder under a stray name when they end with
  congestion, although each names its report file. The report's content is
  right.
- The stated idle lookup latency (interface specification section 5.4) is
  not tested as an absolute figure: the ports show a lookup's cycle only
  against another lookup or a register write (design review row V3 of
  section 8).
- The Liberty models carry no derates, so a parent timing the models must
  keep the margin that the model-against-flat table shows (0.340 ns on egr_ready input setup at ss in R12, runs/r12_model_vs_flat.txt).
- The block is 1.66 times the planned cell count (record of run S0), and
  its cell area grew from 0.712 mm2 at the floorplan to 1.069 mm2
  routed in R12 (runs/r12_cell_area.txt).
- The release run (`signoff run --release`) was not made on R12's
  database. The sign-off of record is R12's own `make signoff`.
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
| `make grt route eco finish gds` | global route with repair, balancing and antenna repair on its parasitics, detailed route, repair on extracted parasitics (clock nets included) with a new route, fill and final netlists, GDS |
| `make views-out RUN=R12` | hand-off views from the final database into build/spi4rx/handoff/ (with `ROUTED=<folder>` from the routed folder of another checkout, which is taken as it stands, so that a fresh clone does not run the flow first): GDS, netlists with and without power pins, abstract LEF, SPEF per corner (the kit's max, nom and min rules), Liberty models and standalone SDC for func and shift at ss, tt and ff, the models' port slacks against flat timing (check/model_vs_flat.txt), and a read-back of every view (check/readback.txt, also `make views-readback`) |
| `make pin-order RUN=R12` | the pin order of the final database (also with `ROUTED`), written to doc/pin_order.txt (a generated file) |
| `make cell-area` | cell area of the final database by class (synthesized, clock tree, repair buffers, diodes and the rest) |
| `make checks` | the project's own checks: clock targets, clock slew, utilization, scan shift, four-state |
| `make signoff` | the layout to GDS, the whole `signoff run`, then the own checks on the final database; fails when any fails; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make early`, `make check-floorplan`, `make check-clocks`, `make check-clock-slew`, `make check-utilization` | checks of the placed database and of the clock tree; each own check has a `-fails` target that shows it failing on a bad input |
| `make four-state`, `make scan-shift` | the four-state reset check of the RTL and the scan shift simulation of the netlist |
| `make picture`, `make picture-routed` | the layout picture of the placed design, coloured by unit, and of the final GDS |
| `make route-repeat` | two detailed routes of the global-route database at the flow's thread count, stopped after iteration `REPEAT_ITERATIONS` (3), and the comparison of their violation counts and of every net's wires (build/spi4rx/repeat/compare.txt) |

The correlation of the flow's wire estimates with an extraction is
printed by `DESIGN_DB=build/spi4rx/6_final.odb
SPEF_DIR=build/signoff/spi4rx/parasitics openroad -no_init -exit
flow/correlate.tcl`, one session a corner.

`.ci/run` installs what CI needs and calls `make ci`. The thread count is
pinned by `NUM_THREADS` (8 by default, 4 in CI), and the crossing FIFO depth
by `DEPTH` (8).
