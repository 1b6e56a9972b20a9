..
   ===========================================================================
   r14_status_patch.rst    runs R13 and R14 of the status rule
   ===========================================================================

=======================================
R13 and R14: layouts of the status rule
=======================================

Release 1.4 changes the port status: a port shows code 10 only while it is
eligible (commit a54bfe3, interface specification, sections 2.6, 3 and 6.1).
At SATISFIED_LEVEL 0 or 1 a port that held one entry of an open packet
showed 10 before, while the scheduler could not send that entry, so a sender
that respects stat_fifo and egress waited for each other. The testbench run
test=status_low_levels shows the hang on the old port FIFO and passes on the
new one (design review, section 16).

The RTL change needs a new layout. Run R14 is R12's routed layout with the
status logic of the new synthesis copied into it. It is ``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=12 PATCH_FROM=<R12's build folder>``
from a clean clone of 09db44d, in a copy of R12's build folder, on this
machine (AMD EPYC, 15 cores) with OpenROAD 26Q2, Yosys 0.69 and signoff
1.6d. R12's folder holds the stages up to the ECO that ran at 17fde55 and
36cd1ec from the RTL before a54bfe3.

New full run R13
================

Run R13 was ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=12`` from a
clean clone of a54bfe3. Its synthesis gave 59,450 cells against R12's
59,689, with the same 14,324 registers, and its placement and tree parted
from R12's throughout. Its global-route stage ended with setup -0.776 ns at
ss after the antennas (R12: +0.158 ns), on 136 endpoints at the
fifo_eligible and fifo_eligible_after flops of the port FIFO, which the
stage's repair had taken only from -1.107 to -0.783 ns. Its final balancing
left the latest core_clk sink at 3.562 ns with a spread of 0.272 ns (R12:
3.505 and 0.287 ns), while R12's route had added 0.137 ns to its latest
sink before the ECO. R13 was therefore stopped by hand at the start of its
detailed route (runs/r13_global_route.txt), and the new logic was put into
R12's layout instead.

Status patch
============

No tool computes a functional patch. The RTL change touches only the next
state of the 16 stat_core flops, so the patch takes their fan-in cones from
the new synthesis and leaves the rest of R12's netlist as it is. The two
syntheses have the same registers by name, and make synth at cf4177f and 09db44d gave
the same netlist byte for byte as R13's.

- flow/eco_status_cone.py reads the new synthesis and writes the cones:
  283 cells fed by 78 register outputs (fill, SATISFIED_LEVEL,
  HUNGRY_LEVEL and fifo_eligible of each port).
- flow/eco_status.tcl copies the cells into R12's ECO database under names
  of their own, drives the head of each stat_core flop's buffered D path
  from the copy, and removes the old logic left without loads (257 cells
  and 4 diodes). It stops if anything but status flops and copied cells
  lies behind a head. The copied cells of each port stand on an 8 um grid
  at the port's fill and fifo_eligible registers before the legalizer
  places them, and the touched nets are routed globally.
- flow/eco_status_route.tcl strips the wires of the signal nets within
  1 um of the new cells and routes the checkpoint with the ECO's detailed
  route (flow/eco_route.tcl). Clock nets keep their wires and lose their
  guides, so that the router leaves them alone unless one of them is in a
  violation that remains, in which case the route starts again with the
  marker nets stripped.

The ECO stage, finishing, GDS and sign-off then run as in every layout, on
the patched route.

The patch was tried on copies of R12's folder before R14, as given in the
following table. Figures are at ss.

===== ================================================ ==========================================================
Trial Placement of the copied cells, and route         Result
===== ================================================ ==========================================================
T1    each port's cones around its head's driver,      5,244, 3,413, 3,608 and 2,975 violations in the first four
      nearby nets keep their wires (d01f3b6)           iterations, most of them met1 shorts; stopped
T2    the same, the nets within 1 um of the new cells  5,278 and 3,580 violations in the first two iterations;
      stripped                                         stopped
T3    each cell at the mean of its nets' other pins,   routed: 6,326 violations in the first iteration, none after
      ten times over (cf4177f); ``make signoff``       twenty (645 s); the ECO's first extraction read setup
      from a clean clone                               -43.682 ns, 768 slew and 144 capacitance misses, since the
                                                       cones' chains spread over the die, and core_clk 3.549 ns
                                                       and 0.508 ns, since the route had stripped 91 clock nets
                                                       near the new cells; stopped in its first ECO round, after
                                                       a repair pass that left -9.262 ns
T4    the sites of the removed cells, matched by       -30.812 ns on the global route's estimate, the chains
      depth from the status flops                      zig-zagging 600 um between the fill and level registers;
                                                       not routed
T5    an 8 um grid at each port's fill and             -7.915 ns on the global route's estimate, on long nets to
      fifo_eligible registers, clock nets kept         the level registers and the heads; ``make signoff`` of
      (e3cec21)                                        e3cec21 routed the patch to one violation in 54
                                                       iterations (1,909 s) and started the route again from the
                                                       checkpoint, and was stopped
===== ================================================ ==========================================================

R14
===

R14's route stage took the same first route as T5, which ended with one
violation, and routed its two marker nets again from its result:

::

   status patch of /var/cache/spi4rx/r12build/spi4rx/6_3_eco.odb
   283 cells copied, 257 old cells and 4 diodes removed
   violations by iteration 3539, 735, 449, 140, 115, 112, 87, 72, 70, 70, 66, 66, 43, 43, ... 2, 1, 1, 1, 1, 1, 1, 1, 1
   violations by iteration 0
   drc_violations       0

The first route took 1,803 s and the second 241 s. Most of the violations
that held longest were met1 shorts with leaf nets of cg_fifo, which stand
beside the fill registers and which the route left in place. The ECO's
first extraction and its first round read as follows (6_3_eco.txt):

::

   round1   func  ss_100C_1v60  setup   -6.769 ns  hold    0.240 ns  setup total    -26.135 ns  hold total      0.000 ns
   round1   slew violations 463, capacitance violations 31
   round1   clock extracted  core_clk latest sink 3.547 ns and spread of the latest sink arrivals 0.506 ns at ss_100C_1v60
   round1_pass1 func  ss_100C_1v60  setup    0.057 ns  hold    0.240 ns  setup total      0.000 ns  hold total      0.000 ns
   round1_pass1 slew violations 6, capacitance violations 1
   round1_pass2 slew violations 4, capacitance violations 1
   round1   clock saved      core_clk latest sink 3.547 ns and spread of the latest sink arrivals 0.506 ns at ss_100C_1v60
   round1           cells changed 225, nets without wires: 397 changed, 0 from the global route, nets held out of the repair 7

The patched route reads core_clk 10 ps later and wider than R12's
sign-off (3.537 and 0.496 ns), although the route left the clock nets in
place; which wires moved the tree was not traced. The stage's own check
holds the end of the ECO against 3.547 and 0.506 ns, not against R12.

Not run
=======

- R14's ECO stage had reached the route of its first round when these
  records were written, and its sign-off and own checks had not run. R14
  has no verdict, and no view, pin order or picture was made from it.
- R13 was not routed, so the new RTL's full flow was judged at the end of
  its global-route stage only.
- The patch's cones were checked against the new synthesis only by the
  route stage's own structure check. The equivalence of the patched
  netlist with the new synthesis is sign-off's equiv check, which has not
  run on R14.
