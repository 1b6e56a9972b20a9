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

![Routed layout, run R6: met1 to met4 and the macros](runs/routed.png)

The routed layout of run R6 (commit 7a13364), drawn from its GDS with
met1 to met4 shown. The six SRAM macros stand in two columns either side
of the centre channel, which carries the pass-through bus and the core_clk
trunk. The placed layout of run P4, coloured by unit, is in
runs/placed.png.

## Status

Release 1.0, made from the closing run R6 at commit 7a13364, is the current
release, and the design is not signed off. R6 is `make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=12` from a clean clone of 7a13364 beside
the working checkout (record in runs/r6_closing.rst). Its verdict is SIGNOFF
FAIL with 27 checks passed, and the release run on its database (`signoff
run --release`) is SIGNOFF FAIL with 28 passed. The RTL is frozen at commit
d6ba521, and the die is fixed at 2,869 x 1,913 um. The hand-off views of R6
are built by `make views-out ROUTED=<R6's build folder> RUN=R6` and read
back (runs/r6_views_readback.txt).

Release 1.1 is not made. Its closing runs R7 (commit 43e3742) and R8
(7310b05) both stopped in the global-route stage on DRT-9419, in a
clock-first route of the tree at the end of that stage. That route was then
withdrawn, since trials showed that the route stage undoes it and that the
tree comes out slower. The flow of this commit is R6's through the detailed
route, with the ECO's repair of clock nets added. Trial U7 took R6's route
through that ECO (trial E6), the finish and GDS stages and `make signoff`,
and its verdict was SIGNOFF PASS with 29 checks passed
(runs/u7_signoff_verdict.txt). U7 is a trial on R6's route and no
release, and no closing run of this flow has been made.

What is closed and what is not, check by check:

| Check | Release 1.0 (R6) | Trial U7 (R6's route, this ECO) | Cause |
|---|---|---|---|
| Timing (slack) | passed, all 45 items; setup +0.103 ns at ss, hold +0.051 ns at ff | passed, all 45 items; setup +0.103 ns, hold +0.045 ns | |
| Electrical | open: 11 pins over 0.75 ns of slew at ss | passed, 19 of 19 | R6: two ungated root nets of the core_clk tree, routed round an SRAM largely on met1, each with about 20 diodes, which the ECO did not repair. The ECO now splits such a net with a clkbuf_16 |
| Antenna | no net over the ratio; failed only on a stale pending row, since removed | passed | |
| LVS, DRC, routing, IR, power and 21 more | passed | passed | |
| Record | runs/signoff.csv renewed by R6 | recorded in the trial's clone only | |
| check-clocks (own) | failed: core_clk insertion 3.697 ns at ss against 3.5 ns; skew 0.564 ns met | failed: 3.695 ns; skew 0.562 ns met | the gate stage and cg_fifo's far sinks, after five attempts |
| check-clock-slew (own) | failed: the same 11 pins | passed, worst 0.724 ns at ss | as electrical |
| check-utilization, scan-shift, four-state (own) | passed | passed (utilization and scan-shift with R6's floorplan and chain report) | |

## Closing run R6

The following table gives each target against R6's result.

| Target | Specification | Measured in R6 |
|---|---|---|
| Testbench | 12 runs pass | passed (sign-off bench, 18 of 18 items) |
| Egress entries, lookups per 1,000 cycles | 1000, 1000 | 1000, 1000 |
| Line and branch coverage | 90% | passed (sign-off coverage) |
| Cells | about 36,000 (ceiling 72,000) | 59,689 synthesized at DEPTH 8 |
| Crossing FIFO depth | 8 or 16, nearer 36,000 cells | 8 (record of run S0) |
| Die | 3:2, 46% utilization | 2,869 x 1,913 um (5.488 mm2); 46.03% at the floorplan, held to 46 +/- 0.5%; 52.27% of the core routed |
| Setup, every corner and mode | met | met, +0.103 ns at ss |
| Hold, every corner and mode | met | met, +0.051 ns at ff |
| Slew and capacitance | Liberty and SDC limits | 11 pins over 0.75 ns at ss, 1.07 ns at worst, all on two core_clk root nets (missed); capacitance met |
| Antennas | none over the ratio | none |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.697, 0.564 ns at ss (insertion missed); 2.083, 0.346 at tt; 1.358, 0.203 at ff |
| Regional gate clock arrival at ss | 1.0 to 1.6 ns | 1.054 to 1.185 ns |
| core_clk flops behind the gates | at least 85% | 96.8% |
| Gate enable setup, propagated clocks | met | met at every corner, 2.519 ns at worst (cg_stats, ss) |
| spi_rx_clk, line_clk insertion and skew at ss | 3.0 ns, 0.6 ns | 1.965, 0.243 ns; 1.759, 0.098 ns |
| Scan chains | 8, one domain each, shifting | 8, all shift on the final netlist (make scan-shift) |
| Static IR drop | 3% per rail | passed (sign-off ir) |
| Global route | no overflow | none |

Timing figures rest on the SRAM's typical-only Liberty view, derated by
10%, and are estimates where they touch the macros. The design is one flat
level, so the sign-off command's own timing is already flat. The flow took
12 minutes to the clock tree, 27 minutes for the global-route stage, 70 for
the detailed route with its antenna rounds and 42 for the ECO, whose one
round of 28 cells routed incrementally in new processes (R4's took about
two hours with a full route). R6 ended with 2,147 diodes, against 8,678 in
R4a. The cell area is 1,048,225 um2 (runs/r6_cell_area.txt), and the power
146.7 mW.

## Third closure round

The flow of commit 7a13364 changes four things against R4's, each tried on
copies of R4's databases (record in runs/e4_to_b1_closure3.rst, design
review sections 11 and 12):

| Change | Trial | Measured |
|---|---|---|
| ECO route in new OpenROAD processes, guides only near the changes, nets that reach a pin across a router clip line rerouted first | E4 on R4's route and change of 24 cells | 99 nets routed from 989 to 0 violations in 9 iterations and 561 s at four threads, no DRT-1231 stop, no untouched net changed (R4: four calls ending at 1,053 to 2,362, then a full route of about two hours) |
| Clock nets assigned to layers first at global route | Y1, Y2 on R4's tree | core_clk tree wire on met1 and met2 from 14.5 mm on 70 nets to 11.3 mm on 38 nets, none on ungated_root_6_clk |
| Buffers for SRAM inputs with long runs and for data nets that take more than four diodes, slew repaired with the diodes in place | A1, A2 on R4's tree | 1,470 diodes at global route against 5,535, no slew or capacitance violation, setup +0.265 ns at ss |
| Leaves balanced to 0.25 ns at global route, setup margin 0.40 ns | B1 on R4's tree; R4's path analysis | skew 0.406 ns at the end of the stage against 0.487 ns; R4's worst 20 paths lost 0.361 ns on average from estimate to extraction, almost all in the capacitance of long coupled nets |

The fifth core_clk tree attempt (runs L1 to L7, G1 and G2) let each gate
drive a few clkbuf_16 beside it and split the upper stages to about
0.2 pF. Its best read 3.576 ns at global route, against the 3.40 ns that a
new tree needed, so the flow keeps R4's tree with the tighter balancing.
Run R5, the first `make signoff` of these changes (commit 1bd7bcb), stopped
in its global-route stage on DPL-0033, when the slew repair after the
diodes widened a FIRM channel flop onto its tap. That fix, one for the
ECO's second round (RSZ-0074 on nets whose global route misses a pin) and
the fixes of the review are in commit 7a13364, the commit of run R6.

## Changes since release 1.0

The flow of commit 88ac776 differs from R6's in the ECO, in two reports and
in one new test, each tried on copies of R6's databases (record in
runs/u1_to_u7_tree_layers.rst, design review section 13):

| Change | Trial | Measured |
|---|---|---|
| ECO repairs slew and capacitance misses on clock nets: a clkbuf driver one size up, else a clkbuf_16 halfway along the routed path that drives the loads beyond | E5 (one round on R6's ECO output), E6 (the whole ECO stage on R6's route) | E6: the two ungated root nets split, 11 slew pins at ss to 0, 30 cells in all, setup +0.103 ns at ss, hold +0.045 ns at ff, core_clk insertion 3.695 ns and spread 0.562 ns at ss (R6: 3.697, 0.564) |
| Tree-layer report of the global-route stage over all four clocks, with the diodes on tree nets, after the first route and at the end | R7, R8 | as R6 up to the stage's end: 44 nets and 9.7 mm on met1 and met2 after the first route, 93 nets and 22.7 mm and 866 diodes on 212 tree nets at the end |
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

The flow repeats itself on one machine at a fixed thread count. R7's and
R8's stages up to the clock tree wrote the same DEF as R6's, their
global-route stages gave R6's figures to the micron, and two detailed
routes of R6's global-route database (D1, D2, 12 threads, AMD EPYC with 15
cores, OpenROAD 26Q2, Yosys 0.69) gave the same counts and wires as each
other and as R6. A rebuild of release 1.0 on another machine, from a clean
clone of a5dbf89 with NUM_THREADS=12, parted from R6 at the first iteration
of the detailed route, though its global route gave the same figures:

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

Whether that parting came from the global-route database, in something
that its reports do not show, or from the router on the other processor
was not settled, since that database was not available here. A rebuild on
a machine of this kind at 12 threads should therefore give the recorded
figures exactly, and one elsewhere a route that can part after the global
route by about as much as the table shows. The sign-off record check then
fails on such a rebuild until it is recorded anew (`SIGNOFF_FLAGS=--record`).

## What is open

- Release 1.1 is not made. Its closing run, `make signoff
  SIGNOFF_FLAGS=--record NUM_THREADS=12` from a clean clone of a commit of
  this flow, takes about 3 h 20 min and was not run after R7 and R8
  stopped. By the repeats above it should give R6's databases up to the
  detailed route and an ECO like E6's.
- Tree nets on met1 and met2: the incremental routes of the global-route
  stage leave 57 tree nets and 17.6 mm there (R6), and the route stage's
  antenna repair routes every tree net that gets a diode again, after the
  signals. A clock-first route at the end of the stage did not survive the
  route stage (U4). Keeping the tree nets' guides through the route stage's
  antenna rounds is still to be tried.
- Diodes on tree nets: 968 on 228 tree nets in R6's route, up to 78 on one
  (cg_stats_root_5_clk). The balancing puts a clkbuf_2 delay cell (gate
  0.213 um2) at the end of long root runs, which the kit's antenna ratios
  allow about 50 um of met3 or met4 without a diode and about 370 um with
  one. Jumpers cannot go above met4. A larger gate there, or a clock buffer
  that splits the run, is still to be tried.
- The roots of the ungated tree stand on the far side of an SRAM from their
  loads (190 of R6's 347 roots have a load across a macro), because a root
  that falls inside a macro goes to its nearest edge. Moving them to the
  loads' side made the tree 1.28 ns slower (U2).
- core_clk insertion at ss: 3.697 ns in R6 against 3.5 ns, after five
  attempts (R2's tree; the root share of runs X1 to X8; balancing on the
  fitted global-route estimate; a rule of double spacing that overflowed
  global routing; light stages below each gate, runs L1 to L7, G1 and G2).
  The sdlclkp_4 gate and cg_fifo's far sinks, about 1,100 um away, set the
  floor.
- The route stage's antenna rounds still route in the stage's own session
  (R6's first round took 28 minutes), and the global-route repair only
  resizes and reached +0.257 ns at ss against its 0.40 ns margin.
- tool: the ECO's incremental global routes still write their congestion
  report into the working folder under a stray name when they end with
  congestion, although each names its report file. In trial E6 one file was
  named after a Tcl command (`global_route -start_incremental`) and one had
  control characters for a name, which suggests that the router keeps the
  name by reference. The report's content is right.
- The stated idle lookup latency (interface specification section 5.4) is
  not tested as an absolute figure: the ports show a lookup's cycle only
  against another lookup or a register write (design review row V3).
- The Liberty models carry no derates, so a parent timing the models must
  keep the margin that the model-against-flat table shows (0.344 ns on
  egr_ready input setup at ss in R6, runs/r6_model_vs_flat.txt).
- The block is 1.66 times the planned cell count (record of run S0), and
  its cell area grew from 0.712 mm2 at the floorplan to 1.048 mm2 routed
  in R6 (runs/r6_cell_area.txt).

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
| `make grt route eco finish gds` | global route with repair, balancing and antenna repair on its parasitics and a clock-first route of the whole design at its end, detailed route, repair on extracted parasitics (clock nets included) with a new route, fill and final netlists, GDS |
| `make views-out RUN=R6` | hand-off views from the final database into build/spi4rx/handoff/ (with `ROUTED=<folder>` from the routed folder of another checkout, which is taken as it stands, so that a fresh clone does not run the flow first): GDS, netlists with and without power pins, abstract LEF, SPEF per corner (the kit's max, nom and min rules), Liberty models and standalone SDC for func and shift at ss, tt and ff, the models' port slacks against flat timing (check/model_vs_flat.txt), and a read-back of every view (check/readback.txt, also `make views-readback`) |
| `make pin-order RUN=R6` | the pin order of the final database (also with `ROUTED`), written to doc/pin_order.txt (a generated file) |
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
