..
   ===========================================================================
   r11_closing.rst    closing run R11 of release 1.2
   ===========================================================================

==============================
R11: closing run of 1.2
==============================

Run R11 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a
clean clone of commit 55c0ada beside the working checkout, started at 15:50
and left unchanged through its layout stages. It ran on this machine (AMD
EPYC, 15 cores) with OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Magic
8.3.629, Netgen 1.5.321 and signoff 1.6d. Its flow is R10's (d6254b7), and
its one changed input is the RTL, where the reset SATISFIED_LEVEL of LEVELS
went from 48 to 20.

Port FIFO overflow under a sender that respects stat_fifo
==========================================================

The interface specification (section 2.6) promises no loss for packets of
20 bytes or more at the entry rate while the sender respects stat_fifo. At
the reset SATISFIED_LEVEL of 48 a port FIFO kept 15 data slots above the
level, while the loop from a word at the pins to its port's code at
stat_fifo, and the sender's reaction, let up to about 30 entries land after
F reached it. With egress held on another port's open packet, or during the
flow table sweep after a core reset, the FIFO reached its kept slot and
DROPPED counted packets. The testbench had not shown it, because its sender
stopped each port on the reference model's count of entries in flight and
the throughput tests raised SATISFIED_LEVEL to 60.

The loop was derived stage by stage from the RTL and measured in probe
simulations: seven spi_rx_clk edges to the crossing FIFO write, the
pointer synchronizer, eight core_clk edges to the port FIFO write, up to
four core_clk cycles of queueing where short last bursts of several ports
meet, and up to 9.3 spi_rx_clk cycles of status handshake. Stepped edge by
edge, 10 shows within 24 cycles of the last word at the pins, and with a
sender that stops one group after it samples 10 up to 39 more entries land
(design plan, section 7.2). SATISFIED_LEVEL must therefore be 24 or less,
and its reset value is now 20 (commit 55c0ada). The specification states
the sender's reaction and the highest level (section 2.6), and the review
of the change is section 14 of the design review.

The testbench's sender now knows only stat_fifo (commit 2016d5c), and three
tests run section 2.6 at the reset LEVELS with egr_ready high. Their result
on the RTL before and after the change is given in the following table.

================ ==================================== ==============================
Test             SATISFIED_LEVEL 48 (copy of the RTL) SATISFIED_LEVEL 20
================ ==================================== ==============================
status_hold      fails: DROPPED[1] 1, 67 entries held passes, 43 entries at most
status_sweep     fails: DROPPED[6] 2                  passes, 41 at most
status_random    fails on seeds 1, 2, 3, 5 and 6      passes, 42 at most
workload         fails (data lost without the cap)    passes, 48 at most; 1000
                                                      entries per 1000 cycles
================ ==================================== ==============================

The highest port FIFO counts were read through a probe outside the bench.

Stages
======

The stage times and the figures of each stage's report are given in the
following table.

=============== ======== ====================================================================
Stage           Time     Figures
=============== ======== ====================================================================
1_synth to      526 s    59,689 cells at synthesis, as in R10
5_cts
6_1_grt         1,845 s  wire 7,670,688 um, no overflow; setup +0.283 ns at ss after repair,
                         +0.015 ns after antennas; hold +0.024 ns at ff; 1,954 diodes, 1,153
                         of them on 248 tree nets
6_2_route       3,376 s  54,998 to 0 violations in 22 iterations; antenna rounds of 251, 26
                         and 3 violations (349, 52 and 5 diodes), 0 left; 2,360 diodes
6_3_eco         1,756 s  one repair round of 14 cells, two of them clock splits, routed
                         incrementally in a new process; setup at ss -0.207 ns extracted
                         before, +0.106 ns after; hold +0.044 ns at ff; 0 slew violations
6_final, GDS    30 s
=============== ======== ====================================================================

The RTL change moved two flops of the LEVELS register from a set to a reset
type, and the placement parted from R10's from there. The global-route
stage left 0.22 ns less setup margin after its antenna repair than R10's
(+0.015 against +0.236 ns) and put 1,153 diodes on tree nets against 866,
and the route's extraction read setup at ss 0.233 ns worse than R10's
(-0.207 against +0.026 ns), which the ECO's data pass repaired.

ECO
===

The extraction of the route read 12 slew violations at ss. Two were on
root nets of the core_clk tree, cg_stats_root_6_clk (0.802 ns) and
cg_fifo_root_9_clk (0.777 ns), each driven by a clkbuf_16 about 1,600 um
from its far loads. The ECO split both with a clkbuf_16 halfway along the
routed path, and the following lines of its report give them and the clock
figures before and after.

::

   round1   clock before     ss_100C_1v60  setup   -0.207 ns  hold    0.075 ns  core_clk insertion  3.766 ns  skew  0.936 ns
   round1   clock before     core_clk spread of the latest sink arrivals at ss_100C_1v60 0.638 ns
   round1   clock cg_stats_root_6_clk slew 0.802 ns at cg_stats_leaf_14/A (func, limit 0.750), split by
            cg_stats_root_6_split1 (clkbuf_16) ..., 4 loads beyond, routed path 1557 um, halves 778 and 778 um
   round1   clock cg_fifo_root_9_clk slew 0.777 ns at cg_fifo_leaf_43/A (func, limit 0.750), split by
            cg_fifo_root_9_split1 (clkbuf_16) ..., 3 loads beyond, routed path 1673 um, halves 836 and 836 um
   round1   clock after      ss_100C_1v60  setup   -0.207 ns  hold    0.075 ns  core_clk insertion  3.899 ns  skew  1.068 ns
   round1   clock after      core_clk spread of the latest sink arrivals at ss_100C_1v60 0.771 ns
   round1   clock after      WARNING core_clk insertion at ss_100C_1v60 later than before the round: 3.899 ns, was 3.766 ns
   round1           cells changed 14, nets without wires: 28 changed, 0 from the global route, nets held out of the repair 0
   round1           violations by iteration 657, 58, 36, 1, 1, 0
   round2   func  ss_100C_1v60  setup    0.106 ns  hold    0.216 ns  setup total      0.000 ns  hold total      0.000 ns
   round2   func  ff_n40C_1v95  setup    4.396 ns  hold    0.044 ns  setup total      0.000 ns  hold total      0.000 ns
   round2   slew violations 0, capacitance violations 0

Before the ECO, R11's tree matched R10's (3.766 against 3.767 ns, a spread
of 0.638 against 0.637 ns), but its two slow nets fed early sinks. In R10
the split nets held the latest sinks, and the splits brought the insertion
down by 0.087 ns. In R11 every load of cg_stats_root_6_clk lay beyond the
split point, so the split only added a clkbuf_16 stage in series, and the
loads behind both splits became the latest sinks of the tree. The clock
repair has no test of whether a split makes the tree later, and only warns.

Clock tree layers
=================

The following table gives the core_clk tree wire above the leaves by class
in um, from the global-route stage's final guides, from the wires of the
route and from the final database (flow/clock_layers.tcl).

========== ========= ========= ========= ========= ========= =========
Class      Guides,   Guides,   Route,    Route,    Final,    Final,
           met1 and  met3 and  met1 and  met3 and  met1 and  met3 and
           met2      met4      met2      met4      met2      met4
========== ========= ========= ========= ========= ========= =========
branch     0         3,671     47        3,637     47        3,637
fanout     152       11,916    1,401     10,933    1,401     10,933
root       12,075    232,123   17,931    226,675   17,990    226,564
delay      173       8,922     7,152     110       7,152     110
all        12,399    256,632   26,530    241,356   26,590    241,244
========== ========= ========= ========= ========= ========= =========

R10's route had 31,991 um on met1 and met2 and its final database 31,582
um. The global-route stage put 1,153 diodes on 248 tree nets of the four
clocks (R10: 866 on 212). The final database holds 1,162 diodes on 213
core_clk tree nets, up to 134 on cg_stats_root_5_clk.

Sign-off
========

R11's own sign-off run, from the clean clone of 55c0ada, paired the new
RTL with that commit's testbench. Every layout check passed, and bench,
coverage, mutants and gatesim failed on test=xfifo_overflow, whose check
that the forced status was seen asked for a port count 16 below
SATISFIED_LEVEL, which cannot hold at a level of 20:

::

   BENCH FAIL stat_fifo never forced to satisfied while the crossing FIFO filled (test xfifo_overflow, seed 1, at 31349.740 ns)
   SIGNOFF FAIL spi4rx (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The testbench of 2016d5c replaces that check. The make signoff of R11 was
stopped in its own checks, and the sign-off of the release is ``make
signoff BUILD=<R11's build folder> SIGNOFF_FLAGS=--record NUM_THREADS=12``
from the working checkout at 82c47e5, which changes no input of the flow
after 55c0ada. It ended as follows (runs/r11_signoff_verdict.txt, the
lines of the checks that took longest and the verdict):

::

   PASS  gatesim      24 of 24 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 361 s
   PASS  clocks       28 of 28 items passed, 508 s
   PASS  lvs          10 of 10 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1587 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spi4rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.106 ns at ss and hold +0.044 ns at ff. The release run on the
same database (``signoff run --release``, at eight threads, started once
the record was written, runs/r11_release_verdict.txt) ended SIGNOFF PASS
with 30 passed, the record check against the renewed runs/signoff.csv
among them.

The own checks of that ``make signoff`` on the final database read the
following, so it ended with exit 2 on check-clocks:

======================== ====== =========================================================
Check                    Result Figure
======================== ====== =========================================================
check-clocks             FAIL   core_clk insertion 3.928 ns (limit 3.5) and skew 0.800 ns
                                (limit 0.6) at ss; gates 1.022 to 1.111 ns, 96.8% gated,
                                enable setup 1.776 ns at worst; tt and ff met
check-clock-slew         pass   0.743 ns at worst at ss
check-utilization        pass   46.03% at the floorplan, 52.32% routed
scan-shift               pass   8 chains, 2,757 shifts
four-state               pass   8,413 checks over 800 core_clk cycles
======================== ====== =========================================================

The clock figures of each corner and the gate arrivals are given in the
following table, in ns (runs/r11_check_clocks.txt), beside R10's at ss.

=========================== ============ ============ ============ ============
Figure                      R10, ss      R11, ss      R11, tt      R11, ff
=========================== ============ ============ ============ ============
core_clk insertion          3.680        3.928        2.221        1.462
core_clk skew               0.551        0.800        0.479        0.303
spi_rx_clk insertion, skew  1.970, 0.244 2.026, 0.335 1.159, 0.197 0.779, 0.132
line_clk insertion, skew    1.757, 0.095 1.716, 0.074 0.985, 0.045 0.668, 0.032
cg_pack arrival             1.127        1.111        0.652        0.441
cg_fifo arrival             1.087        1.059        0.619        0.416
cg_egress arrival           1.053        1.022        0.591        0.398
cg_lookup arrival           1.184        1.110        0.647        0.439
cg_stats arrival            1.105        1.075        0.627        0.423
=========================== ============ ============ ============ ============

The views were built from R11's database with ``make views-out`` and
``ROUTED`` pointing at its build folder, and read back
(runs/r11_views_readback.txt, runs/r11_model_vs_flat.txt). The read-back
differs from R10's in its counts only. ``make pin-order`` on the same
database gave the committed pin order apart from its header. The layout
picture (runs/routed.png) is drawn from R11's GDS.

Not run
=======

A second run of R11's stages, a trial of another clock repair on R11's
route, the correlation of the estimates with R11's extraction and a
sign-off of the views in a parent were not run.
