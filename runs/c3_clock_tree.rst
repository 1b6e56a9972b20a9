..
   ===========================================================================
   c3_clock_tree.rst    clock trees built by script
   ===========================================================================

=====================================
C3: clock trees built by script
=====================================

Run C2 missed the core_clk insertion target by 1.75 ns at ss. Its paths
showed the cause: at ss every clkbuf_16 stage costs 0.4 to 0.6 ns, and the
clock reached its sinks through 10 to 13 of them (port repeater, centre
buffer, branch buffer, gate, root buffer, up to three delay buffers and four
or five levels of the tool's tree). The delay buffers that balanced the six
groups added 0.4 to 0.9 ns to the early groups, and the worst setup path
after the tree (-1.8 ns) ran between the packer's and the port FIFO's
regions, clocked apart by the same skew.

C3 keeps the trunk's port repeater and branch buffers, drops the centre
buffer, moves each gate to the centre of its region, and builds every tree
below a gate, the ungated tree and the spi_rx_clk tree by script in three
light stages (fanout, root and leaf buffers). A balancing pass then slows
only the leaves that are more than 0.45 ns early. Two faults found on the way
were fixed in the same run: setup repair after the tree strung 49 buf_1 on a
side branch of a critical net (that path then failed by 1.76 ns), so repair
now sizes without buffering, and the functional constraints' case analysis
had left the scan_en and test_mode nets and the two tie cells' nets
unrepaired (slews up to 2.8 ns at the SRAM write masks), so placement lifts
the case analysis for repair_design and gives each tie load its own tie cell.

The results, with placement parasitics, are given in the following table
(commit of this record, run C3).

=========================================== =============== ===============
Item                                        C2              C3
=========================================== =============== ===============
core_clk insertion, skew (ss)               5.251, 1.263    3.436, 0.463
core_clk insertion, skew (tt)               3.041, 0.743    2.038, 0.304
core_clk insertion, skew (ff)               2.100, 0.510    1.445, 0.241
spi_rx_clk insertion, skew (ss)             2.778, 0.678    1.690, 0.451
line_clk insertion, skew (ss)               1.636, 0.117    1.785, 0.114
Gate clock pins (ss)                        1.172 to 1.587  1.087 to 1.335
Gate enable setup slack (ss)                +1.242 or more  +2.7 or more
core_clk setup WNS after tree (ss)          -1.801          +0.095
Hold WNS after tree (ff)                    +0.050          +0.051
Worst clock pin slew (ss, limit 0.75)       0.853           0.633
Slew, capacitance violations after tree     (not read)      0
=========================================== =============== ===============

::

   pass  insertion      ss_100C_1v60  core_clk: 3.436 ns, limit 3.5 ns
   pass  skew           ss_100C_1v60  core_clk: 0.463 ns from 2.973 to 3.436 ns, limit 0.6 ns

The trees hold 800 leaves, 216 roots and 30 fanout buffers of clkbuf_16 and
369 clkbuf_2 delay cells ahead of early leaves; the stage took 272 s on
eight threads. The insertion margin of 64 ps at ss is small: the latest
sinks are the port FIFO's write-data flops beside the south-west macro,
1.7 mm from cg_fifo, and routed parasitics will move the figure.

Not checked: routing and extracted parasitics, and the sign-off command on
this database.
