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

Release 1.0 is made from the closing run R6 at commit 7a13364, and the
design is not signed off. R6 is `make signoff SIGNOFF_FLAGS=--record
NUM_THREADS=12` from a clean clone of 7a13364 beside the working checkout,
run from synthesis to the own checks with the clone unchanged (record in
runs/r6_closing.rst). Its verdict is SIGNOFF FAIL with 27 checks passed,
and the release run on its database (`signoff run --release`) is SIGNOFF
FAIL with 28 passed. The RTL is frozen at commit d6ba521, and the die is
fixed at 2,869 x 1,913 um. The hand-off views of R6 are built by `make
views-out ROUTED=<R6's build folder> RUN=R6` and read back
(runs/r6_views_readback.txt).

What is closed and what is not, check by check:

| Check | R6 | Cause |
|---|---|---|
| Timing (slack) | passed, all 45 items; setup +0.103 ns at ss, hold +0.051 ns at ff | |
| LVS, DRC, routing, IR, power and 21 more | passed | |
| Antenna | no net over the ratio; failed only because the pending row of R4a's two nets had nothing under it, and that row is now removed | |
| Electrical | open: 11 pins over 0.75 ns of slew at ss | two ungated root nets of the core_clk tree, one of them routed 682 um on met1 along an SRAM edge, each with about 20 diodes; the ECO repairs no clock net |
| Record | runs/signoff.csv renewed by R6 | |
| check-clocks (own) | failed: core_clk insertion 3.697 ns at ss against 3.5 ns; skew 0.564 ns now met | the gate stage and cg_fifo's far sinks, after five attempts |
| check-clock-slew (own) | failed: the same 11 pins | as electrical |
| check-utilization, scan-shift, four-state (own) | passed | |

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

## What is open

- Slew at ss: 11 pins over 0.75 ns on two ungated root nets of the core_clk
  tree and their diodes. The global route put one of them 682 um on met1
  along an SRAM edge (1.07 ns), and the other reads 0.87 ns. Assigning the
  clock nets first held the first global route to 12 tree nets on met1 and
  met2, but the incremental routes of balancing, repair and antenna repair
  assign each rerouted tree net after the signals. R6's stage ended with
  16.9 mm of core_clk tree wire on met1 and met2 (R4: 14.5 mm), and its
  route with 31.9 mm (R4: 26.9 mm). The ECO repairs no clock net.
- core_clk insertion at ss: 3.697 ns against 3.5 ns. The skew is met
  (0.564 ns) since the leaves are balanced to 0.25 ns at global route.
  Five attempts are recorded (R2's tree; the root share of runs X1 to X8;
  balancing on the fitted global-route estimate; a rule of double spacing
  that overflowed global routing; light stages below each gate, runs L1
  to L7, G1 and G2, which read 3.576 ns at global route). The sdlclkp_4
  gate and cg_fifo's far sinks, about 1,100 um away, set the floor.
- The route stage's antenna rounds still route in the stage's own session,
  so each round starts from the markers of the route before it. R6's first
  round took 28 minutes from 7,781 violations. Only the ECO's routes run in
  new processes.
- The estimate at global route read 0.32 ns more setup at ss than R6's
  extraction of its route (R4: 0.35 ns). The setup margin is 0.40 ns, but
  the stage's repair only resizes and reached +0.257 ns, so the ECO still
  repairs the rest (28 cells in R6).
- The stated idle lookup latency (interface specification section 5.4) is
  not tested as an absolute figure: the ports show a lookup's cycle only
  against another lookup or a register write (design review row V3).
- The Liberty models carry no derates, so a parent timing the models must
  keep the margin that the model-against-flat table shows (0.344 ns on
  egr_ready input setup at ss in R6, runs/r6_model_vs_flat.txt).
- The flow scripts of this commit differ from R6's in one place: the ECO's
  incremental global routes name their congestion report, since without
  one the router wrote it into the checkout under a control character for
  a name. R6 itself left such a file in its clone.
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
