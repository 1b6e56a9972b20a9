..
   ===========================================================================
   u1_to_u7_tree_layers.rst    tree layers, route repeats and ECO clock trials
   ===========================================================================

===================================================
U1 to U7: tree layers, route repeats and clock ECO
===================================================

Release 1.0 (run R6) missed the 0.75 ns slew limit at ss on 11 pins of two
ungated core_clk root nets, and a rebuild of it on another machine parted
from R6 at the first iteration of the detailed route. The trials below
found the causes and tried the fixes on copies of R6's databases, which
were built at commit 7a13364. Figures are at ss_100C_1v60 unless a corner
is named.

Root nets round the SRAMs (U2)
==============================

Both slow nets, ungated_root_7_clk and ungated_root_8_clk, are driven by a
clkbuf_16 at the east edge of the port FIFO's SRAM slice 1 (x 1,369 um),
and their loads, four clkbuf_2 delay cells each, lie west of it (x 267 to
597 um). Each net therefore runs round the macro, and in R6 it was routed
with 829 and 787 um of met1. The tree places each root a fifth of the way
from its driver to its loads, and a root that falls inside a macro is put
on the macro's nearest edge, which for these roots is the edge facing the
centre tap. 190 of R6's 347 roots have a load across a macro.

In trial U2 a root inside a macro was moved instead to the point where the
line to its loads leaves the macro. That halved the roots with a load
across a macro (90), but the wire moved onto the fanout nets, and before
balancing the latest core_clk sink came at 4.968 ns against 3.686 ns, with
83 leaves still early after 12 rounds of balancing. The change was
dropped, and the tree keeps its roots.

Tree layers at the end of the global-route stage (U1, U3)
=========================================================

At the end of R6's global-route stage the tree above the leaves kept 57
nets and 17.6 mm on met1 and met2, against 12 nets and 5.8 mm after the
stage's first route, and 211 tree nets carried 865 diodes. Each
incremental route of the stage (balancing, repair, antenna repair)
assigns the nets that it reroutes after the signals. The stage now ends by
taking the diodes off the tree nets and routing the whole design again,
clock nets first. The following table gives the steps of trial U1 on R6's
stage output.

================================== ============ ============ ============
Step                               Tree nets on Tree wire on Diodes on
                                   met1, met2   met1, met2   tree nets
================================== ============ ============ ============
R6, end of stage                   57           17,588 um    865 on 211
Full clock-first route             13           6,921 um     0
Diode repair of all nets           39           12,868 um    925 on 215
================================== ============ ============ ============

A diode makes the router route its net again, after the signals, so the
diode repair undid most of the gain. The tree nets took 4.3 diodes each on
average and up to 35, since a long run ends at the small gate of a clkbuf_2
delay cell (0.213 um2). Jumpers keep a net's route, so the stage
repairs all nets with jumpers first, keeps the tree nets' guides as they
stand, repairs the rest with diodes, and takes the diodes off the tree
nets again. Their antennas are left to the route stage, which places a
diode after the detailed route and joins it where it stands (1.3 diodes
per net in R6's route stage).

With existing diodes taken out, repair_antennas stopped with a
segmentation fault in RepairAntennas::setDiodeLoc, in every variant that
kept R6's diode names. It names its diodes by its own count, which was then
lower than the highest ANTENNA number in use. The stage renames the
remaining diodes first, and the repair then ran through (U1). Trial U3 ran
the stage's new end on R6's stage output. The following table compares it
with R6.

=================================== ============ ============
Figure                              R6           U3
=================================== ============ ============
Tree nets on met1 and met2          57           13
Tree wire on met1 and met2          17,588 um    6,755 um
Diodes on tree nets                 865 on 211   0
Diodes in all                       1,747        2,248
Setup at ss, after antennas         +0.236 ns    +0.228 ns
Hold at ff, after antennas          +0.053 ns    +0.053 ns
Slew violations, after antennas     6            0
Antenna pins left to the route      (none)       234
=================================== ============ ============

U3's timing after antennas is taken on the router's own routes, in which
the tree nets that got diodes in the diode pass are still routed low. The
13 nets left on met1 and met2 are root nets of the gated trees beside the
SRAMs (cg_pack_root_50_clk 697 um, cg_egress_root_34_clk 738 um of met1).
The balancing's delay nets (1,992 in R6, median 3.0 um, longest 18.4 um)
are routed on met1 and met2 from met3 and met4 guides, since the two cells
stand side by side. Their worst slew at ss in R6 was 0.107 ns, so they cost
nothing and are left as they are.

Route repeats (D1, D2)
======================

A rebuild of release 1.0 on another machine, from a clean clone of a5dbf89
at 12 threads, gave R6's global-route figures to the micron (7,661,663 um,
+0.257 and +0.236 ns, 1,747 diodes), but its detailed route began with
55,715 violations against R6's 56,039 and needed 21 iterations against 14.
From there its antenna rounds, its ECO (31 cells against 28) and its
sign-off figures parted from R6's.

Runs D1 and D2 routed R6's global-route database twice on this machine (AMD
EPYC, 15 cores) with OpenROAD 26Q2 at 12 threads, one after the other, with
other work running beside them, each to the end of iteration 3 (make
route-repeat, flow/route_repeat.tcl). The following table gives their
violation counts beside those of R6's own route stage, which ran on a
machine of the same kind.

========= ============ ============ ============
Iteration R6           D1           D2
========= ============ ============ ============
0         56,039       56,039       56,039
1         28,780       28,780       28,780
2         25,962       25,962       25,962
3         5,952        5,952        5,952
========= ============ ============ ============

flow/route_compare.py found the wires of all 78,748 nets equal, and the two
DEF files and DRC reports were identical byte for byte. Each route took 18
minutes with 6.1 GB. The router therefore repeats itself on one database at
a fixed thread count, whatever else the machine runs. The global-route
stage gave the same figures on both machines, so the parting lies either
in the global-route database (something that its reports do not show) or
in the router on the other machine (its processor or libraries). That
machine's database was not available here, so which of the two was not
settled. The comparison script was seen to fail on copies of D1 with one
coordinate or one via changed (exit 1), with a cut DEF file and with an
empty count (exit 2).

A rebuild should therefore expect R7's figures exactly on a machine of this
kind, and elsewhere a route that parts after the global route, with the
spread of R6 and its rebuild: 56,039 against 55,715 violations in the first
iteration, 28 against 31 ECO cells, setup at ss within 0.04 ns (+0.103
against +0.067 ns), hold the same and 11 against 17 slew pins. The record
check of sign-off compares such a rebuild with R7's recorded figures, and
it failed on the rebuild of release 1.0 (8,778 excepted endpoints against
8,774 recorded).

Clock-net repair in the ECO (E5, E6)
====================================

The ECO's data repair leaves clock nets alone, and R6's second round found
no cell to change. Each ECO round now repairs a slew or capacitance miss on
a clock net after its extraction and ahead of the data repair: by the
driver's size where a larger clkbuf exists, and otherwise by a clkbuf_16
at the middle of the routed path to the farthest load, which drives the
loads beyond. On a placement estimate with met1's resistance a clkbuf_16
gave 0.28 and 0.31 ns on the two halves of ungated_root_7_clk and left the
insertion at 3.725 ns, and a clkbuf_8 gave 0.45 ns on the far half and
3.841 ns.

Trial E5 ran one ECO round at four threads on R6's final ECO database.
Both root nets were split, the route took 552 s (373, 25, 3 and 0
violations) over 35 nets, and no antenna round was needed. The following
table gives the figures before and after, from the round's extraction for
timing and from check-clocks for the clocks.

=============================== =============== ===============
Figure                          Before (R6)     After (E5)
=============================== =============== ===============
Setup at ss, func               +0.103 ns       +0.103 ns
Hold at ff, func and shift      +0.051 ns       +0.045 ns
Clock pins over 0.75 ns at ss   11              0
core_clk insertion ss, tt, ff   3.697, 2.083,   3.695, 2.079,
                                1.358 ns        1.381 ns
core_clk skew ss, tt, ff        0.564, 0.346,   0.562, 0.342,
                                0.203 ns        0.226 ns
=============================== =============== ===============

check-clock-slew passed at every corner in both modes on E5's database,
with 0.724 ns as the worst core_clk pin (ungated_leaf_9_delay1/A, not one
of the 11). E5's repair step ran from an earlier copy of the script, whose
procedure names clashed with two tool commands, and the stage was resumed
from its checkpoint for the route. Trial E6 therefore ran the committed ECO
stage from the start on R6's route-stage database.

E6 ran the committed ECO stage (commit e8df38a, before the fixes of design
review section 13) from the start on R6's route-stage database, at three
threads beside other runs. Round 1 split the same two root nets and
repaired the data paths with 30 cells in all, routed in 862 s (623, 65,
31, 18, 18 and 0 violations), and three antenna rounds of one net each
followed, as in R6. Round 2 found setup, hold, slew and capacitance met
and ended the stage, which took 5,612 s. The following table compares it
with R6's ECO on the same database.

=============================== =============== ===============
Figure                          R6's ECO        E6
=============================== =============== ===============
Cells changed                   28              30
Setup at ss, func               +0.103 ns       +0.103 ns
Hold at ff, func and shift      +0.051 ns       +0.045 ns
Slew violations left            11              0
core_clk insertion at ss        3.697 ns        3.695 ns
Spread of the latest core_clk   0.564 ns        0.562 ns
arrivals at ss
DRC and antenna violations      0, 0            0, 0
=============================== =============== ===============

The route stage on the new global route (U4)
============================================

Trial U4 ran the route stage at 12 threads on U3's database, beside other
runs, in 4,732 s. The detailed route went from 55,458 violations to 0 in 20
iterations (R6: 56,039 in 14). The antenna check then found 305 pins on
217 nets, nearly all on tree nets, since they had come without diodes, and
the first round placed 890 diodes. Three rounds left one antenna net for
the ECO, and the stage ended with 3,390 diodes (R6: 2,108).

The route undid the layers. The following table gives the tree nets of all
four clocks in R6 and U4 (flow/clock_layers.tcl).

================================ ============ ============ ============
Figure                           R6 guides    R6 route     U4 route
================================ ============ ============ ============
Diodes on tree nets              866 on 212   968 on 228   875 on 213
Most diodes on one tree net      78           78           34
core_clk root wire on met1, met2 16,519 um    23,367 um    28,414 um
================================ ============ ============ ============

After the detailed route, repair_antennas places its diodes and routes
each net that gets one again globally, and the detailed router then routes
that net in its new guides, so the tree nets go low once more. The tree
nets take many diodes because the balancing puts a clkbuf_2 delay cell,
whose gate is 0.213 um2, at the end of a long root run. The kit's side-area
ratios allow such a gate about 50 um of met3 or met4 without a diode and
about 370 um with one, and each further diode adds only about 23 um. Jumpers cannot help on met4,
the top routing layer. Keeping the tree nets' guides through the route
stage's antenna rounds, and a larger gate at the end of the long root runs,
are still to be tried.

Runs R7 and R8 and their stops
==============================

Run R7, ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a clean
clone of commit 43e3742, started at 00:02. Its stages to the clock tree
took 11 minutes, and its 5_cts database wrote the same DEF as R6's, byte
for byte. Its global-route stage stopped after 63 minutes in the diode
repair that follows the full clock-first route:

::

   [INFO GRT-0015] Inserted 1552 diodes.
   [ERROR DRT-9419] Inst output577 not found in insts_set_
   Error: global_route.tcl, 307 DRT-9419

A second run of the same stage on R7's clock-tree database stopped at the
same line, and trial U3, which ran the same steps in a new process on R6's
stage output, did not. The tree's route was therefore moved into a process
of its own, flow/global_route_tree.tcl, which reads a checkpoint of the
stage and starts with a pin access. On R6's stage output it ran through
(trial U5) with U3's figures (13 core_clk and spi_rx_clk tree nets and
6.8 mm on met1 and met2, 49 nets and 11.9 mm with line_clk and mgmt_clk).

Run R8, the same command from a clean clone of commit 7310b05 with that
change, started at 01:30. Its global-route stage gave R6's and R7's
figures to the end of the repairs (32 minutes), and the new process then
stopped on the same DRT-9419 at the same diode repair, after 1,546 diodes
(log excerpts in runs/r7_grt_stop.txt and runs/r8_grt_tree_stop.txt). U5 had inserted the same 1,546
diodes and gone on. The checkpoint differed from R6's stage output only by
the stage's closing steps, which come after it (clock cells set firm, the
placement check, the supply connection and the diode numbering). R8's
checkpoint put through those steps wrote the same DEF as R6's stage output,
byte for byte. Commit 8c8e6ed runs them before the checkpoint is written,
so that the tree's route starts from the database on which U5 ran through.
Which of the steps keeps the repair from the error was not found. No whole
run from that commit has been made.

The new route's tree after the route stage (U6)
===============================================

Trial U6 took U4's route through the ECO stage of commit 8c8e6ed at 12
threads. The first round's extraction read the core_clk tree slower and
wider than R6's. The following table gives its figures before the round's
repair beside those of R6's route.

================================== ============== ==============
Figure at the ECO's first          R6's route     U4's route
extraction                                        (U6)
================================== ============== ==============
Setup at ss                        -0.087 ns      -0.012 ns
Hold at ff                         +0.004 ns      +0.027 ns
core_clk insertion ss, tt, ff      3.697, 2.083,  3.779, 2.112,
                                   1.358 ns       1.378 ns
Spread of the latest core_clk      0.564 ns       0.626 ns
arrivals at ss
================================== ============== ==============

The round split two cg_stats root nets at 0.79 and 0.78 ns and warned that
the insertion rose to 3.784 ns. The spread is over the 0.6 ns target, so
U6 was stopped there, and the clock-first route at the end of the
global-route stage was withdrawn (commit 88ac776). The stage is R6's again,
apart from its tree-layer report, which covers all four clocks. Keeping
the tree nets' guides through the route stage's antenna rounds, and a
larger gate than the clkbuf_2 delay cell at the end of a long root run,
are left to be tried before the route is taken up again.

R6's route through the new ECO and sign-off (U7)
================================================

Trial U7 took E6's ECO database, the ECO of commit e8df38a on R6's route,
through the finish, GDS and sign-off stages and the own checks of commit
88ac776, with ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` in a
clone of its own, whose record was not kept.

Its verdict was SIGNOFF PASS with 29 checks passed, electrical and antenna
among them (runs/u7_signoff_verdict.txt):

::

   PASS  electrical   19 of 19 items passed, 278 s
   PASS  slack        45 of 45 items passed, 283 s
   PASS  drc          3 of 3 items passed, 2148 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spi4rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks are given in the following table. check-utilization and
scan-shift first failed for want of the floorplan database and the scan
chain report, which the trial's folder did not hold, and passed when run
again with R6's, from which U7's netlist comes.

==================== ====== ==================================================
Check                Result Figure
==================== ====== ==================================================
check-clocks         FAIL   core_clk insertion 3.695 ns at ss against 3.5 ns;
                            skew 0.562, 0.342 and 0.226 ns at ss, tt and ff;
                            gates 1.054 to 1.185 ns at ss; 96.8% gated
check-clock-slew     pass   worst core_clk pin 0.724 ns at ss
                            (ungated_leaf_9_delay1/A)
check-utilization    pass   46.03% at the floorplan, 52.27% routed
scan-shift           pass   8 chains over 2,757 shifts
four-state           pass
==================== ====== ==================================================

U7 is a trial and no release. Its database is R6's route through E6's ECO,
which ran the ECO scripts of e8df38a, and its route stage was not run from
88ac776. By the repeats above, a closing run of 88ac776 on this machine
should give R6's route, and its ECO may differ from E6's, which ran at
three threads against the flow's 12.
