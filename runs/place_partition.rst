..
   ==========================================================================
   place_partition.rst : first placement of the meter partition
   ==========================================================================

===================================
Run P1: partition placement
===================================

The synthesized partition (8,744 cells) was placed on the outline derived at
53% utilization (80.784 x 97.2 um) with ``make partition-place``, after the
scan swap and the stitching of eight chains. It met the clock at the slow
corner with 5% derates, scan flops and clock gates in.

========================  ====================
Figure                    Value
========================  ====================
Cells (spares included)   9,534 (234 spare)
Utilization               54.3%
Worst slack               +24.9 ps
TNS                       0
Global-route overflow     0
Scan chains               8 (257 x 7, 251)
Farthest cell from tap    20 um (limit 30)
========================  ====================

The worst path is set by logic, not by wires. It runs from the forwarding
match of the operation three ahead into the full credit and burst compare of
path S:

::

   Startpoint: u_datapath.p4_hit$_SDFF_PP0_
   Endpoint: u_datapath.p5_full_tc[19]$_DFF_P_
                                 24.9   slack (MET)

The busiest spot of global routing (99 to 100% of capacity) is the gap
between the two rate tables, where the descriptor fields pass east. The
first macro placement left the north macros 0.036 um outside the core after
snapping. The macro positions are now computed inward on the M4 pitch and
placed exactly, and the flush check passes.

Not checked in this run: hold (no clock tree yet), detailed routing, drop
after routing.
