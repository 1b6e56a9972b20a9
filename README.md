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

![Routed layout, run R10: met1 to met4 and the macros](runs/routed.png)

The routed layout of run R10 (commit d6254b7), drawn from its GDS with
met1 to met4 shown (`make picture-routed`). The six SRAM macros stand in
two columns either side of the centre channel, which carries the
pass-through bus and the core_clk trunk. The placed layout of run P4,
coloured by unit, is in runs/placed.png.

## Status

Release 1.1 is made from the closing run R10 at commit d6254b7. R10 is
`make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12` from a clean clone of
d6254b7 beside the working checkout, on this machine (AMD EPYC, 15 cores,
OpenROAD 26Q2, Yosys 0.69), and its record is runs/r10_closing.rst. Its
verdict is SIGNOFF PASS with 29 checks passed
(runs/r10_signoff_verdict.txt), and the release run on its database
(`signoff run --release`) is SIGNOFF PASS with 30 checks passed, the record
among them (runs/r10_release_verdict.txt). The project's own check-clocks
still fails on core_clk insertion at ss (3.680 ns against 3.5 ns), a listed
miss in signoff/pending, so `make signoff` ends with exit 2. The RTL is
frozen at commit d6ba521, and the die is fixed at 2,869 x 1,913 um. The
hand-off views of R10 are built by `make views-out ROUTED=<R10's build
folder> RUN=R10` and read back (runs/r10_views_readback.txt).

Run R9, the same command from a clean clone of 6aa8962, was stopped by hand
in its detailed route. Its global-route database differed from R6's in the
names of two antenna buffers, and its route parted from R6's at the first
iteration. The stage had taken the loads of a net in the order of their
database handles, whose strings hold memory addresses. Commit d6254b7 takes
them in the order of their names (design review, row H7).

What is closed and what is not, check by check, is given in the following
table.

| Check | Release 1.0 (R6, 7a13364) | Release 1.1 (R10, d6254b7) | Cause |
|---|---|---|---|
| Timing (slack) | passed, all 45 items; setup +0.103 ns at ss, hold +0.051 ns at ff | passed, all 45 items; setup +0.082 ns at ss, hold +0.051 ns at ff | |
| Electrical | open: 11 pins over 0.75 ns of slew at ss | passed, 19 of 19 | two ungated root nets of the core_clk tree, routed round an SRAM largely on met1 and loaded with diodes, which R6's ECO did not repair. The ECO now splits such a net with a clkbuf_16. In R10 the same two nets read 1.066 ns before the split |
| Antenna | no net over the ratio; failed only on a stale pending row, since removed | passed | |
| LVS, DRC, routing, IR, power and 21 more | passed | passed | |
| Record | runs/signoff.csv renewed by R6 | runs/signoff.csv renewed by R10 | |
| check-clocks (own) | failed: core_clk insertion 3.697 ns at ss against 3.5 ns; skew 0.564 ns met | failed: core_clk insertion 3.680 ns at ss; skew 0.551 ns, gates 1.053 to 1.184 ns, 96.8% gated and enable setup 2.459 ns at worst met | the gate stage and cg_fifo's far sinks, after five attempts (signoff/pending) |
| check-clock-slew (own) | failed: the same 11 pins | passed, 0.671 ns at worst at ss | as electrical |
| check-utilization, scan-shift, four-state (own) | passed | passed: 46.03% at the floorplan and 52.27% routed; 8 chains over 2,757 shifts; 8,413 checks over 800 core_clk cycles | |

## Closing run R10

The following table gives each target against R10's result.

| Target | Specification | Measured in R10 |
|---|---|---|
| Testbench | 12 runs pass | passed (sign-off bench, 18 of 18 items) |
| Egress entries, lookups per 1,000 cycles | 1000, 1000 | 1000, 1000 |
| Line and branch coverage | 90% | passed (sign-off coverage) |
| Cells | about 36,000 (ceiling 72,000) | 59,689 synthesized at DEPTH 8 |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 (record of run S0) |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2); 46.03% at the floorplan, held to 46 +/- 0.5%; 52.27% of the core routed |
| Setup, every corner and mode | met | met, +0.082 ns at ss |
| Hold, every corner and mode | met | met, +0.051 ns at ff |
| Slew and capacitance | Liberty and SDC limits | met (sign-off electrical); clock pins 0.671 ns at worst at ss |
| Antennas | none over the ratio | none |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.680, 0.551 ns at ss (insertion missed); 2.071, 0.334 at tt; 1.374, 0.220 at ff |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.053 to 1.184 ns |
| core_clk flops behind the gates | at least 85% | 96.8% |
| Gate enable setup, propagated clocks | met | met at every corner, 2.459 ns at worst (cg_stats, ss) |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 1.970, 0.244 ns; 1.757, 0.095 ns |
| Scan chains | 8, one domain each, shifting | 8, all shift on the final netlist (make scan-shift, 2,757 shifts) |
| Static IR drop | 3% per rail | passed (sign-off ir) |
| Global route | no overflow | none |

Timing figures rest on the SRAM's typical-only Liberty view, derated by
10%, and are estimates where they touch the macros. The design is one flat
level, so the sign-off command's own timing is already flat. The flow took
11 minutes to the clock tree, 43 minutes for the global-route stage, 76 for
the detailed route with its antenna rounds and 42 for the ECO, whose one
round of 16 cells, two of them clock splits, routed incrementally in a new
process. R10 ended with 2,159 diodes, against 2,108 in R6. The cell area is
1,048,164 um2 (runs/r10_cell_area.txt), and the power 146.7 mW.

## Release 1.0

Release 1.0 was made from the closing run R6 at commit 7a13364 (record in
runs/r6_closing.rst). Its verdict was SIGNOFF FAIL with 27 checks passed,
on a stale pending row and on 11 clock pins over the slew limit at ss. A
rebuild of it on another machine, from a clean clone of a5dbf89 with
NUM_THREADS=12, parted from R6 at the first iteration of the detailed
route, though its global route gave the same figures:

| Figure | R6 | Rebuild of a5dbf89 |
|---|---|---|
| global-route stage: wire, setup at ss after repair and after antennas, diodes | 7,661,663 um, +0.257, +0.236 ns, 1,747 | the same |
| detailed route: first iteration, iterations to 0 | 56,039, 14 | 55,715, 21 |
| route stage's antenna rounds: nets (diodes); diodes after the stage | 228 (307), 17 (40), 4 (14); 2,108 | 239 (337), 15 (61); 2,145 |
| ECO: cells changed | 28 | 31 |
| setup at ss, hold at ff (sign-off) | +0.103, +0.051 ns | +0.067, +0.051 ns |
| slew pins over 0.75 ns at ss | 11, two ungated root nets | 17, three ungated root nets |
| verdict | SIGNOFF FAIL, 27 passed | SIGNOFF FAIL, 28 passed; record failed (8,778 excepted endpoints against 8,774 recorded) |
| core_clk insertion, skew at ss; gate arrivals | 3.697, 0.564 ns; 1.054 to 1.185 ns | 3.694, 0.569 ns; 1.049 to 1.180 ns |

R9 parted from R6 in the same way on this machine, from the order of the
antenna buffers, and that cause fits the rebuild too. The rebuild's own
database was not available to compare.

## Changes since release 1.0

The flow of commit d6254b7 differs from R6's in the ECO, in the order of
the antenna buffers, in two reports and in one new test, each tried on
copies of R6's databases or in run R9 (records in runs/u1_to_u7_tree_layers.rst
and runs/r10_closing.rst, design review section 13):

| Change | Trial | Measured |
|---|---|---|
| ECO repairs slew and capacitance misses on clock nets: a clkbuf driver one size up, else a clkbuf_16 halfway along the routed path that drives the loads beyond | E6 (the whole ECO stage on R6's route), R10 | E6: the two ungated root nets split, 11 slew pins at ss to 0, setup +0.103 ns at ss, hold +0.045 ns at ff, core_clk insertion 3.695 ns. R10: the same two nets split, 11 pins to 0, core_clk insertion 3.767 to 3.680 ns and spread 0.637 to 0.551 ns in the ECO's own figures |
| Global-route stage buffers a net's loads in the order of their names | K1 and R10 from the same clock-tree database | the same DEF from both stages; before the fix R9's database differed from R6's in two buffers and its route parted |
| Tree-layer report of the global-route stage over all four clocks, with the diodes on tree nets, after the first route and at the end | R7, R8, R10 | 44 nets and 9.7 mm on met1 and met2 after the first route, 93 nets and 22.7 mm and 866 diodes on 212 tree nets at the end |
| `make route-repeat`: two detailed routes of one global-route database, compared iteration by iteration and net by net | D1, D2 on R6's global route | identical counts (56,039, 28,780, 25,962, 5,952), identical wires on all 78,748 nets, equal to R6's own route |

Two changes were tried and withdrawn. Roots of the ungated tree that fall
inside an SRAM were moved to their loads' side of it (U2): the roots with
a load across a macro fell from 190 to 90 of 347, but the latest core_clk
sink came 1.28 ns later, so the tree keeps its roots. The whole design was
routed again clock-first at the end of the global-route stage, without
diodes on tree nets (U1, U3): that left 13 tree nets and 6.8 mm on met1
and met2 against 57 nets and 17.6 mm. But the route stage's antenna repair
then put 890 diodes on them and routed them low again (U4), and the
ECO's first extraction read core_clk at 3.779 ns with a spread of 0.626 ns
(U6). Closing runs R7 (43e3742) and R8 (7310b05) of that flow both stopped
in its global-route stage on DRT-9419 in the diode repair after that
route (runs/r7_grt_stop.txt, runs/r8_grt_tree_stop.txt).

## What a rebuild should give

The flow of d6254b7 repeats itself on this machine at a fixed thread
count, as far as it was run twice. R6's, R9's and R10's stages up to the
clock tree wrote the same DEF. Trial K1 and R10 ran the global-route stage
on that database and wrote the same DEF. Two detailed routes of R6's
global-route database (D1, D2, 12 threads) gave the same counts and wires
as each other and as R6's own route. The ECO and the later stages were not
run twice. A rebuild of d6254b7 with NUM_THREADS=12 on a machine of this
kind should therefore give R10's figures, and sign-off's record check
compares it with them. On another processor, or at another thread count,
the router was not tried, and a rebuild there should expect a route that
parts after the global route by about as much as R6's rebuild and R9 did:
R10's route began with 56,270 violations, R6's with 56,039 and the
rebuild's with 55,715, and the ECOs changed 16, 28 and 31 cells. The record
check then fails until the rebuild is recorded anew (`SIGNOFF_FLAGS=--record`).

## What is open

- core_clk insertion at ss: 3.680 ns in R10 against 3.5 ns (R6: 3.697
  ns), a listed miss after five attempts (R2's tree; the root share of runs
  X1 to X8; balancing on the fitted global-route estimate; a rule of double
  spacing that overflowed global routing; light stages below each gate,
  runs L1 to L7, G1 and G2). The sdlclkp_4 gate and cg_fifo's far sinks,
  about 1,100 um away, set the floor. Before its ECO, R10's route read
  3.767 ns, 0.07 ns later than R6's, and the two clock splits brought it
  back.
- Tree nets on met1 and met2: the incremental routes of the global-route
  stage leave 16.9 mm of the core_clk tree there in the guides, and the
  route 32.0 mm (R10), since every tree net that the route stage's antenna
  repair reroutes is assigned after the signals. A clock-first route at the
  end of the stage did not survive the route stage (U4). Keeping the tree
  nets' guides through the route stage's antenna rounds is still to be
  tried.
- Diodes on tree nets: 969 on 228 tree nets in R10's final database, up to
  78 on one (cg_stats_root_5_clk). The balancing puts a clkbuf_2 delay cell
  (gate 0.213 um2) at the end of long root runs, which the kit's antenna
  ratios allow about 50 um of met3 or met4 without a diode and about 370 um
  with one. Jumpers cannot go above met4. A larger gate there, or a clock
  buffer that splits the run, is still to be tried.
- The roots of the ungated tree stand on the far side of an SRAM from their
  loads (190 of 347 roots have a load across a macro), because a root that
  falls inside a macro goes to its nearest edge. Moving them to the loads'
  side made the tree 1.28 ns slower (U2). The two slowest root nets are
  split in the ECO instead.
- The route stage's antenna rounds still route in the stage's own session,
  and the global-route repair only resizes and reached +0.257 ns at ss
  against its 0.40 ns margin.
- The repeat of the route on another processor or at another thread count
  was not tried, and the ECO and later stages were not run twice.
- The ECO's incremental global routes still write their congestion report
  into the working folder under a stray name when they end with
  congestion, although each names its report file. In R10 the file was
  named after a Tcl command (`global_route -start_incremental`). The
  report's content is right.
- The stated idle lookup latency (interface specification section 5.4) is
  not tested as an absolute figure: the ports show a lookup's cycle only
  against another lookup or a register write (design review row V3).
- The Liberty models carry no derates, so a parent timing the models must
  keep the margin that the model-against-flat table shows (0.345 ns on egr_ready input setup at ss in R10,
  runs/r10_model_vs_flat.txt).
- The block is 1.66 times the planned cell count (record of run S0), and
  its cell area grew from 0.712 mm2 at the floorplan to 1.048 mm2 routed
  in R10 (runs/r10_cell_area.txt).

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
| `make views-out RUN=R10` | hand-off views from the final database into build/spi4rx/handoff/ (with `ROUTED=<folder>` from the routed folder of another checkout, which is taken as it stands, so that a fresh clone does not run the flow first): GDS, netlists with and without power pins, abstract LEF, SPEF per corner (the kit's max, nom and min rules), Liberty models and standalone SDC for func and shift at ss, tt and ff, the models' port slacks against flat timing (check/model_vs_flat.txt), and a read-back of every view (check/readback.txt, also `make views-readback`) |
| `make pin-order RUN=R10` | the pin order of the final database (also with `ROUTED`), written to doc/pin_order.txt (a generated file) |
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
