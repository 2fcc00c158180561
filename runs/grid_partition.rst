..
   ==========================================================================
   grid_partition.rst : power grid trials of the meter partition
   ==========================================================================

===================================
Run G1: partition power grid
===================================

The partition's share of the static drop is 0.5%. The drop was estimated on
the placed partition with an input activity of 0.2 and the macros at the
specification's power (2.0 mW per 128x64 and 1.5 mW per 256x64), fed from
the M6 straps. These are estimates on a placed design, not sign-off figures.

=====================================  ========  ========  =====================
Grid                                   VDD       VSS       Global route
=====================================  ========  ========  =====================
M5 0.12 um at 4.32, M6 0.288 at 5.4    1.41%     0.90%     no overflow
M5 0.216 um at 2.16, M6 0.576 at 5.4   0.32%     0.30%     no overflow
M5 0.216 um at 2.16, M6 at 2.7         0.26%     0.30%     11 edges overflow
=====================================  ========  ========  =====================

The worst drop of the first grid sat beside state bank 2, where the macro's
power enters a thin M5 mesh. The second grid is taken: M6 at 2.7 um pitch
gains little on VDD, takes 43% of M6 and overflows global routing.
