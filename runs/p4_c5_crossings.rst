..
   ===========================================================================
   p4_c5_crossings.rst    metadata at the channel crossings
   ===========================================================================

=========================================
P4 and C5: metadata at the crossings
=========================================

The global route of run C4 (fifteen congestion rounds, overflow allowed)
ended with an overflow of 6,408, and its timing estimate with global-route
parasitics fell to -4.45 ns of setup at ss. The worst paths ran through
nets of 0.52 to 0.64 pF driven by small cells in the packer, whose routes
detoured around the overflow there, and the window beside the middle macros
was the other hot spot: the metadata in it could leave only north and south
along the centre channel, since the macros close it east and west.

P4 therefore blocks the centre channel beside every macro row, opens the
two crossings of the centre channel with the macro channels and the inner
150 um of each macro channel, where routes run east and west freely, and
pads every cell by one site each side, which spreads the packer. The
variants are compared in the following table, each by a global route of
five congestion rounds.

=================================================== ============ ==================
Placement                                           Overflow     core_clk WNS (ss)
=================================================== ============ ==================
P3: window beside the middle macros                 5,919        -0.248 ns
P4: crossings open, one site of padding             2,795        -0.053 ns
=================================================== ============ ==================

The overflow that remains lies at the south-west corner of the bottom
west macro and along the north edge, west of the centre.

C5 is the clock tree stage on P4 (commit 7a4e833). With placement
parasitics it meets every clock target at every corner, with setup met in
both modes (+0.052 ns for core_clk at ss) and hold met at ff (+0.053 ns).

=========================================== =============== ===============
Item                                        C4              C5
=========================================== =============== ===============
core_clk insertion, skew (ss)               3.518, 0.494    3.459, 0.455
core_clk insertion, skew (tt)               2.042, 0.293    2.031, 0.280
core_clk insertion, skew (ff)               1.409, 0.202    1.414, 0.201
spi_rx_clk insertion, skew (ss)             1.743, 0.404    1.935, 0.490
Gate clock pins (ss)                        0.959 to 1.371  1.088 to 1.281
core_clk setup WNS after tree (ss)          -0.069          +0.052
Hold WNS after tree (ff)                    +0.051          +0.053
Slew, capacitance violations after tree     0               0
=========================================== =============== ===============

::

   pass  insertion      ss_100C_1v60  core_clk: 3.459 ns, limit 3.5 ns
   pass  skew           ss_100C_1v60  core_clk: 0.455 ns from 3.003 to 3.459 ns, limit 0.6 ns

Not checked: the clock figures with routed parasitics, which the review of
the tree change expects to be higher (design review row T2).
