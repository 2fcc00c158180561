..
   ==========================================================================
   backend_top.rst : clock tree, routing and final top level
   ==========================================================================

=============================================
Runs C2, R2, F2: top tree and routing
=============================================

Run C2: clock tree
==================

The first build ran the tree builder below a hand-built trunk on the clock
gates' output nets and left 193 ps between gated branches. The tree is now
built on the whole top domain with the partition clock pins held off, and
the trunk (root, spine, north and south nodes, one tap buffer per partition
pin) is spliced in above its root. The stage reads the partition's mean
insertion from its timing view and inserted two delay buffers to bring the
top's own registers to it.

============================================  ============  ===========
Figure                                        Slow          Fast
============================================  ============  ===========
Top registers, mean arrival                   273.5 ps      165.2 ps
Partition registers, mean arrival             276.9 ps      169.1 ps
Trunk to partition pins                       about 138 ps
Top register skew                             15 ps
============================================  ============  ===========

Run R2: routing
===============

Global routing first failed with 92,000 tracks of overflow. The descriptor
pins' input buffers had no rows near the west edge and were placed in the
east strip, so 1,136 nets crossed the die twice. Leaving those ports
unbuffered routed clean, but sign-off then failed ``electrical`` (984 ports
with no buffer) and hold by -1.2 ps on ``desc2_header[96]`` into
``u_partition2``. The partitions now stand 4.32 um from the west edge, with a
column of rows for the input buffers, and routing has no overflow and no
violation.

Run F2: final database
======================

=====================================  ================
Figure                                 Value
=====================================  ================
Setup WNS, slow corner (extracted)     +19.7 ps
Hold WNS                               +11.6 ps
Global-route overflow                  0
Router violations                      0
Area (partitions as macros)            34,226 um2 (62%)
=====================================  ================

The GDS merge first lost about 90% of the partition's instances while it
merged the kit cells that both levels hold, and LVS failed with "meter_partition
is not drawn as in its library". The merge now rewrites instances per parent.
DRC then failed on M4.W.3 (2,406 markers) at the power-grid via pads of the
partition's memories, which have no layout: the pads are 0.096 um tall. The
merge adds 12 nm of M4 above and below each such pad in the top's own cell,
and DRC and LVS then passed. The functional budget of 250 ps on the scan
output of partition 3 to the north edge was missed by 14.5 ps after the tree
and met after repair at global route; it is tight.
