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

![Routed layout, run R11: met1 to met4 and the macros](runs/routed.png)

The routed layout of run R11 (commit 55c0ada), drawn from its GDS with
met1 to met4 shown (`make picture-routed`). The six SRAM macros stand in
two columns either side of the centre channel, which carries the
pass-through bus and the core_clk trunk. The placed layout of run P4,
coloured by unit, is in runs/placed.png.

## Status

Release 1.2 is made from the closing run R11. Its RTL differs from release
1.1 in one value: the reset SATISFIED_LEVEL of LEVELS is 20 (LEVELS
0x00001410), where it was 48. At 48 a port FIFO overflowed under a sender
that respects stat_fifo at the entry rate of interface specification
section 2.6, because the entries on their way between the pins and
stat_fifo landed after F reached the level. Section 2.6 now states how
soon such a sender must stop and the highest SATISFIED_LEVEL for which
no data is lost (24), the design plan derives the margin (section 7.2),
and the testbench's sender reads only stat_fifo.

R11's layout stages are `make signoff SIGNOFF_FLAGS=--record
NUM_THREADS=12` from a clean clone of 55c0ada beside the working checkout,
on this machine (AMD EPYC, 15 cores, OpenROAD 26Q2, Yosys 0.69, signoff
1.6d), with the flow of release 1.1. That checkout still held the
testbench of release 1.1, whose forced-status check cannot hold at a
level of 20, so its own sign-off run failed bench, coverage, mutants and
gatesim on test=xfifo_overflow while every layout check passed. The
sign-off of the release is `make signoff BUILD=<R11's build folder>
SIGNOFF_FLAGS=--record NUM_THREADS=12` from the working checkout at
commit 82c47e5, whose testbench came in 2016d5c. No commit after 55c0ada
changes an input of the flow. Its verdict is SIGNOFF PASS with 29 checks
passed (runs/r11_signoff_verdict.txt), and the release run on the same
database (`signoff run --release`) is SIGNOFF PASS with 30 checks passed,
the record among them (runs/r11_release_verdict.txt).
The project's own check-clocks fails on core_clk insertion (3.928 ns
against 3.5 ns) and skew (0.800 ns against 0.6 ns) at ss, both listed in
signoff/pending, so `make signoff` ends with exit 2. The record of R11 is
runs/r11_closing.rst, and the hand-off views of R11 are built by `make
views-out ROUTED=<R11's build folder> RUN=R11` and read back
(runs/r11_views_readback.txt). The die is fixed at 2,869 x 1,913 um.

What is closed and what is not, check by check, is given in the following
table.

| Check | Release 1.1 (R10, d6254b7) | Release 1.2 (R11, 55c0ada; sign-off at 82c47e5) | Cause |
|---|---|---|---|
| Testbench, coverage, mutants | passed; the sender stopped each port on the reference model's count, and no test ran section 2.6 at the reset LEVELS | passed, 18 of 18 items, lines 99.87%, branches 98.1%, mutants 28 of 30 (20 of 20 in control logic); three new tests run section 2.6 at the reset LEVELS from a sender that reads only stat_fifo | the new tests lose data at a reset SATISFIED_LEVEL of 48 |
| Timing (slack) | passed, all 45 items; setup +0.082 ns at ss, hold +0.051 ns at ff | passed, all 45 items; setup +0.106 ns at ss, hold +0.044 ns at ff | |
| Electrical, antenna, LVS, DRC, routing, IR, power, clocks and 17 more | passed | passed | |
| Record | runs/signoff.csv renewed by R10 | runs/signoff.csv renewed by R11's sign-off | |
| check-clocks (own) | failed: core_clk insertion 3.680 ns at ss; skew 0.551 ns met | failed: core_clk insertion 3.928 ns and skew 0.800 ns at ss; tt and ff met; gates 1.022 to 1.111 ns, 96.8% gated and enable setup 1.776 ns at worst met | before the ECO R11's tree read 3.766 ns and 0.638 ns, as R10's did (3.767, 0.637). The ECO's clock repair split two slow root nets whose loads were not the latest, so each split added a buffer stage and made those loads the latest (runs/r11_closing.rst) |
| check-clock-slew (own) | passed, 0.671 ns at worst at ss | passed, 0.743 ns at worst at ss | |
| check-utilization, scan-shift, four-state (own) | passed | passed: 46.03% at the floorplan and 52.32% routed; 8 chains over 2,757 shifts; 8,413 checks over 800 core_clk cycles | |

## Closing run R11

The following table gives each target against R11's result.

| Target | Specification | Measured in R11 |
|---|---|---|
| Testbench | 12 runs pass | passed (sign-off bench, 18 of 18 items) |
| No loss at the entry rate from a sender that respects stat_fifo, at the reset LEVELS | none lost | none lost in test=status_hold, status_sweep and status_random; at most 43 entries in a port FIFO of 64 (probe outside the bench) |
| Egress entries, lookups per 1,000 cycles | 1000, 1000 | 1000, 1000 |
| Line and branch coverage | 90% | 99.87%, 98.1% |
| Cells | about 36,000 (ceiling 72,000) | 59,689 synthesized at DEPTH 8 |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 (record of run S0) |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2); 46.03% at the floorplan, held to 46 +/- 0.5%; 52.32% of the core routed |
| Setup, every corner and mode | met | met, +0.106 ns at ss |
| Hold, every corner and mode | met | met, +0.044 ns at ff |
| Slew and capacitance | Liberty and SDC limits | met (sign-off electrical); clock pins 0.743 ns at worst at ss |
| Antennas | none over the ratio | none |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.928, 0.800 ns at ss (both missed); 2.221, 0.479 at tt; 1.462, 0.303 at ff |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.022 to 1.111 ns |
| core_clk flops behind the gates | at least 85% | 96.8% |
| Gate enable setup, propagated clocks | met | met at every corner, 1.776 ns at worst (cg_stats, ss) |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 2.026, 0.335 ns; 1.716, 0.074 ns |
| Scan chains | 8, one domain each, shifting | 8, all shift on the final netlist (make scan-shift, 2,757 shifts) |
| Static IR drop | 3% per rail | passed (sign-off ir), 0.38% |
| Global route | no overflow | none |

Timing figures rest on the SRAM's typical-only Liberty view, derated by
10%, and are estimates where they touch the macros. The design is one flat
level, so the sign-off command's own timing is already flat. The flow took
9 minutes to the clock tree, 31 minutes for the global-route stage, 56 for
the detailed route with its antenna rounds and 29 for the ECO, whose one
round of 14 cells, two of them clock splits, routed incrementally in a new
process. R11 ended with 2,360 diodes, against 2,159 in R10. The cell area
is 1,050,803 um2 (runs/r11_cell_area.txt), and the power 147.6 mW.

## Changes since release 1.1

| Change | Commit | Measured |
|---|---|---|
| Reset SATISFIED_LEVEL 20 (LEVELS 0x00001410), and the reference model's reset value with it | 55c0ada | the new tests fail on a copy of the RTL at 48 (status_hold with DROPPED[1] 1 and 67 entries held, status_sweep with DROPPED[6] 2, status_random on five seeds of six) and pass at 20 |
| Testbench sender that knows only stat_fifo, with a reaction of two spi_rx_clk cycles; tests status_hold, status_sweep and status_random; both throughput figures measured from a backlog built at the reset LEVELS with no cap; the cap on entries in flight removed from every test | 2016d5c | bench, coverage and mutants pass; egress figure 1000 with 20- to 24-byte packets, 788 to 810 with 20- to 96-byte packets (printed, not the figure) |
| Interface specification: the sender's reaction and the highest SATISFIED_LEVEL in section 2.6, the pipeline bound in 4.2, and the gaps of sections 2.1 to 7.2 closed; integration notes section 6 on which resets are sampled | 485a194, 82c47e5 | the loop derived from the RTL and measured in probe simulations, and reviewed (design review section 14) |

The change was laid out by a new run of the whole flow, so no ECO patch
stands in the tree. The flow and its scripts are release 1.1's.

## Earlier releases

Release 1.1 was made from the closing run R10 at commit d6254b7
(runs/r10_closing.rst): SIGNOFF PASS with 29 passed, and the release run
SIGNOFF PASS with 30 passed. Release 1.0 was made from R6 at 7a13364
(runs/r6_closing.rst): SIGNOFF FAIL with 27 passed, on a stale pending row
and 11 clock pins over the slew limit, which the ECO's clock repair of
release 1.1 mended. A rebuild of release 1.0 on another machine parted
from R6 at the first iteration of the detailed route, from the order of
the antenna buffers, which release 1.1 fixed (design review, row H7).

## What a rebuild should give

The flow repeats itself on this machine at a fixed thread count, as far
as it was run twice: R6's, R9's and R10's stages up to the clock tree
wrote the same DEF, trial K1 and R10 the same global-route DEF, and two
detailed routes of R6's global-route database (D1, D2, 12 threads) the
same counts and wires. R11 was run once, and its ECO and later stages have
not been run twice in any run. A rebuild of 82c47e5 or later with
NUM_THREADS=12 on a machine of this kind should give R11's layout, and
sign-off's record check compares it with R11's figures in runs/signoff.csv.
On another processor or at another thread count the router was not tried,
and the route may part after the global route, as R6's rebuild and R9 did.
The record check then fails until the rebuild is recorded anew
(`SIGNOFF_FLAGS=--record`).

## What is open

- core_clk insertion and skew at ss: 3.928 and 0.800 ns in R11 against
  3.5 and 0.6 ns, listed in signoff/pending. Before its ECO, R11's route
  read 3.766 and 0.638 ns, as R10's did, so the skew would have missed by
  0.038 ns without the splits. The insertion is a listed miss after five
  attempts (R2's tree; the root share of runs X1 to X8; balancing on the
  fitted global-route estimate; a rule of double spacing that overflowed
  global routing; light stages below each gate, runs L1 to L7, G1 and G2);
  the sdlclkp_4 gate and cg_fifo's far sinks, about 1,100 um away, set the
  floor.
- The ECO's clock repair splits a net that misses its slew limit with a
  clkbuf_16 in series and only warns when the tree comes out later. In R10
  the split nets held the latest sinks and the splits helped; in R11 they
  did not, and the insertion rose from 3.766 to 3.928 ns. A repair that
  keeps the latest arrival, such as moving the root driver along its path
  where all its loads lie beyond the split, is not tried.
- Tree nets on met1 and met2: the route leaves 26.6 mm of the core_clk tree
  above the leaves there in R11 (R10: 31.6 mm), since every tree net that
  the route stage's antenna repair reroutes is assigned after the signals.
  Keeping the tree nets' guides through the route stage's antenna rounds
  is still to be tried.
- Diodes on tree nets: 1,153 on 248 tree nets at the end of the global-route
  stage in R11 (R10: 866 on 212), and 1,162 on 213 core_clk tree nets in
  the final database, up to 134 on cg_stats_root_5_clk. A larger
  gate at the end of long root runs, or a clock buffer that splits the run,
  is still to be tried.
- The roots of the ungated tree stand on the far side of an SRAM from their
  loads, because a root that falls inside a macro goes to its nearest edge.
  Moving them to the loads' side made the tree 1.28 ns slower (U2).
- The status loop's queueing terms (two core_clk cycles on one port, four
  where short last bursts of several ports meet, six at DEPTH 16) are the
  largest seen in probe simulations, not proven bounds, and the 9.3-cycle
  handshake figure is derived and was not seen in simulation beyond 8.3.
  The testbench runs the sender at a reaction of two cycles only, and at
  DEPTH 8 only. At DEPTH 16, which is not built, test=lookup_rate fails in
  its load-halving part, as it did before this release.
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
  keep the margin that the model-against-flat table shows (0.337 ns on
  egr_ready input setup at ss in R11, runs/r11_model_vs_flat.txt).
- The block is 1.66 times the planned cell count (record of run S0), and
  its cell area grew from 0.712 mm2 at the floorplan to 1.051 mm2 routed
  in R11 (runs/r11_cell_area.txt).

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
| `make views-out RUN=R11` | hand-off views from the final database into build/spi4rx/handoff/ (with `ROUTED=<folder>` from the routed folder of another checkout, which is taken as it stands, so that a fresh clone does not run the flow first): GDS, netlists with and without power pins, abstract LEF, SPEF per corner (the kit's max, nom and min rules), Liberty models and standalone SDC for func and shift at ss, tt and ff, the models' port slacks against flat timing (check/model_vs_flat.txt), and a read-back of every view (check/readback.txt, also `make views-readback`) |
| `make pin-order RUN=R11` | the pin order of the final database (also with `ROUTED`), written to doc/pin_order.txt (a generated file) |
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
