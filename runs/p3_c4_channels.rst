..
   ===========================================================================
   p3_c4_channels.rst    channel blockages and the routed clock estimate
   ===========================================================================

==============================================
P3 and C4: channel blockages and clock trees
==============================================

The first global route of the trial (on the placement of run P2) ended
after fifty congestion rounds with an overflow of 79,308, half of it over
the macros, where no track is free below met5. The congestion report put
the overflow in the centre channel and over the east column. The nets
spilled over the macros were mostly the pass-through bus (pt_in to its
first stage), which runs down the centre channel, where placement had also
packed port FIFO metadata and lookup flops. A second hot spot lay in the
packer at the south-west.

Soft placement blockages were tried over the channels, each variant judged
by a global route of five congestion rounds and by setup with ideal clocks
after detailed placement, as given in the following table.

====================================================== ============ ================== ==========================
Variant                                                Overflow     core_clk WNS (ss)  Note
====================================================== ============ ================== ==========================
No blockages, density 0.50 (P2)                        79,308 (50)  -0.102 ns          fifty rounds
Every channel blocked, density 0.45                    3,596        -2.417 ns (tree)   metadata moved east
Macro channels blocked, centre channel open, 0.45      25,991       -0.162 ns          centre channel overflows
Same, global-route adjustments lowered                 14,913       -0.162 ns
Macro channels and centre channel blocked except a     5,919        -0.248 ns          chosen (P3)
window beside the middle macros, 0.45
Same, density 0.40                                     (not routed) -1.316 ns
====================================================== ============ ================== ==========================

With the whole centre channel blocked the port FIFO metadata went east,
and the paths from the packer's write entry to the metadata (fill, avail,
eligible) crossed the die and missed setup by 2.4 ns. The window keeps
part of the metadata between the packer and the scheduler.

A review of the C3 trees with a global route of its own found that routing
raised the branch nets' loads from 0.23 to 0.48 pF and took core_clk to
4.03 ns of insertion and 0.93 ns of skew at ss (design review rows T1 to
T7). C4 therefore places each gate at the centre of its sinks' bounding
box, which brings its farthest sink nearest, and each root two fifths of
the way out to its leaves, which splits the long wires between the fanout
and root stages. The results with placement parasitics (commit e48c147) are
given in the following table.

=========================================== =============== ===============
Item                                        C3              C4
=========================================== =============== ===============
core_clk insertion, skew (ss)               3.436, 0.463    3.518, 0.494
core_clk insertion, skew (tt)               2.038, 0.304    2.042, 0.293
core_clk insertion, skew (ff)               1.445, 0.241    1.409, 0.202
Gate clock pins (ss)                        1.087 to 1.335  0.959 to 1.371
core_clk setup WNS after tree (ss)          +0.095          -0.069
Hold WNS after tree (ff)                    +0.051          +0.051
Slew, capacitance violations after tree     0               0
=========================================== =============== ===============

::

   FAIL  insertion      ss_100C_1v60  core_clk: 3.518 ns, limit 3.5 ns
   FAIL  gate_arrival   ss_100C_1v60  cg_fifo: 0.959 ns, window 1.0 to 1.6 ns at ss_100C_1v60

The latest sinks belong to cg_fifo, whose region now spans the die: the
metadata sits in the centre window and the east strip, and the flops at the
four port FIFO macros in both columns. cg_fifo's gate stands beside the
trunk's centre, so its clock pin is early, and its tree is the deepest.
The insertion miss of 18 ps and the gate's 41 ps are left for the routed
figures, since routing adds load to every branch net.

Not checked: routed parasitics for these figures, and the sign-off command
on this database.
