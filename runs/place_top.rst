..
   ==========================================================================
   place_top.rst : first placement of the top level
   ==========================================================================

===================================
Run P2: top placement
===================================

The top (6,548 cells of its own) was placed with the four partitions as
macros from their placed abstracts, on the derived outline of 122.796 x
450.9 um, with ``make top-place``.

The first attempt stopped in global placement on unconstrained endpoints.
``rst_n`` and ``reg_rst_n`` had only a maximum delay, so the first stages of
the reset synchronizers had no clocked path. A zero input delay on the
sampling clock of each now names the clock, and the maximum delay still
bounds the path. The taps first stood under the channel blockages, which
broke the placement check, so rows now exist only in the north and east
strips. The grid's M5 and M7 straps both ran vertically and never crossed,
which cut off the VSS rails. M6 straps in the strips now join them.

========================  ====================
Figure                    Value
========================  ====================
Cells (spares included)   9,475 (360 spare)
Utilization               62% (partitions as macros)
Worst slack               +49.4 ps
TNS                       0
Global-route overflow     0 (6.3% usage)
Spare groups              20, farthest flop 20.5 um
========================  ====================

Not checked in this run: hold, routing, the top's drop and the via spacing
between M6 and M7. The partition's abstract blocks M1 to M6 over the whole
block, so pin access at the top is not yet shown.
