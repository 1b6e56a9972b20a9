..
   ===========================================================================
   r12_closing.rst    closing run R12 of release 1.3
   ===========================================================================

==============================
R12: closing run of 1.3
==============================

Run R12 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a
clean clone of commit 17fde55 beside the working checkout, on this machine
(AMD EPYC, 15 cores) with OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Magic
8.3.629, Netgen 1.5.321 and signoff 1.6d. Its RTL and testbench are
release 1.2's. Its stages up to the detailed route ran at 17fde55. Its ECO
stopped three times on the tree of that route, and the clone was moved on
to the commit of each fix (36089ca, 9ee125c, 58bfee0, 36cd1ec), which
changed flow/eco.tcl alone, so that make ran the ECO again on the same
route database and went on to the sign-off at 36cd1ec.

Cause
=====

R11's route, extracted, read core_clk insertion 3.766 ns and a spread of
0.638 ns at ss before its ECO, as R10's had (3.767 and 0.637 ns). Timed leaf
by leaf at three points of R11's flow (flow/report_tree.tcl), the latest
sinks came from two causes.

- The global-route stage balanced the leaves to 0.25 ns under 3.552 ns.
  Its repair and antenna diodes then made the latest sink 3.843 ns by the
  end of the stage (cg_stats_leaf_23). The four loads of
  cg_stats_root_5_clk were clkbuf_2 delay cells at the end of a 1 mm run,
  and the antenna repair put 134 diodes on that net (0.13 pF). Root nets
  that drove delay cells carried 4.1 diodes each on average, those that
  drove only leaves 1.0.
- A few root nets run about 1 mm from their driver to their leaves.
  cg_fifo_root_9_clk (0.50 pF routed) gave its far leaves 0.77 ns of slew,
  and each of those leaves took 0.52 ns against about 0.3 ns elsewhere.
  cg_stats_root_6_clk ran 540 um on met1 and 490 um on met2.

Against the global-route estimate the extraction read each leaf 0.09 ns
earlier on average, with a standard deviation of 0.063 ns (from -0.285 to
+0.127 ns). The per-stage errors were small (0.024 ns at the roots, 0.012
ns a delay cell), so most of the spread came from the estimate of a few
long nets.

The ECO then split cg_stats_root_6_clk and cg_fifo_root_9_clk, both over
the 0.75 ns slew limit, with a clkbuf_16 in series halfway along the routed
path. Their loads were not the latest, so the added stage made them the
latest, and sign-off read 3.928 and 0.800 ns.

Trials
======

The trials below ran on copies of R11's databases (commit 55c0ada's flow
with the changes named), each at ten threads or fewer beside other work.
Figures are at ss on the estimate named.

===== ================================================ ==========================================================
Run   Change                                           Result
===== ================================================ ==========================================================
H1    tree stage: root clusters cut where a spanning   cg_fifo's roots 88 to 133 and its fanout buffers 11 to 17;
      tree estimate exceeds 0.22 pF                    latest sink 3.845 ns against 3.727 ns on the placement
                                                       estimate; dropped
H2    the same at 0.30 and 0.36 pF                     one cluster cut and none; dropped
H3    final balancing on R11's global-route database,  999 leaves took a clkbuf_16; latest sink 3.860 ns; dropped
      its delay cells clkbuf_16, latest read again
      each round
H4    tree and global-route stages with a clkbuf_16    the global-route balancing ran away, latest sink 3.540 to
      facing the root net, latest read again each      4.070 ns in eight rounds, since a 0.3 ns step exceeds the
      round                                            0.25 ns target; stopped
H5    tree stage: roots whose loads see more than      56 roots split, latest sink 3.727 to 3.719 ns; dropped
      0.4 ns split in parallel before the balancing
H6    tree and global-route stages of 17fde55 before   end of the global-route stage: latest sink 3.505 ns,
      its review fixes (ceiling, clkbuf_16 facing the  spread 0.285 ns; 942 diodes, 140 of them on 94 tree nets
      root net, final balancing)                       (R11: 1,954 and 1,153 on 248); setup +0.158 ns after the
                                                       antennas (R11: +0.015 ns)
H7    split_slow_roots at 0.45 ns and balance_leaves   22 roots split, one of them held (its part's net came out
      of 17fde55 on R11's global-route database, with  held), diodes with their nearest loads (43 of 117 to
      one root net held, on the placement estimate     cg_stats_root_25's part); balancing 3 rounds, 42 steps
                                                       past the ceiling taken back
F1    one ECO round of 500f261 (check added, split     fails the stage: insertion 3.766 to 3.899 ns, spread 0.638
      in series) on R11's route                        to 0.771 ns (runs/f1_eco_guard.txt)
F2    the same round with the split in parallel        insertion 3.751 ns, spread 0.623 ns after the clock repair
                                                       and at the save point; stopped before its route
                                                       (runs/f2_eco_parallel.txt)
===== ================================================ ==========================================================

Stages
======

The stage times and the figures of each stage's report are given in the
following table.

=============== ======== ====================================================================
Stage           Time     Figures
=============== ======== ====================================================================
1_synth to      564 s    59,689 cells at synthesis, as in R11; tree stage 249 s
5_cts
6_1_grt         2,574 s  wire 7,675,504 um, no overflow; setup +0.312 ns at ss after repair,
                         +0.158 ns after antennas; hold +0.022 ns at ff; 956 diodes, 137 of
                         them on 94 tree nets; final balancing: 15 drivers from split root
                         nets, 104 delay cells taken out, 7 added; core_clk latest sink
                         3.505 ns, spread 0.287 ns
6_2_route       5,263 s  55,277 to 0 violations in 15 iterations; antenna rounds of 258 and
                         15 violations, 1 left to the ECO; 1,298 diodes
6_3_eco         4,228 s  two repair rounds of 22 and 5 cells, each routed incrementally in a
                         new process; setup at ss -0.267 ns extracted before, +0.057 ns
                         after; hold +0.052 ns at ff; 0 slew violations (time of the start
                         that ran through)
6_final, GDS    49 s
=============== ======== ====================================================================

The global-route and route stages ran beside trial work (up to 22 threads
on 15 cores for the first 15 minutes of the global-route stage), which
lengthened them against R11's 1,845 and 3,376 s.

Clock tree
==========

The core_clk tree at ss at each point of R12 is given in the following
table, with R11's, in ns. The global-route figures are the stage's estimate
and the others extraction with the kit's rules.

=============================== ============== ============== ============== ==============
Point                           R11 latest     R11 spread     R12 latest     R12 spread
=============================== ============== ============== ============== ==============
End of the global-route stage   3.843          0.552          3.505          0.287
Route, extracted, before the    3.766          0.638          3.642          0.567
ECO
ECO round 2, extracted          3.928 (final)  0.800 (final)  3.676          0.601
Sign-off, extracted             3.928          0.800          3.537          0.496
=============================== ============== ============== ============== ==============

Against the global-route estimate, R12's route read each leaf 0.080 ns
earlier on average, with a standard deviation of 0.063 ns (from -0.204 to
+0.171 ns). The route's latest sink was ungated_leaf_20 at 3.642 ns,
behind ungated_root_8_part_2_clk, a part of a split root whose one load
lay 1.4 mm away along a route mostly on met1 and read 0.895 ns of slew.
Without it the latest sink came at 3.566 ns, and the 99th percentile of
the leaves at 3.521 ns.

ECO
===

The extraction of the route read six slew violations at ss, two of them on
clock nets: ungated_root_6_part_1_clk (1.020 ns at ungated_leaf_15_delay1/A)
and ungated_root_8_part_2_clk (0.895 ns). Both root parts stand at the
centre and drive the root-facing delay cells of leaves west of the SRAMs,
1.4 to 1.6 mm along their routes. The following table gives each start of
the stage.

========= ========================================== ==========================================================
Commit    Clock repair                               Result
========= ========================================== ==========================================================
17fde55   split in parallel, or none for one load    stopped in round 1; a second start, made by hand by mistake,
                                                     overwrote the round's log, so which check stopped it was
                                                     not kept
36089ca   far delay cells moved halfway along their  stopped: odb refuses to move a FIRM instance (ODB-0359)
          routed paths
9ee125c   the same, the cells made PLACED first      stopped by the check: latest sink 3.642 to 3.649 ns,
                                                     spread 0.567 to 0.574 ns on the round's estimate
58bfee0   the same, and each leaf loses the delay    latest sink 3.562 ns, spread 0.487 ns on the estimate, but
          cell next to it                            ungated_root_6_part_1_clk still read 0.765 ns at
                                                     ANTENNA_8, a diode left at the old place; stopped by hand
                                                     before its route
36cd1ec   the same, only cells whose input misses    ran through, with the rounds given below
          the limit, with their diodes
========= ========================================== ==========================================================

The following lines of the last start's report give the clock repair of
each round and the figures before and after it.

::

   round1   clock before     ss_100C_1v60  setup   -0.267 ns  hold    0.119 ns  core_clk insertion  3.642 ns  skew  0.860 ns
   round1   clock before     core_clk latest sink 3.642 ns and spread of the latest sink arrivals 0.567 ns at ss_100C_1v60
   round1   clock ungated_root_6_part_1_clk 1.020 ns: ungated_leaf_16_delay1 moved from 274.6 971.0 to 656.2 1168.1 um, halfway along 1549 um
   round1   clock ungated_root_6_part_1_clk 1.020 ns: ungated_leaf_16_delay3 taken out ahead of ungated_leaf_16
   round1   clock ungated_root_6_part_1_clk 1.020 ns: ungated_leaf_15_delay1 moved from 180.3 979.2 to 656.2 1168.1 um, halfway along 1621 um
   round1   clock ungated_root_6_part_1_clk 1.020 ns: ungated_leaf_15_delay3 taken out ahead of ungated_leaf_15
   round1   clock ungated_root_8_part_2_clk 0.895 ns: ungated_leaf_20_delay1 moved from 247.0 1044.5 to 659.9 1167.7 um, halfway along 1408 um
   round1   clock ungated_root_8_part_2_clk 0.895 ns: ungated_leaf_20_route_delay1 taken out ahead of ungated_leaf_20
   round1   clock after      ss_100C_1v60  setup   -0.267 ns  hold    0.119 ns  core_clk insertion  3.562 ns  skew  0.780 ns
   round1   clock after      core_clk latest sink 3.562 ns and spread of the latest sink arrivals 0.487 ns at ss_100C_1v60
   round1           cells changed 22, nets without wires: 44 changed, 0 from the global route, nets held out of the repair 0
   round1           violations by iteration 619, 57, 38, 10, 10, 0
   round1_antenna1  antenna violations 3
   round1_antenna1  violations by iteration 376, 19, 6, 0
   round1_antenna2  antenna violations 0
   round2   clock before     ss_100C_1v60  setup    0.057 ns  hold    0.239 ns  core_clk insertion  3.676 ns  skew  0.894 ns
   round2   clock before     core_clk latest sink 3.676 ns and spread of the latest sink arrivals 0.601 ns at ss_100C_1v60
   round2   clock ungated_root_7_part_1_clk 0.896 ns: ungated_leaf_21_delay1 moved from 397.0 1020.0 to 655.7 1170.1 um, halfway along 1361 um
   round2   clock ungated_root_7_part_1_clk 0.896 ns: ungated_leaf_21_delay3 taken out ahead of ungated_leaf_21
   round2   clock ungated_root_7_part_1_clk 0.896 ns: ungated_leaf_19_delay1 moved from 185.4 1036.3 to 655.7 1170.1 um, halfway along 1550 um
   round2   clock ungated_root_7_part_1_clk 0.896 ns: ungated_leaf_19_delay3 taken out ahead of ungated_leaf_19
   round2   clock cg_stats_root_8_part_1_clk 0.801 ns: cg_stats_leaf_39_route_delay1 moved from 427.8 1640.2 to 669.5 1781.1 um, halfway along 1357 um
   round2   clock cg_stats_root_8_part_1_clk 0.801 ns: cg_stats_leaf_38_route_delay1 moved from 424.6 1591.2 to 669.5 1781.1 um, halfway along 1393 um
   round2   clock after      ss_100C_1v60  setup    0.057 ns  hold    0.239 ns  core_clk insertion  3.537 ns  skew  0.810 ns
   round2   clock after      core_clk latest sink 3.537 ns and spread of the latest sink arrivals 0.523 ns at ss_100C_1v60
   round2           cells changed 5, nets without wires: 8 changed, 0 from the global route, nets held out of the repair 1
   round2           violations by iteration 343, 18, 4, 0
   round2_antenna1  antenna violations 0
   final    func  ss_100C_1v60  setup    0.057 ns  hold    0.239 ns  setup total      0.000 ns  hold total      0.000 ns
   final    func  ff_n40C_1v95  setup    4.414 ns  hold    0.052 ns  setup total      0.000 ns  hold total      0.000 ns
   final    slew violations 0, capacitance violations 0

After round 1's detailed route, ungated_root_7_part_1_clk and
cg_stats_root_8_part_1_clk read 0.80 to 0.90 ns, and the latest sink was 3.676 ns with a spread of 0.601 ns, later
and wider than the route before the ECO. Round 2 moved their delay cells
in turn. On its estimate the tree came to 3.537 ns and 0.523 ns, and the
final extraction read no slew violation, setup +0.057 ns at ss and hold
+0.052 ns at ff. The check held every round (the figures after each
clock repair and at each save point were no later and no wider than
before the round), so the stage passed on its own check, although the
route of round 1 made the tree later and wider than the route before the
ECO; a check of the extraction against the round before is not made.

Sign-off
========

The sign-off run of R12's ``make signoff`` ended as follows
(runs/r12_signoff_verdict.txt, the checks that took longest and the
verdict):

::

   PASS  clocks       28 of 28 items passed, 789 s
   PASS  lvs          10 of 10 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 2270 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spi4rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.057 ns at ss and hold +0.052 ns at ff, and the power 155.4 mW
(R11: 147.6 mW, the rise mostly from the clkbuf_16 delay cells). The own
checks of that ``make signoff`` on the final database read the following,
so it ended with exit 2 on check-clocks:

======================== ====== =========================================================
Check                    Result Figure
======================== ====== =========================================================
check-clocks             FAIL   core_clk insertion 3.537 ns (limit 3.5) at ss; skew 0.496
                                ns (limit 0.6) met; gates 1.024 to 1.109 ns, 96.8% gated,
                                enable setup 1.571 ns at worst; tt and ff met
check-clock-slew         pass   0.666 ns at worst at ss
check-utilization        pass   46.03% at the floorplan, 52.66% routed
scan-shift               pass   8 chains, 2,757 shifts
four-state               pass   8,413 checks over 800 core_clk cycles
======================== ====== =========================================================

The clock figures of each corner and the gate arrivals are given in the
design plan, section 3.2, and runs/r12_check_clocks.txt. The hand-off
views were built from R12's final database by ``make views-out
ROUTED=<R12's build folder> RUN=R12`` in the working checkout while the
sign-off ran, and read back (runs/r12_views_readback.txt); the models
differ from flat timing by 0.340 ns at most, on egr_ready input setup at
ss (runs/r12_model_vs_flat.txt). The cell area is 1,069,015 um2
(runs/r12_cell_area.txt).

Not run
=======

- The release run (``signoff run --release``) was not made on R12's
  database.
- R12's ECO, finish and sign-off stages were not run twice, and its ECO ran
  in a clone moved on from the commit of its earlier stages.
- The trials H1 to H7 and F1, F2 ran on R11's databases, not on R12's. F2
  stopped before its route, so the split in parallel was judged on the
  round's estimate only.
- No check compares an ECO round's extraction with the extraction of the
  round before, which is how R12's round 1 route came to read later and
  wider (3.676 and 0.601 ns) than the route before the ECO.
