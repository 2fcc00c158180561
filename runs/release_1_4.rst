..
   ==========================================================================
   release_1_4.rst : runs of release 1.4, the smaller top outline
   ==========================================================================

=====================================================
Runs T1 to S34: release 1.4, the smaller top outline
=====================================================

Release 1.4 lays the top level out again in an outline of at most
46,000 um2 around release 1.3's partitions, which stay as they are
(specification section 14). The runs below laid the derived outline out,
added the scan enable step, corrected the derivation's rounding after the
section's review, tried the sign-off configurations on the working build,
and signed the result off from a clean checkout. Each layout from
floorplan to stream took about a minute and a half with four threads.

Run T1: the derived outline
===========================

``flow/top/floorplan.tcl`` of commit fc7ef2d derived channels of 5.4 um, an
east channel of one halo, an east strip of 17.28 um and a north strip of
9.18 um, a die of 103.518 x 416.340 um (43,098.7 um2). It was judged at
placement and global route before detailed routing.

- Placement: the strips' rows held 21.5% to 31.2% (band of
  ``u_partition2`` the densest), the north strip 28.6%. The picture shows
  each band's cells gathered below its bank and toward the partition's
  east pins, and the north strip's toward its west half.
- Global route: the first routes overflowed 14,699 tracks (release 1.3:
  14,778), and the router's own iterations left 2 gcell edges over the
  adjusted capacity, all with free tracks. Usage was 11.9% of all tracks
  and 23.1% of M3. The tightest gcell, at 101% of what detailed routing can
  fill, lay in the east channel beside ``u_partition1``'s pins.
- Timing in the flow: +13.0 / +15.0 ps after the tree, +20.8 / +12.4 ps
  after repair on global routes, +25.5 / +4.7 ps at the final stage with
  the partitions' views. Detailed routing ended with 0 violations.
- Own checks: insertion 196.2 ps at fast, skew 22.5 ps, clock slew 48.8 ps,
  channels 5.436 um at the widest, spares 1.83%.

T1's flat-timing reading is void. It read run S31's extraction, which the
build folder still held from release 1.3, in place of T1's own (the checks
prefer sign-off's extraction where one exists). The folder of S31's
reports was moved out of the build before every later reading. The
partition's final DEF rebuilt with S31's SHA-256, so T1 changed nothing
inside a partition.

Run T2: the scan enable step
============================

T2 added the scan enable step (commits 215e540 and c98ccd7): the top's
``scan_en`` tree is repaired to 240 ps at the slow corner in the placement
stage and again in the route stage after repair on global routes.

===================================  =========  =========  ==========
Stage (``scan_enable.rpt``)          Before     After      Added
===================================  =========  =========  ==========
Placement                            274.8 ps   188.4 ps   5 cells
Global route after repair            321.5 ps   61.3 ps    152 cells
Final layout, the flow's extraction             60.9 ps
===================================  =========  =========  ==========

Without the step the tree stood at 321.5 ps at global route, over the
kit's limit, which is release 1.2's trial failure come back. The flat
timing in the flow's extraction was +31.0 ps setup and +11.2 ps hold, and
the hold from each group's descriptor pins into its partition was 18.4,
16.6, 21.3 and 21.7 ps at the fast corner. The same new reading on S31's
layout of release 1.3 gives 12.5, 13.0, 9.1 and 9.5 ps, so the shorter
trunk gains hold at every partition (TO-1).

Planted, the fault routes T2 again from its clock tree without the step's
second pass: check-scan-enable read 317.3 ps with 78 pins over the target
and failed. The new floorplan check of the clock pin fails on release
1.3's placement (``FAIL clock pin: 13.5 um from mid-height of the
partition column``), and check-bump-sites on a site file with one point
moved.

Frozen starts of the tops of A1 and A2
======================================

The tops of A1 and A2 are A0's final top layout. With A0's final DEF as the
start, sign-off refused it again (``frozen.start is the final layout
itself``). With A0's routed DEF before fill (``build/meter_top/route/
route.def``) as the start, the frozen check passed 4 of 4 and measured
every figure (run ``try_frozen_route``, ``--only frozen,goals``)::

   {'cells_added': 0, 'cells_removed': 0, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 0}

Release 1.3 had tried A0's final DEF, its final netlist and its final
database. The routed DEF holds every placed cell, and only fill is new
against it, so cells_moved is measured and the two 'tool:' rows are gone
from ``signoff/pending`` (commit 9e21a49).

Run V1: sign-off of T2's top on the working build
=================================================

``signoff run signoff/meter_top.toml -j 8`` on T2 took 11.5 min. It passed
28 checks, slack, electrical, clocks, grid, ir, power, routing, drc and lvs
among them, and failed three:

- ``levels``: no partition run had judged the partition's stream in this
  build, whose release 1.3 reports had been moved out. The clean run
  judges the partitions first.
- ``record``: die and core area, wire length and power differ from
  release 1.3's ``runs/signoff.csv``, as they must. The top's power read
  25.37 mW since no partition report was there to add the partitions'.
- ``faults``: four of the six faults could not run in sign-off's copy of
  the project, which lacks built files over 1 MB. The scan enable, changed
  partition and moved bump site faults read files outside the copy's build
  or files it lacks, and the moved partition (4 um south) left the new
  channels at 9.4 um, under the 12 um limit. Commit e962e82 plants each in
  place in the copy, names the files it needs, and moves ``u_partition0``
  8 um north (13.4 um); ``--only faults`` then passed 6 of 6 (run
  ``try_faults``).

Run T3: the derivation's rounding
=================================

The review of section 14 (``doc/design_review.rst``, section 6) found two
rounding faults in the derivation. ``ceil`` of 1876.0000000000002 gave
1,877 sites for the 1,876 that the strips need (TS-3), and the M4-pitch
origin of ``u_partition0`` lifted the column 12 nm above a row boundary,
so the north strip got 25 rows for the 26 that its cells need (TS-2).
Commit 3dbbeed counts whole rows and sites with a nanometre of slack and
counts the north rows from the partition as placed. The die became
103.464 x 416.610 um (43,104.1 um2), and the bump sites were written again
for it. The reviewer also found that the tree stage's setup repair removes
81 of the ``scan_en`` tree's 227 buffers (TS-1), which is why the second
pass is the one that holds; commit ab105d2 corrects the reason given in
the flow.

Run V2 on T3 (``signoff run signoff/meter_top.toml -j 8``, 11.2 min)
passed 29 checks, the six faults among them, and failed only ``levels``
and ``record`` as V1 did. Sign-off's slack was +43.0 ps setup and +9.9 ps
hold::

   figures: ... die_area_um2=43104 core_area_um2=41985 cell_area_um2=1825.5 wire_length_um=1.3236e+05 ... setup_slack_ns=0.042971 hold_slack_ns=0.009851

Run T4: the scan enable tree estimated with the enable free
===========================================================

Each stage estimated its parasitics while ``scan_en`` was held constant,
so the step now estimates the stage's parasitics again once the enable is
free (commit f1c3bcd). The readings before each pass stayed 223.2 and 254.1 ps, so the
wires had been counted, and the route-stage pass added 137 cells where it
had added 136. T4 is the layout that run S33 rebuilt.

Run S33: make signoff --record in a clean checkout
==================================================

Commit 95baafd was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``
rebuilt every level and revision from RTL to GDS, wrote the hand-off views
of all six folders, ran the six sign-off configurations and the own checks
of the three revisions (101 min, exit 0). ``runs/signoff.csv`` is that
run's record. The top's final DEF has the SHA-256 of T4's in the working
build, so the layout figures of specification section 14 are S33's.

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS meter_partition_a2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top_a2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... die_area_um2=43104 ... power_mw=122.653 ... setup_slack_ns=0.043261 hold_slack_ns=0.009914   (top A0)

The tops of A1 and A2 pass their frozen check from A0's routed DEF and
measure cells added, removed, resized and moved as 0 and no net rerouted.
The six planted faults of A0's top are caught, the new ones among them:
the scan enable step's second pass left out (244.0 ps, 24 pins over the
target), a cell of A2's partition stream moved (``REBUILT FAIL``), a bump
site moved (``BUMP SITES FAIL``) and ``u_partition0`` moved 8 um north
(13.4 um channel). Some lines of the own checks of A0:

::

   PASS scan_en slew   62.3 ps  limit 240.0 ps  2140 loads on 348 nets, 0 over
   BUMP SITES PASS: signoff/meter_top.bumps.toml matches the grid
   CHANNELS PASS: widest 5.436 um
   PASS insertion                    306.2 ps  limit 595.0 ps  from the top's clk pin, 10282 sinks, slow
   PASS skew                          26.2 ps  limit 100.0 ps  across the hierarchy, 280.1 to 306.2 ps, slow
   PASS flat setup slack     36.1 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack      9.9 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   PASS flat hold  desc0 into u_partition0     13.5 ps  limit 0.0 ps  at u_partition0/p0_length[12]$_DFF_P_/D
   PASS flat hold  desc1 into u_partition1     14.5 ps  limit 0.0 ps  at u_partition1/p0_length[12]$_DFF_P_/D
   PASS flat hold  desc2 into u_partition2     12.5 ps  limit 0.0 ps  at u_partition2/p0_length[12]$_DFF_P_/D
   PASS flat hold  desc3 into u_partition3     11.4 ps  limit 0.0 ps  at u_partition3/p0_length[12]$_DFF_P_/D
   PASS spare share 1.82% (252 cells, 32.5 of 1792.9 um2)  limit 1.5% to 2.5%
   PASS IR drop sum 1.278%  limit 2.0%
   REBUILT PASS: 3 of 3 layouts as recorded

Release 1.3 against release 1.4, top of revision A0, in sign-off and the
own checks:

===================================  ===============  ===============
Figure                               1.3 (S31)        1.4 (S33)
===================================  ===============  ===============
Die area                             56,449.5 um2     43,104.1 um2
Top cell area                        1,795.5 um2      1,825.5 um2
Wire length                          147,436 um       132,389 um
Setup, hold (sign-off, top)          +27.6, +11.1 ps  +43.3, +9.9 ps
Flat setup, flat hold                +27.6, +8.7 ps   +36.1, +9.9 ps
Insertion, skew (flat, slow)         309.1, 29.9 ps   306.2, 26.2 ps
Full-load power, top                 122.58 mW        122.65 mW
Static drop, top and sum             0.942%, 1.140%   1.079%, 1.278%
Spare share of the top               2.16%            1.82%
===================================  ===============  ===============

The top's drop rises by 0.14 points with the redrawn bump sites and the
smaller grid, and stays inside the 1.5% share; its cause was not analysed
further. The top's worst setup moves from the
forwarded add to the far sum of the byte counters, and flat setup is now
the partition's own P3 partial product.

Mutant survivors
================

The table below names every mutant that survived in S33, whose tops count
the extra bench, and in S34, whose release runs count only the design's
own bench. Each only moves or speeds the sweep, which no result shows while
every meter is refreshed within the bound of 131,199 cycles (specification
section 3.5), except 92, which stops the sweep only when every free cycle
falls at a slot 3 modulo 8 and which the extra bench's
``test=sweep_window3`` kills.

======================  ==========  ==============================================================  ==========
Configuration           Mutant      Change                                                          Runs
======================  ==========  ==============================================================  ==========
partitions A0           7, 15, 102  pointer gate clocked on the falling edge; ``pace_end``           S33, S34
                                    inverted; ``pace_count[1]`` stuck at 1
partitions A1 and A2    7, 15, 101  the same, one or two lines lower in the patched RTL              S33, S34
top A0                  106         ``u_partition0.u_control.pace_end`` inverted                     S33, S34
tops A1 and A2          108         the same                                                         S33, S34
every top               92          ``sweep_slot && !pace_end`` inverted in ``refresh_due``          S34 only
======================  ==========  ==============================================================  ==========

The pointer gate on the falling edge steps the pointer half a cycle early
(longest refresh interval 131,199 cycles), ``pace_end`` inverted lets the
sweep take every free slot (131,073) and the stuck count bit makes a
refresh due twice as often (131,135), all from release 1.2's record, whose
pacing logic is unchanged. The tops of A1 and A2 now run A0's extra bench
on their own model, so 92 dies there in S33 as in A0; release 1.3's
configurations of A1 and A2 had no extra bench.

Run S34: release runs of release 1.4
====================================

Release 1.4 is made from commit f730ae7. In S33's checkout, moved to that
commit, make found nothing to rebuild for the views, the revisions and
their equivalence checks, ``check-rebuilt`` passed, and ``signoff run
--release -j 10`` ran on each of the six configurations in turn (10:23 to
11:56).

::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meter_top_a1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS meter_partition_a2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meter_top_a2: 32 passed; not applicable: antenna, rebuilt

The record check passed in every run against S33's ``runs/signoff.csv``,
and the slack, power, drop and area figures equal S33's. The tops count 18 of 20 control mutants at a
release, where the extra bench does not count (92 and 106 or 108 survive),
above the bar of 70%. ``make ci`` passed in a clean clone of f730ae7 with an
empty HOME, beside the release runs, in 19.4 min.
