..
   ===========================================================================
   t1_route_signoff.rst    first route to GDS and whole sign-off run
   ===========================================================================

================================================
T1: first route to GDS and a whole sign-off run
================================================

T1 took the clock tree of run C4 (commit e48c147) through the routing
stages of commit 3f27083 to a GDS, and judged it with a whole run of the
sign-off command in both modes at every corner. The route was a trial: the
global route was run with its overflow allowed after fifteen congestion
rounds (6,408 left, run G4), and the detailed route was cut at five rounds
without the antenna loop, so that a GDS existed for the whole run. Its
results are therefore those of a layout known to be unfinished.

The detailed route went from 94,678 violations after its first round to
26,163 after its fifth. The run took 29 minutes on eight threads. Its
verdict is given below.

::

   SIGNOFF FAIL spi4rx (not signed off): 22 passed; failed: routing, antenna,
   drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
   rebuilt, levels, faults

The checks are given by class in the following table.

=========== ========================================================================= ==========================================
Class       Passed                                                                    Failed
=========== ========================================================================= ==========================================
function    design, bench, coverage, mutants, gatesim
logic       size, structure, equiv, rtl, crossings
layout      placement, grid, macros, power, ir (0.34% drop at ss)                     routing, antenna
decks                                                                                 drc, lvs
timing      corners, parasitics, sdc, constrained, exceptions                         slack, clocks, electrical
project     lock, goals                                                               record (no runs/signoff.csv yet)
=========== ========================================================================= ==========================================

Every failure follows from the unfinished route. The router left 7,171 net
shorts and spacing faults on every layer; the routes that spilled over the
macros during global routing touch the SRAMs' inner met1 (4,881 faults in
LVS); 148 nets still break the antenna ratio after 10,052 diodes; and the
routed detours put up to 0.77 pF on packer nets that placement repair had
sized for shorter wires, so setup misses by 5.886 ns at ss with 7,114 pins
over the slew limit. Hold misses by up to 0.654 ns at ss, where no repair
ran after global routing.

The clocks check also judges clock-pin slew at tt against 150 ps, tighter
than the SDC's 0.75 ns that the project's own slew check reads: 990 pins
reach up to 227 ps, at leaves of 24 sinks and at leaves that the balancing
sized down to clkbuf_8. The project's clock check on the routed database,
with the extracted parasitics of this run, gave the figures in the
following table (excerpt in runs/t1_check_clocks.txt).

=========================================== =============== =============== ===============
Item                                        ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========================================== =============== =============== ===============
core_clk insertion (at most 3.5 ns)         4.681 (fail)    2.595           1.678
core_clk skew (at most 0.6 ns)              1.557 (fail)    0.855 (fail)    0.530
Gate clock pins (1.0 to 1.6 ns at ss)       1.149 to 1.619  0.642 to 0.949  0.423 to 0.638
spi_rx_clk insertion, skew                  1.630, 0.358    0.929, 0.208    0.631, 0.141
line_clk insertion, skew                    1.830, 0.296    1.053, 0.179    0.713, 0.125
Gate enable setup slack                     +1.776 or more  (passed)        (passed)
=========================================== =============== =============== ===============

The routed clock nets are longer than the placement estimate, as the review
of the tree change predicted (row T2): insertion rose by 1.2 ns and skew by
1.1 ns at ss on this congested route.

The global-route stage now repairs slew, capacitance, setup and hold on
global-route parasitics with the changed nets routed incrementally. Its
first run, on the placement of run P4, stopped with GRT-0232 (routing
congestion too high) at the start of that repair, since the global route
before it still held an overflow of 1,083 (run G5). The repair can only run
on a global route without overflow.

Not run: a detailed route to completion, the ECO stage, the hand-off views
on this layout, and make signoff from a clean checkout.
