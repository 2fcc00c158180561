..
   ==========================================================================
   backend_partition.rst : clock tree, routing and final partition
   ==========================================================================

=============================================
Runs C1, R1, F1: partition tree and routing
=============================================

Run C1: clock tree
==================

The first tree hung the six memories straight on leaf nets. Each memory
clock pin loads 25 fF, so the register arrivals spread to 48 ps, the port
registers sat 37 ps from the mean and the memories came 25 to 62 ps late. A
hold buffer on a shared driver also cost 44 ps of setup. Each memory now has
a leaf buffer of its own on the register tree (``flow/memory_clocks.tcl``),
and setup is repaired once more after hold.

==========================  ============  ============
Figure (slow corner)        First tree    Memory leaves
==========================  ============  ============
Register spread             48 ps         15.5 ps
Port registers from mean    37 ps         8.5 ps
Memories from mean          +25 to +62    0 to +20 ps
Setup WNS                   --            +26 ps
Hold WNS                    --            +15 ps
==========================  ============  ============

The repair added 533 hold buffers.

Run R1: routing
===============

Global routing had no overflow, but detailed routing left 607 violations,
all on M4 and M5 at the pin column of the two western state banks. An M5
track ran over their pins, and neighbouring pins shorted on it. The western
banks now sit 8 nm further east, on the M5 track offset of the eastern banks,
and detailed routing ends with no violation.

Run F1: final database
======================

======================================  ================
Figure                                  Value
======================================  ================
Setup WNS, slow corner (extracted)      +27.1 ps
TNS                                     0
Hold WNS                                +13.0 ps
Insertion, mean (slow, typical, fast)   138.5, 101, 80 ps
Register spread, slow                   20.5 ps
Port registers from mean                12.2 ps
Gated P0 branches from mean             -9.5 and -4.8 ps
Clock-pin slew, worst corner            47.8 ps
Router violations                       0
Cell and macro area                     4,120 um2 (55%)
Wire length                             75.6 mm
======================================  ================

The insertion is well under the plan's 280 ps. No delay was added to reach
that figure, since the limit is a maximum.

The first sign-off timing run failed on ``electrical``: "83 ports meet logic
with no buffer or pad between: cfg_addr[0] ...". Placement now buffers every
port. The second run passed slack, electrical and clocks (setup +34.2 ps,
hold +13.5 ps, sign-off's own extraction).
