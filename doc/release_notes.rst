..
   ==========================================================================
   release_notes.rst : releases, results, open items and weaknesses
   ==========================================================================

====================================
Ingress Byte Meter: Release Notes
====================================

1 Design
========

The ingress byte meter is built in ASAP7 from four hardened meter
partitions and a top level. Release 1.4 is the released design. It holds
512 meters a partition and is delivered at revisions A0, A1 and A2, where
A1 adds an overdraw rule and FCS removal and A2 packet-mode metering (a
fixed cost of 64 a frame), each by a metal-only patch on the revision
before. Release 1.5 adds a derivative of 1,024 meters a partition with
revision A2's function in its RTL, and release 1.6 builds the register
tree of the derivative's top anew. The derivative is signed off at both
levels and is not yet released. The function and floorplan are defined in
the specification, ports and registers in the interface document, and
every run named below has its record in ``runs/``.

2 Releases
==========

2.1 Commits and runs
--------------------

The table below gives each release with the commit it is made from, its
sign-off run (on the commit in parentheses) and its release runs. A release
rebuilds from its own commit unless another is named.

=======  ================================  =================  ==============  ========  =====================
Release  Change                            Made from          Sign-off        Release   Record
=======  ================================  =================  ==============  ========  =====================
1.0      revisions A0 and A1               9a4224c, rebuilds  S20 (f9b4bc9)   S21       runs S15 to S21
                                           from 48a4dad
1.1      paced sweep and clock gates,      2127bc2            S24 (927c5a6)   S25       runs S22 to S25
         at 0.833 ns
1.2      1.3 GHz speed grade (0.769 ns)    0447d0e            S28 (622bc47)   S29       runs S26 to S29
1.3      revision A2, packet mode          643802c            S31 (65ef33e)   S32       runs F8 to S32
1.4      smaller top outline               f730ae7            S33 (95baafd)   S34       runs T1 to S34
1.5      derivative of 1,024 meters        01b34b0            S49 (e381870),  S50, S52  runs D1 to S57
                                                              S53b (7ac750f)  and S55
1.6      derivative top's register tree    b963dda            S59 (bc3b4e3),  S63       runs S58 to S64
                                                              S61 (3e06dcb)
=======  ================================  =================  ==============  ========  =====================

In the release runs of releases 1.0 to 1.3 the top of A1 ended in SIGNOFF
FAIL on the cell movement goal alone, and in release 1.3 so did the top of
A2, since sign-off measured no movement of their cells then. Those tops
were not signed off. Release 1.4 is the first release in which every
configuration ends in SIGNOFF PASS.

2.2 Release 1.6, the derivative top's register tree
---------------------------------------------------

Release 1.6 changes only the derivative's top, whose register tree is
built anew. In release 1.5 one pin of that tree, ``clkbuf_3_0__f_clk/A``,
reached 63.4 ps at the slow corner on sign-off's extraction against the
SDC's clock path limit of 60 ps, in both modes (run S58). The project's
clock slew check had read the flow's extraction there and passed it at
58.7 ps, and sign-off's electrical check holds clock pins to the
Liberty's limit alone. The pin is the far end of a 101 um net of the tree's
second level, which the repeater rule of release 1.5 (single loads only)
left alone.

The tree builder is now given a bound of 80 um between two cells of the
top's tree and an aim of 50 ps at the sinks, and the repeater rule is
gone (specification section 15.8). Of six trial builds, four were judged
by sign-off's timing and clock checks (runs W1 to W6, record of runs S58
to S64). The derivative's own clock checks now read sign-off's extraction
at both levels, as release 1.4's do. The partition, release 1.4 and the
derivative's RTL, constraints and limits are unchanged.

Release 1.6 is made from commit b963dda. The partition's whole sign-off
run (S59) and the top's (S61, with ``--record``) ran in one build folder,
on commits whose files for each level equal the release commit's, and
both ended in SIGNOFF PASS. Every own check of the derivative passed
(run S62), a clean clone rebuilt both layouts byte for byte (run L4), and
the top's release run (S63) passed. The figures are given in section 4.
CI passed on commit d2dce8a in 19.8 minutes (run S60) and on commit
42b1316, the release commit with its records, in 19.9 minutes (run S64),
against 10.8 minutes in run S57; the derivative's bench streams took
about twice as long, for a reason not traced.

2.3 Release 1.5, the derivative of 1,024 meters
-----------------------------------------------

Release 1.5 adds a derivative for line cards that meter more subscribers
(specification section 15). Each partition holds 1,024 meters in eight
128x64 state banks and four 256x64 rate tables, 12 macros, and the design
holds 52. The derivative is a new tape-out with revision A2's function in
its RTL, which make builds from release 1.4's RTL with A1's, A2's and the
derivative's own patches (``derivative/``). STATE moves to ``0x0800 + m``
and RATE to ``0x0C00 + m``, the shortest tick is 16 cycles, and the meter
index has 10 bits at the ports of both levels (interface section 7). The
levels are ``meter_partition_1024`` and ``meter_top_1024``, built by ``make
d1024`` and checked by ``make checks-1024``.

The partition's outline is derived at 53% starting utilization from its
first synthesis (112.536 x 113.400 um, 12,761.6 um2), and the top's from
its strips by release 1.4's derivation (132.948 x 481.680 um,
64,038.4 um2). These outlines are the goals of both levels, held in their
locked limits (12,762.0 and 64,039.0 um2) since commit 30e642b. The RTL is
frozen at the commit that declares it in the specification (section
15.14).

Both levels were first built by make in a clean checkout of commit
2e8b3eb and each was judged by a whole sign-off run (run S35). Both ended
in SIGNOFF PASS, and every own check of the derivative passed. Release 1.5
is made from commit 01b34b0. Against S35 it moves the top's added VDD strap
over the east strip's rows, puts repeaters on the two long first-level nets
of the top's register tree, ties the own checks to the flow's extraction by
content and writes the derivative's hand-off folders. ``make signoff
--record`` in a clean checkout of commit e381870 (run S49) rebuilt every
configuration and gave SIGNOFF PASS for all eight, with every own check of
release 1.4 and of the derivative's partition passing; the derivative
top's clock slew check failed there at one pin (61.6 ps against 60 ps).
Commit 7ac750f fixed it in the top alone, and its top, rebuilt by make in
S49's build folder from a clean checkout, ended in SIGNOFF PASS (run S53b)
with every own check of the derivative passing (run S56). The release runs
are S50 (release 1.4's six), S52 (the derivative's partition) and S55 (the
derivative's top). The figures are given in section 4.

.. image:: meter_partition_1024_placed.png
   :alt: Placed partition of the derivative

The picture shows the derivative's placed partition, drawn by ``make
d1024-partition-picture`` from the layout of commit 7673537, which run S35
rebuilt byte for byte. The rate tables stand in pairs in the west half and
the state banks in two rows of four flush with the east edge, the northern
row mirrored. The routed top is in ``doc/meter_top_1024_routed.png``.

CI with the derivative's mutants took 23.7 minutes in a clean clone of
commit 2e8b3eb (run S36), so the mutants were moved to ``make signoff``.
``make ci`` then took 11.2 minutes in a clean clone of commit fd3569a (run
S37) and 11.0 minutes on commit 219092d, with the bench's final cases (run
S38). It took 11.0 minutes on commit 425882f (run S40), 11.4 minutes on
commit cdd8bb9 (run S47), 12.1 minutes on commit e381870 (run S51) and
10.8 minutes on commit 4eb4f84, the release commit with its records (run
S57).

2.4 Release 1.4, the smaller top outline
----------------------------------------

Release 1.4 lays the top level out again in a smaller outline around
release 1.3's partitions, for a chip floorplan that gives the meter less
area (specification section 14). Each channel and strip is derived from
what it holds: channels of 5.4 um (two halos and a pair of M6 straps), an
east strip of 17.28 um and a north strip of 9.438 um, both sized for their
cells at 30% density. The die is 103.464 x 416.610 um (43,104.1 um2), 23.6%
below release 1.3's 56,449.5 um2 and 6.3% under the goal of 46,000 um2.
``clk`` and ``rst_n`` stand at the mid-height of the partition column, so
the trunk reaches 153.6 um north and 152.6 um south. A flow step of its own
buffers ``scan_en`` to 240 ps at the slow corner before the clock tree and
again after repair on global routes. The bump sites are redrawn for the new
die and given to all three top configurations. The partitions, their RTL,
layouts, views and configurations are release 1.3's, and their final DEFs
rebuild with run S31's SHA-256 (``check-rebuilt``). The tops of A1 and A2
are the new A0 top with their partitions in place.

In run S33, ``make signoff --record`` in a clean checkout of commit 95baafd
rebuilt every level and revision from the committed files (101 min, exit
0). It ended in SIGNOFF PASS for all six configurations, the partitions and
tops of revisions A0, A1 and A2, and every own check of the three revisions
passed. Sign-off's frozen check now measures the movement of every cell in
the tops of A1 and A2 (0) from A0's routed DEF before fill, so
``signoff/pending`` is empty.

Release 1.4 is made from commit f730ae7. Its release runs (``signoff run
--release``, run S34) pass for all six configurations, and ``make ci``
passed in a clean clone of that commit in 19.4 min, beside the release
runs.

.. image:: meter_top_routed.png
   :alt: Routed top of release 1.4

The picture shows the routed top of release 1.4, revision A0, with the four
partitions in place, drawn by ``make top-final-picture`` from the merged
stream of run S33 (commit 95baafd). It is turned a quarter
counterclockwise, north to the left and the partitions along the west edge
at the bottom. The placed partition is in
``doc/meter_partition_placed.png``.

2.5 Releases 1.0 to 1.3
-----------------------

Release 1.3 is made from commit 643802c and rebuilds from it, and its
figures are in the record of runs F8 to S32. Release 1.2 is made from commit
0447d0e and rebuilds from it, and its release runs are S29. Release 1.1 is
made from commit 2127bc2 and rebuilds from it at 0.833 ns, and its results
are in the record of runs S22 to S25. Release 1.0 is made from commit
9a4224c and rebuilds from commit 48a4dad, and its figures are in the
record of runs S15 to S21.

3 Results of release 1.4
========================

The table below gives each target of the specification against revisions
A0, A1 and A2 of release 1.4 (run S33, ``make signoff --record`` in a clean
checkout of commit 95baafd), unless another run is named. Own checks are
the project's scripts in ``checks/``, run by ``make signoff`` (``make
checks`` for A0, ``make checks-a1`` for A1, ``make checks-a2`` for A2).

.. list-table::
   :header-rows: 1
   :widths: 30 20 17 17 16

   * - Target
     - Limit
     - A0 (S33)
     - A1 (S33)
     - A2 (S33)
   * - Clock period in function
     - 0.769 ns
     - 0.769 ns
     - 0.769 ns
     - 0.769 ns
   * - Setup, func, SS, extracted
     - no violation
     - partition +36.3 ps, top +43.3 ps
     - partition +36.3 ps, top +43.3 ps
     - partition +36.3 ps, top +43.3 ps
   * - Hold, every corner
     - no violation
     - partition +11.4 ps, top +9.9 ps
     - partition +11.4 ps, top +9.9 ps
     - partition +11.4 ps, top +9.9 ps
   * - Flat timing across the hierarchy (own check)
     - no violation
     - setup +36.1 ps, hold +9.9 ps
     - setup +33.6 ps, hold +9.9 ps
     - setup +33.4 ps, hold +9.9 ps
   * - Flat hold, descriptor pins into partitions 0 to 3, fast (own check)
     - no violation
     - +13.5, +14.5, +12.5, +11.4 ps
     - the same
     - the same
   * - Patched endpoints
     - A1: 10 ps in the flow's extraction, A0 keeps each loss + 15 ps (own check ``check-a1-margins``); A2: no violation
     - --
     - +26.8 / +11.6 ps in the flow; margins kept, least by 42.4 ps
     - least +42.7 ps setup (P2 bytes register), hold at least +24.4 ps (specification section 13.3)
   * - Insertion, top pin to any sink (flat, own check)
     - at most 595 ps
     - 306.2 ps
     - 306.4 ps
     - 306.3 ps
   * - Insertion inside a partition (own check)
     - at most 350 ps
     - 157.6 ps
     - 157.8 ps
     - 157.6 ps
   * - Skew across the hierarchy, inside a partition (own check)
     - 100 ps, 80 ps
     - 26.2 ps, 22.1 ps
     - 26.2 ps, 22.2 ps
     - 26.2 ps, 22.2 ps
   * - Port registers from the mean (own check)
     - within 30 ps
     - partition 9.0 ps, top 7.5 ps
     - partition 9.0 ps, top 7.5 ps
     - partition 8.9 ps, top 7.5 ps
   * - Clock-path slew, every tree pin, slow (own check)
     - at most 60 ps
     - partition 53.5 ps, top 53.4 ps
     - partition 53.3 ps, top 53.1 ps
     - partition 53.4 ps, top 53.1 ps
   * - Clock-pin slew at typical
     - at most 60 ps
     - partition 29.9 ps, top 22.5 ps
     - partition 29.9 ps, top 22.5 ps
     - partition 29.9 ps, top 22.5 ps
   * - ``scan_en`` slew at the top, slow (own check ``check-scan-enable``)
     - the flow's 240 ps, inside the kit's 320 ps
     - 62.3 ps
     - 63.2 ps
     - 63.2 ps
   * - SLVT share of cells (own check)
     - at most 35%
     - partition 28.6%, top 10.3%
     - same cells
     - same cells
   * - Starting utilization of the partition (own check)
     - 53%
     - 52.67% (outline of 1.1 kept)
     - --
     - --
   * - Plain channels (own check)
     - at most 12 um
     - 5.436 um
     - same
     - same
   * - Idle power, own stimulus, no fixed macro figures (own check)
     - at most 7.65 mW and 36.63 mW
     - 2.29 mW, 11.49 mW
     - 2.29 mW, 11.49 mW
     - 2.30 mW, 11.50 mW
   * - Partial load, ``test=idle``, no fixed macro figures
     - none, reported
     - 7.48 mW, 42.59 mW
     - 7.67 mW, 43.32 mW
     - 7.67 mW, 43.32 mW
   * - Full-load power, sign-off's workload
     - at most 41.0 mW and 192.1 mW
     - 24.32 mW, 122.65 mW
     - 24.42 mW, 123.06 mW
     - 24.43 mW, 123.08 mW
   * - Flops behind a clock gate (own check)
     - at least 95%, no flop free beyond those listed
     - 97.5%, 96.6%
     - 97.5%, 96.6% (the spare flop listed)
     - 97.4%, 96.6% (both spare flops listed)
   * - Static IR drop
     - 0.5%, 1.5%, 2% in all
     - 0.198%, 1.079%, 1.278%
     - 0.198%, 1.080%, 1.278%
     - 0.198%, 1.080%, 1.278%
   * - Refresh bound of the sweep
     - a quarter of the wrap (131,072 cycles planned)
     - 131,199 cycles, 262,271 with RATE holds (own check ``check-sweep-bound``)
     - same
     - same
   * - Spare cells
     - about 2%, flop within 25 um
     - partition 2.07%, top 1.82% (18 groups)
     - 32 connected, reach kept
     - 46 connected, reach kept (specification section 13.5)
   * - Cells added, removed, resized, moved
     - 0 each
     - --
     - partition 0, 0, 0, 0; top 0, 0, 0, 0
     - partition 0, 0, 0, 0; top 0, 0, 0, 0
   * - Base layers against A0 (own check)
     - no difference
     - --
     - 0 differences on 15 layers at both levels
     - 0 differences on 15 layers at both levels
   * - Partitions as release 1.3 (own check ``check-rebuilt``)
     - final DEF of run S31
     - equal
     - equal
     - equal
   * - Scan chains (own check)
     - every chain shifts
     - 8 and 40 chains, 2,060 flops in the partition
     - 2,061 flops
     - 2,062 flops
   * - Four-state run of the RTL (own check)
     - no control output unknown after reset
     - pass
     - pass
     - pass
   * - Throughput, latency
     - 1,289 Mpps; 12 cycles
     - 1,290 Mpps, 9 cycles
     - 1,290 Mpps, 9 cycles
     - 1,290 Mpps, 9 cycles
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20
     - the same
     - the same
   * - A2 bench's planted faults
     - each caught
     - --
     - --
     - ``packets`` read one stage late, frame cost 65: both caught
   * - DRC and LVS
     - no marker beyond a stock block's
     - pass at both levels
     - pass at both levels
     - pass at both levels
   * - Outline
     - 7,853 and 46,000 um2
     - 7,808.6 and 43,104.1 um2
     - same
     - same
   * - Cell count (sign-off's synthesized cells)
     - about 102,000 planned
     - 4 x 8,110 + 6,639 = 39,079
     - --
     - --

The cell count is well below the plan's estimate, and no logic was added
to reach it (specification section 6). The power and drop figures rest on
the specification's macro power and on typical-only macro timing views, so
they are estimates. The three SPEF files of each hand-off folder come from
one extraction, since the kit has one set of extraction rules. The control
mutants of the tops count the extra bench in S33. At a release, where an
extra bench does not count, they are 18 of 20 (run S34). Release 1.3's
figures are in the record of runs F8 to S32, release 1.1's in the record
of runs S22 to S25, and release 1.0's in the record of runs S15 to S21.

4 Results of the derivative
===========================

The table below gives the derivative's figures from run S35 (both levels
built by make in a clean checkout of commit 2e8b3eb, each judged by a whole
sign-off run), unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Partition (S35)
     - Top (S35)
   * - Setup, func, SS, extracted
     - no violation
     - +50.0 ps
     - +30.6 ps
   * - Hold, every corner
     - no violation
     - +11.4 ps
     - +11.9 ps
   * - Flat timing across the hierarchy (own check)
     - no violation
     - --
     - setup +27.3 ps, hold +7.9 ps
   * - Flat hold, descriptor pins into partitions 0 to 3, fast (own check)
     - no violation
     - --
     - +11.0, +9.2, +13.4, +15.3 ps
   * - Flat setup of the scan paths through partition 3, func (own check)
     - no violation
     - --
     - in +63.7 ps, out +28.1 ps
   * - Insertion (own check)
     - 350 ps, 595 ps
     - 164.8 ps
     - 342.3 ps
   * - Skew (own check)
     - 80 ps, 100 ps
     - 19.7 ps
     - 42.2 ps across the hierarchy
   * - Port registers from the mean (own check)
     - within 30 ps
     - 9.1 ps
     - 9.5 ps
   * - Clock-path slew, every tree pin (own check)
     - at most 60 ps
     - 53.7 ps
     - 56.7 ps
   * - ``scan_en`` slew at the top, slow (own check)
     - 240 ps
     - --
     - 76.5 ps
   * - SLVT share (own check)
     - at most 35%
     - 15.4%
     - 10.5%
   * - Starting utilization (own check)
     - 53%
     - 52.94%
     - --
   * - Plain channels (own check)
     - at most 12 um
     - --
     - 5.400 um
   * - Full-load power, sign-off's workload
     - 41.0 mW, 192.1 mW
     - 33.70 mW
     - 155.03 mW
   * - Idle power, own stimulus (own check)
     - 7.65 mW, 36.63 mW
     - 3.17 mW
     - 15.06 mW
   * - Partial load, ``test=idle``
     - none, reported
     - 8.63 mW
     - 47.29 mW
   * - Flops behind a clock gate (own check)
     - at least 95%
     - 97.4% (54 free)
     - 96.6%
   * - Static IR drop
     - 0.5%, 1.5%, 2% in all
     - 0.159%
     - 1.417%, sum 1.575%
   * - Spare cells (own check)
     - about 2%, flop within 25 um
     - 1.88%
     - 1.97%
   * - Scan chains (own check)
     - every chain shifts
     - 8 chains, 2,073 flops
     - 40 chains, 10,286 flops
   * - Four-state run (own check)
     - no control output unknown
     - pass
     - pass
   * - Throughput, latency
     - 1,289 Mpps; 12 cycles
     - 1,290 Mpps, 9 cycles
     - 1,290 Mpps, 9 cycles
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100%; 28 of 30, 19 of 20
     - 100%; 30 of 30, 19 of 20
   * - Planted faults of the bench (run B4)
     - each caught
     - 5 of 5
     - --
   * - DRC and LVS
     - no marker beyond a stock block's
     - pass
     - pass
   * - Outline
     - goals at the RTL freeze
     - 12,761.6 um2
     - 64,038.4 um2
   * - Cells (sign-off's synthesized cells)
     - 44,000 and 28,000
     - 8,615
     - 6,659 (41,119 in all)

The top's drop reads 1.417% against its share of 1.5%, above the estimate
of 1.26% to 1.30% (specification section 15.10), at a clock leaf buffer in
the north-east corner of the east strip. The grid was not changed, since
the figure is within the share. The figures rest on typical-only memory
views and the specification's macro power, so power and drop are
estimates. Its runs are described in the record of runs D1 to S36.

Release 1.5 is made from commit 01b34b0, whose top carries the added VDD
strap over the east strip's rows and two clock repeaters, so its top was
laid out again. The partition's layout and figures are those of S35 (runs
S49 and S52). The table below gives the top's figures of the release (runs
S53b and S56) where they differ from S35's, and those of the strap by the
halo (runs S44 and S45, commit cdd8bb9).

=====================================================  ======================  ======================  ======================
Target                                                 Top (S35)               Top (S44, S45)          Top (S53b, S56)
=====================================================  ======================  ======================  ======================
Setup, func, SS, extracted                             +30.6 ps                +35.8 ps                +14.1 ps
Hold, every corner                                     +11.9 ps                +12.0 ps                +13.1 ps
Flat timing, setup and hold (own check)                +27.3, +7.9 ps          +28.2, +12.0 ps         +12.6, +4.1 ps
Flat hold, descriptor pins into partitions 0 to 3      +11.0, +9.2, +13.4,     +15.8, +14.9, +18.3,    +17.2, +18.9, +23.8,
                                                       +15.3 ps                +19.4 ps                +21.8 ps
Flat setup of the scan paths through partition 3       in +63.7, out           in +56.8, out           in +46.6, out
                                                       +28.1 ps                +28.2 ps                +12.6 ps
Insertion and skew across the hierarchy (own check)    342.3, 42.2 ps          341.6, 44.4 ps          363.0, 67.5 ps
Clock-path slew, every tree pin (own check)            56.7 ps                 55.7 ps                 58.7 ps
Full-load power                                        155.03 mW               154.98 mW               155.21 mW
Idle power (own check)                                 15.06 mW                15.03 mW                15.19 mW
Static drop, top and both levels                       1.417%, 1.575%          1.408%, 1.567%          1.177%, 1.336%
Mutants, control mutants                               30 of 30, 19 of 20      30 of 30, 19 of 20      30 of 30, 19 of 20
=====================================================  ======================  ======================  ======================

Release 1.6 is made from commit b963dda, whose top has the new register
tree and was laid out again from the tree stage on. The partition is
release 1.5's (run S59). The table below gives the top's figures of
release 1.6 (runs S61 and S62) beside release 1.5's. From release 1.6 on,
the own clock checks read sign-off's extraction, so the release 1.5
column gives the clock-path slew both ways; on it the partition's
insertion and skew read 165.2 and 20.2 ps, and its clock-path slew stays
53.7 ps.

=====================================================  ============================  ======================
Target                                                 Top 1.5 (S53b, S56, S58)      Top 1.6 (S61, S62)
=====================================================  ============================  ======================
Setup, func, SS, extracted                             +14.1 ps                      +25.8 ps
Hold, every corner                                     +13.1 ps                      +13.2 ps
Flat timing, setup and hold (own check)                +12.6, +4.1 ps                +6.6, +12.5 ps
Flat hold, descriptor pins into partitions 0 to 3      +17.2, +18.9, +23.8,          +18.0, +14.8, +18.3,
                                                       +21.8 ps                      +16.7 ps
Flat setup of the scan paths through partition 3       in +46.6, out +12.6 ps        in +64.3, out +6.6 ps
Insertion and skew across the hierarchy (own check)    363.0, 67.5 ps                331.3, 33.8 ps
Clock-path slew, every tree pin (own check)            58.7 ps (flow's extraction),  55.7 ps (sign-off's)
                                                       63.4 ps (sign-off's)
Mean latency, port registers from the mean             325.9 ps, 12.8 ps             298.5 ps, 10.3 ps
Full-load power                                        155.21 mW                     155.02 mW
Idle power, partial load (own check)                   15.19 mW, 47.49 mW            15.04 mW, 47.30 mW
Static drop, top and both levels                       1.177%, 1.336%                0.981%, 1.139%
Mutants, control mutants                               30 of 30, 19 of 20            30 of 30, 19 of 20
=====================================================  ============================  ======================

The thinnest margin of release 1.6 is the flat setup of the scan path out
of partition 3 in function (+6.6 ps at ``scan_out[27]``), whose chain of
buffers the top's repair sized differently in this layout (eight BUFx3
cells, against six BUFx6f in trial W3). Sign-off's own top-only timing of that port gives +50.5 ps.

5 Open items
============

The items below are open at the commits named in section 2.

- The plan splits the byte counters' forwarded add. Synthesized for
  0.769 ns it kept +27.6 ps in release 1.3 and keeps more in the smaller
  top, so it was not split (specification section 12.2).
- No single ``make signoff`` ran on release 1.6's commit. Its two
  derivative levels were judged by whole sign-off runs in one build folder
  (S59 on commit bc3b4e3, S61 on 3e06dcb), whose files for each level equal
  the release commit's, and release 1.4's six layouts, rebuilt there,
  equal run S33's (run L4). The last whole runs of release 1.4 are S49 and
  S50, on commit e381870. In release 1.5 likewise, ``make signoff
  --record`` in a clean checkout (run S49) gave SIGNOFF PASS for all eight
  configurations but failed one own check of the derivative's top, which
  was then rebuilt by make in S49's build folder and judged by a whole
  run (S53b) and every own check (S56).
- The derivative's mutants run in ``make signoff``, not in CI (run S36).

6 Known weaknesses
==================

6.1 Function and bench
----------------------

- A change of ``packets`` rescales no rate, burst or bucket, and counters
  that span it hold a sum of bytes and frame units. Software must rewrite
  the RATE and STATE words and clear the counters (interface section 4).
  Software written for A1 that writes LENGTH bit 1 as one turns packet mode
  on in A2.
- In revisions A1 and A2 the first frame on a meter without rates is green,
  since meters are zero after reset (specification section 11.1).
- The A2 bench runs A1's revision tests and its eight packet tests as one
  run (``test=revision_a2``), since sign-off allows twelve runs, so a
  failure there names the run, not the test.
- The refresh pacing cannot be seen at the pins, since a refresh never
  changes a result. Three mutants that keep or speed the sweep survive
  every bench: the pacing compare inverted (longest refresh interval
  131,073 cycles), a count bit stuck (131,135) and the pointer gate's clock
  inverted (131,199), all within the bound of 131,199 cycles. The one
  survivor of release 1.1 that slows the sweep past the bound is killed by
  the extra bench's ``test=sweep_window3`` (record of runs S26 to S29).
- The extra bench's four runs take about 26 s of simulation in A0 and 34 s
  in A1 and A2, which now run it too, over the 15 s aimed at, since two of
  them must pass the timestamp wrap of 524,288 cycles.
- The locked bench predicts the sweep pointer as release 1.0 moved it, so
  its ``test=sweep_hold`` no longer meets the pointer. The extra bench's
  ``test=paced_hold`` does, but an extra bench does not count at a
  release.

6.2 Timing and layout
---------------------

- The thinnest margins are the partition's P3 partial product (+36.3 ps
  setup, +36.1 ps flat), the top's far sum of the byte counters (+43.3 ps)
  and the flat hold into the scan input of a fan-out register (+9.9 ps).
  The descriptor pins keep +11.4 ps of hold into partition 3. A2's thinnest
  new margin is the P2 bytes register (+42.7 ps).
- A0's margins at A1's patched endpoints come from release 1.1's losses.
  The patch of release 1.2 is checked against them, not derived from them.
- After A2 the partition's groups near the configuration decode and the
  read data (groups 4, 5 and 7) hold no AND2, NAND2 or OR2, so the next
  late change there reaches 15 to 30 um (specification section 13.5).
- Each layout setting (skew bound, setup margins, synthesis derate, scan
  budget) was judged on one layout. Run-to-run spread was not measured.
- One outline was laid out, the one that the strips' contents give, and it
  was corrected once for rounding. It met every target at its first routed
  trial, so no other outline was tried and no smaller one was sought.
- The band of the east strip beside partition 2 holds 431.0 um2, 5% more
  than the worst band of release 1.3 that sized the strip, and is placed at
  31.3% (specification section 14.2).
- The scan enable fault (the step's second pass left out) reads 244.0 ps
  against the 240 ps target in this layout, so it is caught by 4 ps. The
  tree stage's repair removes part of the first pass's buffers, and only
  the second pass keeps the tree well inside the kit's limit.

6.3 Checks and flow
-------------------

- The own clock checks of revisions A1 and A2 read the flow's extraction
  of their layouts, where A0's and the derivative's read sign-off's. On
  release 1.5's derivative top the flow's extraction gave 58.7 ps at the
  pin where sign-off's gave 63.4 ps (run S58). A1 and A2 keep A0's trees,
  which read 53.5 ps in the partition and 53.4 ps at the top on sign-off's
  extraction (run S33), and 53.1 to 53.4 ps in A1 and A2 on the flow's.
  Their clock slew on sign-off's extraction was not measured.
- The equivalence checker proves the partition from a reset with its
  control rule off, since copies of one clock gate may power up apart, and
  A1's and A2's netlists keep two cover-flag registers that the patched RTL
  drops. Sign-off's own equivalence and structure checks run unchanged.
- The DRC deck runs on a sample of windows.
- Layout stamps hold the scripts, settings and inputs, not the router's
  version.
- ``check-scan-enable`` reads the final loads, not the inputs of the tree's
  own buffers. It fails on any cell of the tree that it cannot walk
  through.
- Up to run S38 the own checks tied the flow's extraction to its layout by
  folder and file date, so a copy of the build that did not keep dates
  failed them. The final stage now records the SHA-256 of the DEF that it
  wrote and of the netlist and parasitics written from the same database,
  and the checks compare that record (run C1). The record is written by
  the stage, so it ties the files to the DEF of the same session, not to a
  DEF read back from disk. Sign-off's extraction is tied by the DEF digest
  in its report.

6.4 Derivative
--------------

- Release 1.5's top misses the SDC's clock path limit at one pin on
  sign-off's extraction, in the items ``slew/func/SS`` and
  ``slew/shift/SS`` of ``meter_top_1024:electrical`` as an outside check
  of that limit names them: ``clkbuf_3_0__f_clk/A`` at 63.41 ps against
  0.06 ns (run S58). Sign-off's own electrical check passes it, since it
  holds clock pins to the Liberty's limit. Release 1.6's top meets the
  limit with 55.7 ps (run S62).
- The top's drop of release 1.6 is 0.981% on VDD (run S61), 0.52 points
  within its 1.5% share. Release 1.5's, on the same grid with the added
  VDD strap over the east strip's rows, was 1.177% on VSS (run S53b), and
  1.408% on VDD in run S44 with the strap by the halo, which did not gain.
  It rests on typical-only memory views and the specification's macro
  power. A die of 136 um would take a fourth bump
  column.
- The drop figures of runs P1 and P2 came from sign-off runs without the
  partitions' power, at about 20 mW in all, and so could not judge the grids.
  The strap was kept on them, and only the whole run S44 showed that it
  did not gain. A partial sign-off run counts the partitions' power only
  where its ``levels`` check passes on the same stream, and that check
  ties the run to the stream's bytes, dates included, so a partition run
  of another checkout does not count (run S53).
- ``make signoff`` runs release 1.4's and the derivative's sign-off in two
  lanes to save about 80 minutes, and in run S42 the A2 partition's and the
  derivative partition's planted faults compiled their benches at once, so
  one compile ran out of memory. Running the lanes in turn avoids it. In
  run S49, with S50's release runs beside it, free memory fell to 3.4 GB.
- The first release layout of release 1.5's top (run S49) kept only
  +0.7 ps of flat hold at the fast corner; release 1.6's keeps +12.5 ps
  of flat hold and +6.6 ps of flat setup (run S62), the latter at the scan
  path out of partition 3, against +13.2 ps of hold and +50.5 ps at that
  port in sign-off's top-only timing. The flow's margins are not set from
  the flat figures.
- The top's worst clock slew is 55.7 ps against 60 ps on sign-off's
  extraction (run S62), at a clock gate among the sinks. The tree builder
  aims at 50 ps, and its sinks reach up to 55.7 ps on sign-off's
  extraction (57.8 ps at an aim of 60 ps in trial W3), so the aim was set
  from these two trials, not derived.
- The bench runs summed 35 to 43 s in five sign-off runs of B1 to B3,
  against the design's 40 s, mostly because of the doubled sweep window,
  and sign-off noted it once. On the final bench of run B4 they summed 36.2 and 39.2 s.
- The flat hold from the descriptor pins into the partitions is +14.8 to
  +18.3 ps at the fast corner (run S62; +9.2 ps at the least in S35).
- The top's clock balance step can only delay the top's own tree. In run
  P1 a grid with a second M5 set across the east strip gave a tree three
  levels deeper, the top's registers came 41 ps after the partitions', and
  the scan inputs into partition 3 missed setup by 23.4 ps. The grid kept
  (run P2) gives S35's tree depth, but why the tree builder went deeper
  was not traced, and a later change in the strip could do it again. In
  trial W5 a bound of 60 um between the tree's cells put the top's
  registers 62 ps after the partitions'. Release 1.6's tree puts them
  3.3 ps after, in the builder's timing, with one delay buffer of the
  step; the skew across the hierarchy is 33.8 ps against 100 ps (run S62).
- The floorplan script repeats about 24 lines of release 1.4's partition
  script (pin and memory placement procedures), which stays as it is so
  that release 1.4 rebuilds unchanged.
