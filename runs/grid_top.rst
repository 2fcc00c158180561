..
   ==========================================================================
   grid_top.rst : static drop of the top level
   ==========================================================================

===================================
Run G2: top power grid
===================================

The first whole sign-off run of the top (S11) read a drop of 2.93% on VDD
and 3.49% on VSS against the top's 1.5% share, at the counter banks in the
east strip. That run fed each net over its three full-height M9 straps and
counted the partitions at 0 mW, since their own run had not been judged.

The voltage map showed two causes. The upper grid was thin: M7 to M9 are
0.4 ohm a square, M8 and M9 had one strap a net every 40 um, and VSS had no
M9 strap east of x = 91 um while the banks stand at x = 115.7 to 124 um.
Each bank also draws about 11 mA through its own grid of 0.12 um M5 straps,
one or two V5 cuts every 5.4 um and 3.4 um of 0.288 um M6 to the nearest M7
strap, which left the banks 4 to 5 mV below the cells around them.

The fix feeds the grid at bump sites on a 40 um pitch on M9 (each taken as a
16 um pad), fills M8 and M9 with straps, halves the M6 pitch and gives the
banks a finer M5 grid tied through M7. All runs counted the partitions at
their own run's 50.57 mW.

=========================================  ===========  ===========  ===============
Grid                                       VDD          VSS          Setup / hold
=========================================  ===========  ===========  ===============
first (S11, three M9 straps, 0 mW blocks)  2.93%        3.49%        +24.9 / +10.5 ps
dense M8/M9, M6 at 2.7 um, bumps           1.88%        1.68%        +40.5 / +10.4 ps
plus the bank grid                         1.30%        1.29%        +29.0 / +10.8 ps
=========================================  ===========  ===========  ===============

All three routed with no router violation. The worst VDD drop now lies at
``u_partition3`` (9.11 mV), and the partition's own 0.378% comes on top,
1.68% in all against the 2% limit. The markers of rules that stock blocks
also break rose from 84,936 to 139,990 with the extra vias; those rules are
not judged, and the rise was not studied further.
