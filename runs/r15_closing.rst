..
   ===========================================================================
   r15_closing.rst    run R15 of the status rule, stopped in its ECO
   ===========================================================================

====================================
R15: layout of the status rule, ECO
====================================

Run R15 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a
clean clone of commit 5abdf36 beside the working checkout, on this machine
(AMD EPYC, 15 cores) with OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Magic
8.3.629, Netgen 1.5.321 and signoff 1.6d. Its stages up to the global route
were made by ``make grt NUM_THREADS=7`` in that clone, beside a second clone
of 1b6cb3f (run V1), and the rest by ``make signoff`` at 12 threads in the
same clone. It is a layout of the status rule of a54bfe3 (a port shows
code 10 only while it is eligible). Its ECO stage stopped on the stage's
own guard in round 1, so R15 has no ECO end, sign-off or verdict.

Cause of R13's miss
===================

R13, a full run of a54bfe3, ended its global-route stage with setup -0.776
ns at ss on the fifo_eligible and fifo_eligible_after flops of the port
FIFO (runs/r13_global_route.txt). a54bfe3 made each port's eligible flag
drive its status flops as well as the scheduler. The flag closes the
scheduler's read loop (eligible, the scheduler's choice of port, the read,
the next fill and packet counts, eligible again), so new loads on it can
pull it away from that loop; the flags' placement in the two runs was not
compared, so this cause is inferred from the two runs' figures below, one
pair of runs, and not measured. Commit 5abdf36 takes the status logic's eligible
term from the registered counts instead (fill >= 2 or packets != 0), which
equals the flag in every cycle, since both are registered from the same
next counts on the same clock and reset to the same value. An assertion in
the port FIFO holds the two equal at every core_clk edge; with the term
mutated to fill >= 2 alone it fails the bench in its first runs
(test=reset_alone, test=reset_min and the status runs: "Assertion failed
in spi4rx_tb.dut.u_portfifo.port[0]"). On 5abdf36 the bench passes 18 of
18 items, and coverage and mutants pass (28 of 30 mutants killed, as
before).

Both commits were built side by side at 7 threads to the end of the
global-route stage. V1 (1b6cb3f, the RTL of a54bfe3) gave R13's figures
to the digit: wire length 7,788,927 um, setup -0.786 ns at ss before the
antennas, latest sink 3.562 ns and spread 0.272 ns. The stages up to the
global route therefore gave the same result at 7 threads as at 12. V1 was
stopped there. R15's own figures at that point are given below.

Stages
======

The stage times and the figures of each stage's report are given in the
following table.

=============== ======== ====================================================================
Stage           Time     Figures
=============== ======== ====================================================================
1_synth to      1,075 s  59,778 cells at synthesis (R13: 59,450); placement 389 s, tree
5_cts                    stage 433 s, both beside V1
6_1_grt         3,800 s  wire 7,655,356 um, no overflow; setup +0.224 ns at ss after repair,
                         -0.025 ns after antennas; hold +0.030 ns at ff; 1,017 diodes, 122 of
                         them on 85 tree nets; final balancing: 14 drivers from split root
                         nets, 545 delay cells taken out, 1 added; core_clk latest sink
                         3.464 ns, spread 0.257 ns (at 7 threads, beside V1)
6_2_route       8,325 s  0 violations after three antenna rounds, 1 antenna violation left
                         to the ECO; 1,342 diodes
6_3_eco         (none)   stopped in round 1 by the guard, 13 minutes in (below)
=============== ======== ====================================================================

Clock tree
==========

The core_clk tree at ss at each point of R15 is given in the following
table, with R12's, in ns. The global-route figures are the stage's estimate
and the others extraction with the kit's rules.

=============================== ============== ============== ============== ==============
Point                           R12 latest     R12 spread     R15 latest     R15 spread
=============================== ============== ============== ============== ==============
End of the global-route stage   3.505          0.287          3.464          0.257
Route, extracted, before the    3.642          0.567          3.541          0.470
ECO
ECO round 1, after the clock    3.562          0.487          3.505          0.471
repair, on the round's estimate
=============================== ============== ============== ============== ==============

ECO
===

The extraction of the route read setup -0.226 ns at ss (total -1.748 ns),
hold +0.004 ns at ff and ten slew violations, three of them on ungated root
parts at the centre whose leaves lie west of the SRAMs, 1.3 to 1.7 mm
along their routes: ungated_root_5_part_1_clk (1.025 ns),
ungated_root_6_part_1_clk (0.847 ns) and ungated_root_1_part_1_clk (0.800
ns). The lines of the stage's report are in runs/r15_eco_round1.txt.

The clock repair moved the far delay cells of the three nets halfway along
their routed paths and took out the delay cell ahead of each of their
leaves (ungated_leaf_7, 8, 10, 19, 22 and 25). On the round's estimate the
latest sink came to 3.505 ns, 0.036 ns earlier, but the spread of the
latest arrivals to 0.471 ns, 1 ps wider, and the guard, which fails a round
whose clock repair makes the tree later or wider to the picosecond that the
report gives, stopped the stage.

A diagnostic start of the same round, in a copy of R15's build folder with
flow/eco.tcl reporting the eight earliest and latest leaves before and
after the clock repair (not committed), read the same figures and gave the
cause. Before the repair the earliest leaf was cg_egress_leaf_45 at 3.071
ns and the latest ungated_leaf_8 at 3.541 ns. After it, ungated_leaf_8, 22
and 25 had gone from 3.541, 3.517 and 3.535 ns to 3.068, 3.034 and 3.075
ns, ungated_leaf_7 and 10 read 3.050 and 3.053 ns, and ungated_leaf_22
became the earliest sink, 0.037 ns before cg_egress_leaf_45. The repair
takes a leaf's delay cell out on the assumption that the moved cell's new
run leaves the leaf no earlier, and does not time the leaf; here the moved
cells took 0.46 to 0.48 ns off those leaves, so taking their delay cells
out overshot. The latest sink after the repair is cg_fifo_leaf_283 at
3.505 ns.

A second diagnostic start, the same but with the leaves' delay cells left
in (not committed), read the latest sink at 3.505 ns and the spread at
0.434 ns after the clock repair: the moved leaves landed between the
earliest sink, still cg_egress_leaf_45 at 3.071 ns, and cg_fifo_leaf_283,
so the guard held. It was stopped in the round's repair, before any route.
In R12 the same moves without taking the delay cells out had made the tree
later (3.642 to 3.649 ns, runs/r12_closing.rst), so neither rule serves
both layouts; the leaves need timing before a delay cell is taken out.

The stage's first start was made by ``make signoff``, which stopped with
"eco: the repair of round1 failed". The script that ran the run then
called ``make views-out`` and ``make pin-order``, whose rules started the
stage again twice and overwrote the first start's logs; the report in
runs/r15_eco_round1.txt is the third start's, and the diagnostic start read
the same figures.

Not run
=======

- The ECO stage did not get past round 1, so R15 has no finish, GDS,
  sign-off run, own checks, hand-off views, pin order or picture.
- A clock repair that times each leaf before it takes a delay cell out was
  not written or tried, and no ECO round was routed on R15. The second
  diagnostic start was stopped before its repair ended.
- R15's route was not run twice.
- The flow files of the commit handed over differ from 5abdf36's only in
  the Makefile's route rule, which no longer has the PATCH_FROM branch of
  the status patch (its scripts moved to eco/status_patch), and in
  comments; a rebuild of it was not run.
