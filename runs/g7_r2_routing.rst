..
   ===========================================================================
   g7_r2_routing.rst    edge strips, routed clock leaves and the ECO stage
   ===========================================================================

==============================================
G7 to R2: edge strips, routing and the ECO
==============================================

G6 left an overflow of 119 after fifty congestion rounds, mostly in the
strip between the west column's top macro and the north edge, where the
placer had packed register file logic beside the register port's pins (31%
of the strip's area in run G7a) and the routes around the macro's corner
had no room. G7 holds the cells in the four edge strips to 25% of their
area by partial blockages during global placement. Its global route is free
of overflow after sixteen rounds (54 s), and its wire is 9% shorter. After
the repair on global-route parasitics setup is -0.03 ns at ss.

========================================== =============== ===============
Item                                       G7a             G7
========================================== =============== ===============
Edge strip blockages                       none            25% density
North-west strip, cell share after placing 31.3%           6.7%
Overflow after the global route            224 (50 rounds) 0 (16 rounds)
Wire length                                8,358,680 um    7,612,714 um
Setup WNS at ss after the stage's repair   (not run)       -0.03 ns
========================================== =============== ===============

C6 is the clock tree stage of G7 (commit 9593d8c). Its leaves drive at
most 16 sinks within 100 um and are balanced only by delay cells ahead of
them, so that sign-off's 150 ps sink slew at tt holds once routed (run T1
gave 227 ps on leaves of 24). With placement parasitics its worst sink slew
at tt is 108 ps. Its core_clk insertion at ss is 3.547 ns, 47 ps over the
3.5 ns target, and its skew 0.451 ns. A variant with fanout buffers of six
roots within 600 um (C6b) put seventeen fanout buffers on cg_fifo's gate
and reached 3.722 ns, so it was not taken.

::

   FAIL  insertion      ss_100C_1v60  core_clk: 3.547 ns, limit 3.5 ns
   pass  skew           ss_100C_1v60  core_clk: 0.451 ns from 3.095 to 3.547 ns, limit 0.6 ns
   pass  insertion      tt_025C_1v80  core_clk: 2.072 ns, limit 3.5 ns
   pass  insertion      ff_n40C_1v95  core_clk: 1.436 ns, limit 3.5 ns

With global-route parasitics the skew of G7 grew to 0.619 ns at ss, with
362 leaves more than 0.45 ns early (design review row U5). G8 balances the
leaves again in the global-route stage, to 0.40 ns: 490 delay cells in
three rounds, after which the sinks lie between 3.171 and 3.571 ns. The
later capture clocks take setup at the end of the stage to -0.21 ns.

R1 is `make signoff` from a clean checkout of commit 3c103bb, the G7 chain
at eight threads with the same results. Its detailed route converged to no
violations in 35 minutes, and three rounds of antenna repair and routing
left 8 nets over the antenna ratio with 9,175 diodes (61 minutes in all).
Its ECO stage stopped twice. Extraction in the ECO's own session reordered
the routed wires, and the router then refused one (DRT-1010). With the
extraction in a session of its own, a route of only the changed nets
stopped at a flop that the repair had not touched (DRT-1231). The ECO stage
now routes the whole design again after its repair.

R1's route without the ECO was judged by a whole sign-off run. Routing and
clocks pass, and the failures that stay are given in the following table.

========== ================================================================
Check      R1, routed, no ECO
========== ================================================================
antenna    8 nets, pass-through stage-one D inputs on met4 and met2
electrical 5,198 pins over 0.75 ns of slew at ss (worst 1.64 ns), an SRAM
           dout1 pin at 56 fF against 27.6 fF
slack      setup -0.479 ns at ss (33 endpoints), hold -0.050 ns at tt and
           -0.042 ns at ff
========== ================================================================

R2 is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout. It
started at commit 40d2646 and was brought to f3d9a8f by pulls while it ran.
The later commits changed only the ECO stage, before that stage started,
and the pending list, before the sign-off run. Its global route is G8's.
Its detailed route took 60 minutes to no violations, with 7 antenna nets
left. The ECO stage (68 minutes) repaired on extracted parasitics, added or
resized 232 cells, and routed the whole design again. Three rounds of
antenna repair then left 5 nets.

::

   before  slow  setup   -0.185 ns  hold    0.194 ns  setup total     -1.268 ns
   before  fast  setup    3.699 ns  hold   -0.062 ns  hold total      -0.228 ns
   after   slow  setup   -0.082 ns  hold   -0.033 ns  setup total     -0.145 ns
   after   fast  setup    3.757 ns  hold   -0.017 ns  hold total      -0.023 ns

The whole sign-off run gave SIGNOFF OPEN, with 25 checks passed and
antenna, slack and electrical open (runs/r2_signoff_verdict.txt). Routing,
drc, lvs and clocks pass. Sign-off's ss parasitics read slower than the
ECO's nominal extraction, so setup at ss is -0.509 ns where the ECO read
-0.082 ns. The own checks fail on core_clk insertion and skew at ss and on
the slew of the test_mode net at cg_fifo's gate.

========================================= ================= =================
Item                                      R1 (no ECO)       R2
========================================= ================= =================
Routing violations                        0                 0
Antenna nets (sign-off)                   8                 5
Setup WNS at ss, endpoints                -0.479 ns, 33     -0.509 ns, 24
Hold WNS, worst corner                    -0.050 ns (tt)    -0.026 ns (ss)
Slew pins over 0.75 ns at ss              5,198             1,291
Clock-pin slew at tt (sign-off clocks)    pass              pass
core_clk insertion, skew at ss (routed)   (not measured)    3.788, 0.655 ns
spi_rx_clk skew at ss (routed)            (not measured)    0.619 ns
Gate clock pins at ss (routed)            (not measured)    1.095 to 1.200 ns
Utilization (make check-utilization)     (not measured)    51.5%
========================================= ================= =================

The causes of what stays open, as far as they were read:

- The ECO stage times its repair on the nominal extraction, which is
  faster than sign-off's ss corner. Reading sign-off's own parasitics in
  the ECO, or a margin for the difference, is the next step.
- The ECO stage's new global route had 417 antenna nets before its
  detailed route, since it has no repair on the global route, and three
  rounds after the detailed route left 5.
- The test_mode net to the gates' SCE pins kept 1.9 ns of slew at ss
  through the ECO's repair_design. Why the repair passed it over was not
  read.
- The latest core_clk sinks sit below cg_fifo and the ungated tree, behind
  fanout nets of up to 0.33 pF (C6), and routing added 0.24 ns at ss. No
  change to the tree was tried after R2.

The hand-off views were written afterwards from R2's final database with
`make views-out`, one session a corner for the Liberty models. OpenROAD
read the abstract (2,869 x 1,913 um, 688 pins) and the three models back.
No parent design has timed them.
