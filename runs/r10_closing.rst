..
   ===========================================================================
   r10_closing.rst    closing runs R9 and R10 of release 1.1
   ===========================================================================

==================================
R9 and R10: closing runs of 1.1
==================================

Run R10 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a
clean clone of commit d6254b7 beside the working checkout, started at 04:54
and left unchanged. It ended at 08:39 after the own checks, with exit 2 from
the one own check that fails (check-clocks). It ran on this machine (AMD EPYC, 15 cores) with
OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Magic 8.3.629, Netgen 1.5.321
and signoff 1.6d. Its flow is R6's through the detailed route, with the
ECO's repair of clock nets and one fix found by run R9, given below.

R9 and the order of the antenna buffers
=======================================

Run R9 was the same command from a clean clone of 6aa8962, started at 03:51.
Its clock-tree database wrote the same DEF as R6's, and its global-route
stage gave R6's report to the micron. Its global-route database differed
from R6's in two lines only, where antenna_buffer_184 and 185, two buffers
of one net, had taken each other's places. The first iteration of its
detailed route then read 55,999 violations against R6's 56,039, so R9 was
stopped by hand in its route stage.

The stage buffers the loads of a net that takes more than four diodes
(split_diode_nets). It took them in the order of ``lsort -unique`` over
their OpenDB handles, and a handle's string holds the object's address,
written lowest byte first, so the order and the buffer names followed the
memory layout of each process. Commit d6254b7 takes the loads in the order
of their pin names. Seven processes of the procedure on a copy of R9's
database gave five different buffer lists before the fix and one after
(design review, row H7). A rebuild of release 1.0 on another machine had
parted from R6 in the same place, with the same global-route figures and a
different first iteration (55,715), which this cause explains, although
that database was not available to compare.

Trial K1 ran the fixed global-route stage from R9's clock-tree database,
and R10's stage then ran from its own. Both wrote the same DEF, which
differs from R6's in the order of the buffers on 22 nets and gives R6's
figures: wire 7,661,663 um, setup +0.257 ns at ss after the repair and
+0.236 ns after the antennas, hold +0.053 ns at ff and 1,747 diodes.

Stages
======

The stage times and the figures of each stage's report are given in the
following table.

=============== ======== ====================================================================
Stage           Time     Figures
=============== ======== ====================================================================
1_synth to      688 s    59,689 cells at synthesis; clock-tree DEF equal to R6's and R9's
5_cts
6_1_grt         2,603 s  as R6: wire 7,661,663 um, no overflow; setup +0.257 ns at ss after
                         repair, +0.236 ns after antennas; hold +0.053 ns at ff; 1,747 diodes
6_2_route       4,545 s  56,270 to 0 violations in 22 iterations; antenna rounds of 228, 14
                         and 7 violations (315, 59 and 38 diodes), 0 left; 2,159 diodes
6_3_eco         2,516 s  one repair round of 16 cells, two of them clock splits, routed
                         incrementally in a new process; setup at ss +0.026 ns extracted
                         before, +0.082 ns after; hold +0.051 ns at ff; 0 slew violations
6_final, GDS    41 s
=============== ======== ====================================================================

The route's first iteration read 56,270 violations, and it needed 22
iterations against R6's 14. The stage took 6 minutes longer than R6's, and
its antenna rounds routed in 9, 4 and 4 iterations against R6's 28, 7 and 4.

ECO
===

The extraction of the route read 12 slew violations at ss, as in R6: 11
on two ungated root nets of the core_clk tree and their loads (1.066 ns at
worst) and one on a data net (wire8722/A, 0.788 ns). The ECO's clock repair
split both root nets, and the following lines of its report give them and
the clock figures before and after.

::

   round1   clock before     ss_100C_1v60  setup    0.026 ns  hold    0.247 ns  core_clk insertion  3.767 ns  skew  0.935 ns
   round1   clock before     core_clk spread of the latest sink arrivals at ss_100C_1v60 0.637 ns
   round1   clock ungated_root_7_clk slew 1.066 ns at ungated_leaf_24_delay1/A (func, limit 0.750), split by
            ungated_root_7_split1 (clkbuf_16) ..., 5 loads beyond, routed path 1613 um, halves 806 and 806 um
   round1   clock ungated_root_8_clk slew 0.967 ns at ungated_leaf_43_delay1/A (func, limit 0.750), split by
            ungated_root_8_split1 (clkbuf_16) ..., 6 loads beyond, routed path 1401 um, halves 701 and 701 um
   round1_clock slew violations 1, capacitance violations 0
   round1   clock after      ss_100C_1v60  setup    0.026 ns  hold    0.247 ns  core_clk insertion  3.680 ns  skew  0.849 ns
   round1   clock after      core_clk spread of the latest sink arrivals at ss_100C_1v60 0.551 ns
   round1           cells changed 16, nets without wires: 33 changed, 0 from the global route, nets held out of the repair 0
   round1           route incremental, 372 s, DRT-1231 stops 0, marker nets rerouted 0
   round1           violations by iteration 589, 75, 45, 27, 26, 26, 0
   round1           nets to route 69 (clip reach 36), guided nearby 224, untouched nets changed 0, nearby nets changed 40
   round1_antenna1  antenna violations 0
   round2   func  ss_100C_1v60  setup    0.082 ns  hold    0.247 ns  setup total      0.000 ns  hold total      0.000 ns
   round2   func  ff_n40C_1v95  setup    4.445 ns  hold    0.051 ns  setup total      0.000 ns  hold total      0.000 ns
   round2   slew violations 0, capacitance violations 0

The miss left after the splits, on the data net, was repaired in the
data pass.
The second round's extraction met setup, hold, slew and capacitance at
every corner and mode, so the rounds ended. Before the ECO, R10's route
left core_clk 0.07 ns later than R6's, and the splits took it to 0.017 ns
earlier than R6's 3.697 ns, with a spread of 0.551 ns against 0.564 ns.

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
branch     0         3,595     50        3,555     50        3,555
fanout     283       11,426    1,633     10,340    1,633     10,340
root       16,519    231,716   23,460    224,890   23,051    225,300
delay      145       8,363     6,558     115       6,558     115
all        16,948    256,483   31,991    240,000   31,582    240,409
========== ========= ========= ========= ========= ========= =========

The guides are R6's. R6's route had 31,876 um on met1 and met2, R10's
31,991 um. The tree nets carried 866 diodes on 212 nets at the end of the
global-route stage, 969 on 228 after the route (R6: 968 on 228) and 969
in the final database, up to 78 on cg_stats_root_5_clk. The halves of the two
split root nets kept 516 and 382 um (ungated_root_8) and 675 and 241 um
(ungated_root_7) of met1 and met2, without diodes on the near halves.

Sign-off
========

The sign-off run ended as follows (runs/r10_signoff_verdict.txt, the
lines of the checks that took longest and the verdict):

::

   PASS  antenna      1 of 1 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  slack        45 of 45 items passed, 361 s
   PASS  clocks       28 of 28 items passed, 790 s
   PASS  lvs          10 of 10 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 2415 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spi4rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.082 ns at ss and hold +0.051 ns at ff. The release run on the
same database (``signoff run --release``, at eight threads, started once
the record was written, runs/r10_release_verdict.txt) ended SIGNOFF PASS
with 30 passed, the record check against R10's renewed runs/signoff.csv
among them.

The own checks of ``make signoff`` on the final database read the
following, so ``make signoff`` ended with exit 2 on check-clocks:

======================== ====== =========================================================
Check                    Result Figure
======================== ====== =========================================================
check-clocks             FAIL   core_clk insertion 3.680 ns at ss (limit 3.5); skew
                                0.551 ns, gates 1.053 to 1.184 ns, 96.8% gated, enable
                                setup 2.459 ns at worst; tt and ff met
check-clock-slew         pass   0.671 ns at worst at ss, gates' SCE pins 0.047 ns
check-utilization        pass   46.03% at the floorplan, 52.27% routed
scan-shift               pass   8 chains, 2,757 shifts
four-state               pass   8,413 checks over 800 core_clk cycles
======================== ====== =========================================================

The clock figures of each corner and the gate arrivals are given in the
following table, in ns (runs/r10_check_clocks.txt), beside R6's at ss.

=========================== ============ ============ ============ ============
Figure                      R6, ss       R10, ss      R10, tt      R10, ff
=========================== ============ ============ ============ ============
core_clk insertion          3.697        3.680        2.071        1.374
core_clk skew               0.564        0.551        0.334        0.220
spi_rx_clk insertion, skew  1.965, 0.243 1.970, 0.244 1.117, 0.134 0.746, 0.083
line_clk insertion, skew    1.759, 0.098 1.757, 0.095 1.015, 0.056 0.689, 0.041
cg_pack arrival             1.126        1.127        0.651        0.438
cg_fifo arrival             1.087        1.087        0.630        0.420
cg_egress arrival           1.054        1.053        0.605        0.404
cg_lookup arrival           1.185        1.184        0.689        0.461
cg_stats arrival            1.110        1.105        0.638        0.427
=========================== ============ ============ ============ ============

The views were built from R10's database with ``make views-out`` and
``ROUTED`` pointing at its build folder, and read back
(runs/r10_views_readback.txt, runs/r10_model_vs_flat.txt). ``make
pin-order`` on the same database gave the committed pin order apart from
its header. The layout picture (runs/routed.png) is drawn from R10's GDS.

Not run
=======

The correlation of the estimates with R10's extraction, a second route of
the fixed global-route database beside R10's, a second ECO of R10's route,
and a sign-off of the views in a parent were not run.
