..
   ==========================================================================
   integration.rst : pins, clocks, supply and views for chip integration
   ==========================================================================

=====================================
Ingress Byte Meter: Integration
=====================================

1 Design
========

The byte meter is handed to chip integration as one hard block,
``meter_top``, of 103.464 x 416.610 um. It holds four placed instances of a
second hard block, ``meter_partition``, of 80.784 x 96.66 um, in a column
along its west edge. These notes describe release 1.4, which keeps the
partitions of release 1.3 and lays the top out again in a smaller outline,
so the top's pins, supply straps and bump sites move while the partition's
views stay as they were. Both blocks are delivered at revisions A0, A1 and
A2. Revisions A1 and A2 change only metal (section 7), so all three
revisions have the same outline, pins, placement and base layers, and a
chip laid out with one can take another by exchanging the views. Ports and
registers are defined in the interface document, the function and
floorplan in the specification.

Coordinates below are in um from the lower left corner of the block, and
every pin is a 0.084 x 0.024 um shape (0.024 x 0.084 um on the north edge)
at the die edge.

The partitions and the top's four counter banks (``fakeregfile_64x64``,
8.36 x 28 um) are placed at the origins in the table below, all in
orientation N.

===============================================  ========================  ===================
Instance                                         Cell                      Origin (x, y)
===============================================  ========================  ===================
``u_partition0``                                 ``meter_partition``       4.320, 310.512
``u_partition1``                                 ``meter_partition``       4.320, 208.464
``u_partition2``                                 ``meter_partition``       4.320, 106.368
``u_partition3``                                 ``meter_partition``       4.320, 4.320
``g_group[0].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     94.024, 377.184
``g_group[1].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     94.024, 275.136
``g_group[2].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     94.024, 173.040
``g_group[3].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     94.024, 70.992
===============================================  ========================  ===================

2 Pins
======

2.1 Top level
-------------

Signal pins of the top are on M4 on the west and east edges and on M5 on the
north edge. The south edge has no pins. The groups are listed in the table
below. Within a group, the fields follow in the order given and the bits of
each field from bit 0.

=================================  =====  ===================================================  ======================
Pins                               Edge   Order                                                Span
=================================  =====  ===================================================  ======================
``desc0_*``                        west   north to south: valid, meter, port, length, header   y 405.180 to 312.492
``desc1_*``                        west   as ``desc0_*``                                       y 303.132 to 210.444
``desc2_*``                        west   as ``desc0_*``                                       y 201.036 to 108.348
``desc3_*``                        west   as ``desc0_*``                                       y 98.988 to 6.300
``res0_*``                         east   north to south: valid, color, meter, port, bytes     y 375.180 to 312.492
``res1_*``                         east   as ``res0_*``                                        y 273.132 to 210.444
``res2_*``                         east   as ``res0_*``                                        y 171.036 to 108.348
``res3_*``                         east   as ``res0_*``                                        y 68.988 to 6.300
``clk``                            east                                                        y 206.268
``rst_n``                          east                                                        y 205.260
``reg_clk``                        north                                                       x 3.996
``reg_rst_n``                      north                                                       x 4.428
``reg_req``, ``reg_write``         north  west to east                                         x 4.812 and 5.244
``reg_addr``                       north  west to east                                         x 5.676 to 11.916
``reg_wdata``                      north  west to east                                         x 12.348 to 38.604
``reg_ack``                        north                                                       x 39.036
``reg_rdata``                      north  west to east                                         x 39.420 to 65.676
``scan_en``                        north                                                       x 66.108
``scan_in``                        north  west to east                                         x 66.540 to 82.812
``scan_out``                       north  west to east                                         x 83.196 to 99.468
=================================  =====  ===================================================  ======================

The descriptor pins of each group stand level with the partition pins that they
feed, behind one input buffer in the west column of rows, so they keep the
partition's pitch. The result pins of each group stand level with its partition
and below its counter bank. ``clk`` and ``rst_n`` stand opposite the channel
between ``u_partition1`` and ``u_partition2``, clear of every result group.

2.2 Partition
-------------

All partition pins are on M4, as the table below gives. Integration
needs them only for a flat view of the top, since the top alone connects
to them.

=====  ====================  ======================================================================
Edge   Span                  Pins, north to south
=====  ====================  ======================================================================
west   y 94.668 to 1.980     ``desc_valid``, ``desc_meter``, ``desc_port``, ``desc_length``,
                             ``desc_header``
east   y 59.964 to 50.556    ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
east   y 50.412 to 49.452    ``scan_en``, ``scan_in``
east   y 49.356              ``clk``
east   y 49.212              ``rst_n``
east   y 49.116 to 40.524    ``scan_out``, ``cfg_ack``, ``cfg_rdata``
east   y 40.380 to 36.684    ``res_valid``, ``res_color``, ``res_meter``, ``res_port``, ``res_bytes``
=====  ====================  ======================================================================

3 Clocks
========

3.1 Pins and trees
------------------

The block has two clocks, which are asynchronous to each other and can come
from unrelated sources. Their pins and trees are given in the table below.

===========  ==================  ==========================  ====================================================
Clock        Period in function  Pin                         Tree
===========  ==================  ==========================  ====================================================
``clk``      769 to 2,500 ps     east edge, M4, y 206.268    trunk from the pin with one tap buffer at the
             (1.3 GHz to                                     ``clk`` pin of each partition (middle of its east
             400 MHz)                                        edge), and a tree over the top's own registers
``reg_clk``  5,000 ps            north edge, M5, x 3.996     north strip only
===========  ==================  ==========================  ====================================================

Release 1.2 closes the block at 769 ps (1.3 GHz), and release 1.1 at 833 ps
(1.2 GHz). A part of the faster speed grade also runs at 833 ps, with more
slack. Rates are counted per tick of ``clk`` cycles, so a rate word written
for 1.2 GHz meters 8.3% more bytes a second at 1.3 GHz (10.83 Gb/s for a
10 Gb/s setting). The configuration of the faster part writes ``cir`` and
``pir`` from the rate in bytes a second at the nominal 1.3 GHz, as the
interface document gives (section 4.2): 3,938 in place of 4,267 for 10 Gb/s
at a ``tick_cycles`` of 16. Scaling a word written for 1.2 GHz by 12/13
instead gives 3,939 (4,267 x 12/13 = 3,938.8), 0.03% more. Bursts do not
change.

``clk`` must not be slower than 400 MHz. A ``reg_clk`` reset cuts the
crossing request. The ``clk`` side can still raise the acknowledge of the
cut access, and lowers it once it sees the request fall, up to 4 ``clk``
cycles after the cut (10 ns at 400 MHz). After a ``reg_clk`` reset of the
minimum length, the register port's synchronizer samples the acknowledge for
the next request 3 ``reg_clk`` cycles (15 ns) after the cut, and a later
acknowledge would complete that request.

Both clocks run at 10,000 ps in scan shift. The port budgets of section 4
count from the mean clock arrival at the port registers. The timing models
carry the tree from each clock pin as clock tree path arcs, so that a chip
timer can balance the block against its neighbours.

3.2 Insertion and skew
----------------------

The table below gives the clock figures at the slow corner for revision A0
of release 1.4 at 769 ps, from run S33 (``make signoff`` in a clean
checkout). The
insertion, skew and port register figures are those of the project's check
``check-insertion``, the latency and the clock-pin slew those of sign-off.
Revisions A1 and A2 have the same trees, within 0.2 ps.

================================  ==============  ==========  ====================
Figure                            Limit           Partition   Top
================================  ==============  ==========  ====================
Insertion, clock pin to any sink  350 and 595 ps  157.6 ps    306.2 ps
Mean latency of the registers                     132.6 ps    269.2 ps
Skew                              80 and 100 ps   22.1 ps     26.2 ps
Port registers from the mean      30 ps           9.0 ps      7.5 ps
Clock-path slew, every tree pin   60 ps           53.5 ps     53.4 ps
Clock-pin slew, typical corner    60 ps           29.9 ps     22.5 ps
================================  ==============  ==========  ====================

Almost every register of both levels is clocked through a clock gate, and
the layout copies each gate once for every leaf cluster of its flops, so
the gates are the leaves of both trees. Each macro clock pin has a gate of
its own beside it. In mode ``shift`` every gate passes the clock, through
its test enable on ``scan_en``.

The top's insertion and skew count from its ``clk`` pin to every sink of the
whole design, partitions included, timed flat with each level's netlist and
parasitics.

4 Port budgets
==============

Port delays of the top count from the mean clock arrival at its port
registers, and every minimum delay is 0. Every input is taken as driven by
a ``BUFx4_ASAP7_75t_L`` and every output as loaded by 4 fF. The table below
gives the maximum delays of both modes. The budgets of the partition, and how
they follow from these, are given in the specification, section 9.

==============================================================  ===========  ============  ============
Ports                                                           Clock        Function      Scan shift
==============================================================  ===========  ============  ============
``desc*`` in                                                    ``clk``      300 ps        300 ps
``res*`` out                                                    ``clk``      420 ps        420 ps
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in      ``reg_clk``  2,000 ps      2,000 ps
``reg_ack``, ``reg_rdata`` out                                  ``reg_clk``  2,000 ps      2,000 ps
``scan_in[0:37]`` in, ``scan_out[0:37]`` out                    ``clk``      250 ps        3,000 ps
``scan_in[38:39]`` in, ``scan_out[38:39]`` out                  ``reg_clk``  250 ps        3,000 ps
``rst_n`` in                                                    ``clk``      769 ps        10,000 ps
``reg_rst_n`` in                                                ``reg_clk``  5,000 ps      10,000 ps
==============================================================  ===========  ============  ============

The two resets reach only their synchronizers. Their bound counts from the
pin without clock latency, and hold is not checked on them. ``scan_en`` is a
constant of each mode (0 in function, 1 in shift) and is not timed.

5 Supply
========

5.1 Bump sites
--------------

The top is fed at 33 bump sites on M9, on a 40 um pitch in three columns
and eleven rows centred on the die, as the table below gives. The
coordinates are those of the bump centres. Each bump is a 16 um pad over
the M9 straps of its net. The drop figures of section 5.3 hold only for a
chip that places its bumps at these sites. Sign-off takes them from
``signoff/meter_top.bumps.toml``, which the configurations of all three
top revisions include, as three points on each strap under a pad, 5 um
apart.

========================  ===================================  ========  ========  ========
Rows                      y                                    x 11.73   x 51.73   x 91.73
========================  ===================================  ========  ========  ========
0, 2, 4, 6, 8, 10         8.31 + 80 k, k = 0 to 5              VDD       VSS       VDD
1, 3, 5, 7, 9             48.31 + 80 k, k = 0 to 4             VSS       VDD       VSS
========================  ===================================  ========  ========  ========

This gives 17 VDD and 16 VSS bumps.

5.2 Supply pins
---------------

The supply pins of both blocks are straps over the whole block, as the
table below gives. M8 of the top carries straps of the same size under its
M9 straps and no signal. The top reaches each partition's M6 straps from
its own M7 straps (0.544 um wide at 10.8 um).

=========  =====  ========  =============  ===========  ================================================
Block      Layer  Width     Pitch per net  Direction    Straps, from the west or south edge
=========  =====  ========  =============  ===========  ================================================
Top        M9     1.6 um    5.2 um         vertical     20 VSS from x 2.28, 19 VDD from x 4.88
Partition  M6     0.576 um  5.4 um         horizontal   18 VSS from y 2.042, 17 VDD from y 4.742
=========  =====  ========  =============  ===========  ================================================

5.3 Static drop
---------------

The static drop of 2% of the supply is shared as 0.5% in the partition and
1.5% at the top. At 769 ps sign-off measured 0.198% in the partition and
1.079% at the top (run S33, 1.080% in A1 and A2), and the project's check
``check-ir`` summed them to 1.278%. The figures rest on the specification's
power for each memory macro, so they are estimates.

5.4 Power
---------

The table below gives the power of the whole top with its four partitions
at the typical corner and 769 ps (run S33, revision A0). Full load is sign-off's figure
for the
bench's workload, with the specification's fixed macro figures. Idle (no
descriptor and no access) and partial load (the bench's ``test=idle``,
descriptors in 30% of the cycles) are the project's own measurements,
without the fixed figures.

==================  ==========  ============================  ===========
Load                Power       Release 1.1 at 833 ps (S24)   Release 1.0
==================  ==========  ============================  ===========
Full                122.7 mW    117.1 mW                      240.1 mW
Partial             42.6 mW     38.9 mW                       188.1 mW
Idle                11.5 mW     10.6 mW                       183.2 mW
==================  ==========  ============================  ===========

An idle partition reads its macros once in 128 cycles, so the chip's idle
power is set by the clock trees up to the gates and by leakage.

6 Views
=======

6.1 Folder layout
-----------------

``make views`` writes one folder for each level and revision,
``build/handoff/LEVEL/REVISION/``, where LEVEL is ``meter_partition`` or
``meter_top`` and REVISION is ``a0``, ``a1`` or ``a2``. The files of a folder are
listed in the table below, with L for the level.

======================================================  ============================================================
File                                                    Content
======================================================  ============================================================
``L.gds``                                               final layout; the top's holds the partitions' own stream
``L.lef``                                               abstract: outline, pins, supply straps, used layers blocked
``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``       timing model of one corner, function mode
``L.v``                                                 final netlist, without fill and tap cells
``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``    parasitics under each corner's name, from one extraction
``L.func.sdc``, ``L.shift.sdc``                         constraints of each mode as committed
``L.ports.sdc``, ``derates.sdc``                        port budgets and derates, which both modes read
``L.func.timed.sdc``                                    function constraints as timed on the final layout
``SHA256SUMS``                                          checksums of the files above
======================================================  ============================================================

The stamp of each folder lies beside it (``build/handoff/LEVEL/REVISION.sha``).

6.2 Corners and extraction
--------------------------

The three corners are those of the ASAP7 libraries, as the table below
gives.

========  =======  =======  ===========
Corner    Process  Supply   Temperature
========  =======  =======  ===========
slow      SS       0.63 V   100 C
typical   TT       0.70 V   25 C
fast      FF       0.77 V   0 C
========  =======  =======  ===========

The flow extracts each level once, with the platform's single rules file,
after giving M8 and M9 the resistance of the extraction rules, which the
platform leaves at zero. The three SPEF files of a folder are therefore
copies of one extraction, not extractions at each corner.

Each timing model is written in a session of its own, from the function
constraints without their driving cells, on the propagated clock tree and
the final extraction. The view writer would otherwise count the clock
pin's driver into every arc. The top's models are timed on the partition
models of the same revision. The memory macros have a typical view only,
which is read at every corner with a derate of 0.90 and 1.10 on their own
delays, so the slow and fast models of both blocks are estimates where a
path meets a memory.

The committed constraints read one another from their own folder, and
``L.ports.sdc`` reads ``at_mean_arrival`` from the sign-off's own SDC
procedures (``/opt/signoff/sdc.tcl``). The timed SDC needs
neither, since it names every port and reference pin outright.

6.3 Rebuilding
--------------

The targets in the table below rebuild the views. Each runs first every
stage whose inputs changed.

========================  ============================================================================
Target                    Result
========================  ============================================================================
``make views``            all eight folders, release 1.4's six and the derivative's two
                          (section 8.5), and the build folders' own views that ``make signoff``
                          reads
``make views-a0``         the two folders of revision A0
``make top-views``        the top's abstract and timing models of every revision and of the
                          derivative, in ``build/meter_top/views``, ``build/meter_top_a1/views``,
                          ``build/meter_top_a2/views`` and ``build/meter_top_1024/views``
``make partition-views``  the abstract and timing models of the A0 partition
``make a1``               the A1 layouts of both levels
``make a2``               the A2 layouts of both levels
========================  ============================================================================

Every folder and the top's views follow content stamps. A folder is
copied again only when the content of one of its sources changes, and
then whole.

7 Revisions
===========

Revision A1 is a metal-only patch on the final layout of revision A0
(specification, section 11), and revision A2 a metal-only patch on the
final layout of A1 (specification, section 13). The table below gives
what changes.

==================  ==================================  ==================================  ==================================
Item                A0                                  A1                                  A2
==================  ==================================  ==================================  ==================================
Overdraw rule       a packet conforms to a bucket       a packet conforms while its         as A1
                    that holds at least its bytes, and  credited bucket is at least zero,
                    buckets stay at zero or above       and the debit may take the bucket
                                                        down to ``-B256``
LENGTH (0x0411)     reserved, reads zero                bit 0 removes 4 bytes from the      bit 0 as A1; bit 1 makes every
                                                        wire bytes of every frame of the    frame of the partition cost 64,
                                                        partition, reset 0                  reset 0
Partition layout                                        spare cells connected and the       spare cells connected on A1's
                                                        touched nets rerouted, no cell      layout in the same way
                                                        added, moved, resized or removed
Top layout                                              A0's top database with A1's         A0's top database with A2's
                                                        partitions merged in                partitions merged in
==================  ==================================  ==================================  ==================================

The register fields and the order of a LENGTH write against the packets
are given in the interface document. In A2's packet mode, rates stay in
1/256 unit per tick and bursts in units, with 64 units a frame:
``cir = round(R * 16384 * tick_cycles / f_clk)`` for ``R`` frames a
second, 202 for a million frames a second at a ``tick_cycles`` of 16 on
the 1.3 GHz part, and ``cbs = 64 x (N - 1)`` for a burst of ``N`` frames,
512 at most. A change of the mode rescales no rate, burst or bucket, so
the configuration writes the RATE and STATE words of the partition's
meters anew. The byte counters then add 64 for each frame metered in
packet mode, so a counter that spans a change of the mode holds a sum of
wire bytes and frame units; the configuration clears a group's counters
when it changes the mode, where one unit is needed.

The table below gives which files of a hand-off folder differ from the
revision before. Every file not listed is the same.

=========  ==============================================================================
Level      Files that differ from the revision before (A1 from A0, A2 from A1)
=========  ==============================================================================
Partition  GDS, netlist, the three timing models, the three SPEF files and the timed SDC
Top        GDS and the three timing models
=========  ==============================================================================

The top's netlist is the same in every revision, so a flat netlist of A1
or A2 takes the partition's netlist of that revision with it.

8 Derivative of 1,024 meters
============================

The derivative of releases 1.5 and 1.6 (specification, section 15) holds 1,024
meters in each partition. It is a tape-out of its own, not a revision of
release 1.4. It carries revision A2's function and takes no metal patch,
so it is delivered at one revision, named ``d1024`` in its hand-off
folders. Both levels keep the module names ``meter_top`` and
``meter_partition``, so a chip must not link the derivative's views with
those of release 1.4. This section gives every item in which the
derivative differs. Where it cites one of sections 1 to 7, that section
holds for the derivative as written.

The figures come from run S35, in which commit 2e8b3eb was built from a
clean checkout (``make d1024 d1024-views equiv-d1024``), signed off at
both levels and checked with ``make checks-1024``, except where runs S59
to S62 of release 1.6 (commit b963dda) are named. Release 1.6's top
carries one more supply strap and a register tree built anew and was laid
out again, and its partition is S35's. Outlines, placements and pins are read from the final DEF of
each level and the partition's abstract, and are the same in both. The open items of section 9 hold for the derivative as well.

8.1 Design
----------

The top measures 132.948 x 481.680 um and holds four instances of the
partition, which measures 112.536 x 113.400 um, in a column 4.32 um from
its west edge. Each partition contains 12 memory macros, eight state banks
(``fakeregfile_128x64``, 8.36 x 33.6 um) and four rate tables
(``fakeram_256x64``, 16.72 x 42 um). With the top's four counter banks
(``fakeregfile_64x64``, 8.36 x 28 um) the design holds 52 macros.
Coordinates and pin shapes follow section 1.

The partitions and the counter banks are placed at the origins in the
table below, all in orientation N.

===============================================  ========================  ===================
Instance                                         Cell                      Origin (x, y)
===============================================  ========================  ===================
``u_partition0``                                 ``meter_partition``       4.320, 360.720
``u_partition1``                                 ``meter_partition``       4.320, 241.920
``u_partition2``                                 ``meter_partition``       4.320, 123.120
``u_partition3``                                 ``meter_partition``       4.320, 4.320
``g_group[0].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     123.508, 444.144
``g_group[1].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     123.508, 325.344
``g_group[2].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     123.508, 206.544
``g_group[3].u_counter.u_bank.u_macro``          ``fakeregfile_64x64``     123.508, 87.744
===============================================  ========================  ===================

8.2 Pins
--------

Both levels keep the pin layers, shapes, edges and bit order of section 2.
The pin list changes only in the meter fields, which take 10 bits
(``descg_meter`` and ``resg_meter`` at the top, ``desc_meter`` and
``res_meter`` at the partition). The pins of release 1.4's abstract and
final DEF were compared by script with those of the derivative, and the
table below gives the counts by edge.

=========  =====  =====  ===========  ==========  ======================================
Level      Edge   Layer  Release 1.4  Derivative  Pins added
=========  =====  =====  ===========  ==========  ======================================
Top        west   M4     1,136        1,140       ``descg_meter[9]`` of each group
Top        east   M4     130          134         ``resg_meter[9]`` of each group
Top        north  M5     230          230
Partition  west   M4     284          285         ``desc_meter[9]``
Partition  east   M4     196          197         ``res_meter[9]``
=========  =====  =====  ===========  ==========  ======================================

Most pins stand at new positions, so both levels are listed in full. The
pin groups of the top are given in the table below, in the order of
section 2.1.

=================================  =====  ===================================================  ======================
Pins                               Edge   Order                                                Span
=================================  =====  ===================================================  ======================
``desc0_*``                        west   north to south: valid, meter, port, length, header   y 472.140 to 362.700
``desc1_*``                        west   as ``desc0_*``                                       y 353.340 to 243.900
``desc2_*``                        west   as ``desc0_*``                                       y 234.540 to 125.100
``desc3_*``                        west   as ``desc0_*``                                       y 115.740 to 6.300
``res0_*``                         east   north to south: valid, color, meter, port, bytes     y 442.140 to 362.700
``res1_*``                         east   as ``res0_*``                                        y 323.340 to 243.900
``res2_*``                         east   as ``res0_*``                                        y 204.540 to 125.100
``res3_*``                         east   as ``res0_*``                                        y 85.740 to 6.300
``clk``                            east                                                        y 239.724
``rst_n``                          east                                                        y 238.716
``reg_clk``                        north                                                       x 3.996
``reg_rst_n``                      north                                                       x 4.524
``reg_req``, ``reg_write``         north  west to east                                         x 5.100 and 5.628
``reg_addr``                       north  west to east                                         x 6.204 to 14.364
``reg_wdata``                      north  west to east                                         x 14.892 to 49.308
``reg_ack``                        north                                                       x 49.836
``reg_rdata``                      north  west to east                                         x 50.364 to 84.732
``scan_en``                        north                                                       x 85.308
``scan_in``                        north  west to east                                         x 85.836 to 107.100
``scan_out``                       north  west to east                                         x 107.676 to 128.940
=================================  =====  ===================================================  ======================

The descriptor pins of each group stand level with the partition pins that
they feed, and the result pins level with the partition and below its
counter bank, as in section 2.1. ``clk`` and ``rst_n`` stand about 0.5 um
above and below the column's mid-height, opposite the channel between
``u_partition1`` and ``u_partition2``.

The partition pins are listed in the table below. The abstract and the
final DEF of the partition place them alike.

=====  ====================  ======================================================================
Edge   Span                  Pins, north to south
=====  ====================  ======================================================================
west   y 111.420 to 1.980    ``desc_valid``, ``desc_meter``, ``desc_port``, ``desc_length``,
                             ``desc_header``
east   y 76.716 to 60.588    ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
east   y 60.396 to 58.764    ``scan_en``, ``scan_in``
east   y 58.524              ``clk``
east   y 58.332              ``rst_n``
east   y 58.140 to 43.452    ``scan_out``, ``cfg_ack``, ``cfg_rdata``
east   y 43.212 to 36.684    ``res_valid``, ``res_color``, ``res_meter``, ``res_port``, ``res_bytes``
=====  ====================  ======================================================================

8.3 Clocks and port budgets
---------------------------

The clocks, their periods in both modes and the rate settings at 1.3 GHz
are those of section 3.1, with a ``tick_cycles`` of at least 16 (section
8.6). ``clk`` enters on M4 at y 239.724 of the east edge and ``reg_clk``
on M5 at x 3.996 of the north edge. The ``clk`` trunk keeps release 1.4's
structure, one tap buffer at the ``clk`` pin of each partition, and reaches
179.5 um north and 176.9 um south to the partitions' clock pins
(specification, section 15.8). ``reg_clk`` stays in the north strip.

The table below gives the clock figures at the slow corner and 769 ps
from runs S59 to S62 of release 1.6, all read on sign-off's extraction.
As in section 3.2, the insertion, skew and port register figures are those
of ``check-insertion``, and the latency and the clock-pin slew those of
sign-off. The clock-path slew is that of ``check-clock-slew``.

================================  ==============  ==========  ====================
Figure                            Limit           Partition   Top
================================  ==============  ==========  ====================
Insertion, clock pin to any sink  350 and 595 ps  165.2 ps    331.3 ps
Mean latency of the registers                     140.0 ps    298.5 ps
Skew                              80 and 100 ps   20.2 ps     33.8 ps
Port registers from the mean      30 ps           9.1 ps      10.3 ps
Clock-path slew, every tree pin   60 ps           53.7 ps     55.7 ps
Clock-pin slew, typical corner    60 ps           31.9 ps     25.6 ps
================================  ==============  ==========  ====================

The top's figures count over the whole design timed flat, as in section
3.2. Its skew across the hierarchy spans arrivals of 297.5 to 331.3 ps,
against 26.2 ps of skew in release 1.4. The top's register tree is built
with a bound of 80 um between two of its cells (specification, section
15.8). The clock gating of section 3.2 holds for both levels.

The derivative keeps release 1.4's constraints, so the port budgets of
section 4 hold at the top's pins and the partition's budgets remain those
of the specification, section 9. The wire to the farthest scan pins of
``u_partition3`` asks up to 2 ps beyond the partition's scan budget,
which is left to the flat path (specification, section 15.9).
``check-flat-timing`` timed that path in run S62 with +64.3 ps into and
+6.6 ps out of the partition in function at the slow corner.

8.4 Supply
----------

The top is fed at 36 bump sites on M9, on the 40 um pitch in three columns
and twelve rows centred on the die, as the table below gives. The bumps,
the straps under them and their use in sign-off are as in section 5.1,
with ``signoff/meter_top_1024.bumps.toml`` in place of release 1.4's file.
The drop figures below hold only for a chip that places its bumps at these
sites.

========================  ===================================  ========  ========  =========
Rows                      y                                    x 26.47   x 66.47   x 106.47
========================  ===================================  ========  ========  =========
0, 2, 4, 6, 8, 10         20.84 + 80 k, k = 0 to 5             VDD       VSS       VDD
1, 3, 5, 7, 9, 11         60.84 + 80 k, k = 0 to 5             VSS       VDD       VSS
========================  ===================================  ========  ========  =========

This gives 18 VDD and 18 VSS bumps.

The supply pins keep the layers, widths and pitches of section 5.2 and
cover the larger outlines, as the table below gives. The grids under them
are release 1.4's, from the M1 and M2 rails up, with the top's M8 straps
under its M9 straps and its M7 straps over the partitions' M6 straps.

=========  =====  ========  =============  ===========  ================================================
Block      Layer  Width     Pitch per net  Direction    Straps, from the west or south edge
=========  =====  ========  =============  ===========  ================================================
Top        M9     1.6 um    5.2 um         vertical     25 VSS from x 2.28, 25 VDD from x 4.88
Partition  M6     0.576 um  5.4 um         horizontal   21 VSS from y 2.042, 20 VDD from y 4.742
=========  =====  ========  =============  ===========  ================================================

The shares of section 5.3, 0.5% in the partition and 1.5% at the top,
hold. Sign-off measured a static drop of 0.159% in the partition (runs S35
and S49). The top's static drop of release 1.6 (run S61) is 0.981%,
6.87 mV on VDD at the counter bank of group 0 (127.7, 458.1 um), and
``check-ir`` summed the two to 1.139% against 2% (run S62). As for release 1.4, the figures rest on the specification's
power for each memory macro, so they are estimates.

The table below gives the power at the typical corner and 769 ps, the
partition's from run S35 and the top's from runs S61 and S62. Full load
is sign-off's figure for the bench's workload, with the specification's
fixed macro figures, 22.0 mW a partition and 4.0 mW for
the top's counter banks. Partial load and idle are the project's own
measurements as in section 5.4, without the fixed figures. The top's
figures include its four partitions.

==================  ==============  ==============
Load                Partition       Top
==================  ==============  ==============
Full                33.70 mW        155.02 mW
Partial             8.63 mW         47.30 mW
Idle                3.17 mW         15.04 mW
==================  ==============  ==============

Full load stays within the budgets of the specification, section 15.10.

8.5 Views
---------

``make views`` writes one hand-off folder for each derivative level beside
release 1.4's, ``build/handoff/meter_partition/d1024/`` and
``build/handoff/meter_top/d1024/``. Each holds the files of section 6.1
with L for its level, as the table below gives.

==============================================  ====================================================================
Kind                                            Files, L being ``meter_partition`` or ``meter_top``
==============================================  ====================================================================
Layout and netlist                              ``L.gds``, ``L.v``
Parasitics                                      ``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
Abstract and timing models                      ``L.lef``, ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
Constraints                                     ``L.func.timed.sdc``, and copies of ``L.func.sdc``, ``L.shift.sdc``,
                                                ``L.ports.sdc`` and ``derates.sdc``
Checksums                                       ``SHA256SUMS``
==============================================  ====================================================================

The file names are those of release 1.4's folders, and so are the cell
and module names inside them, so a chip must take the folders of one
release and not mix them with the other's. The corners, the single
extraction, the memory derates and the committed constraints are those of
section 6.2, and the top's models are timed on the derivative partition's
models. The copies
of the committed constraints are the same files as in release 1.4's
folders, and every other file differs. ``make d1024-views`` rebuilds the
derivative's layouts and the build folders' own views that
``make signoff`` reads.

8.6 Software
------------

Software written for release 1.4 must change to drive the derivative, as
the interface document gives in section 7. The table below summarizes the
changes.

======================================  ==============================  ======================================
Item                                    Release 1.4                     Derivative
======================================  ==============================  ======================================
Meter index                             9 bits, 0 to 511                10 bits, 0 to 1,023
STATE of meter ``m``                    ``0x0000 + m``                  ``0x0800 + m``
RATE of meter ``m``                     ``0x0200 + m``                  ``0x0C00 + m``
Addresses ``0x0000`` to ``0x03FF``      STATE and RATE                  reserved
Shortest ``tick_cycles``                8                               16
Largest rate of a meter at 1.3 GHz      332.8 Gb/s at a tick of 8       166.4 Gb/s at a tick of 16
Overdraw rule and LENGTH                by revision                     revision A2's
======================================  ==============================  ======================================

PORT, CONTROL and LENGTH keep their addresses, and the top's decode and
the counter registers do not change. A reserved address reads zero and
ignores writes, and every access to it is acknowledged. A driver that is
not changed therefore reads zero buckets and rates, and its STATE and RATE
writes are lost without an error. CONTROL stores a written value below 16
as 16, so rates set for a shorter tick must be computed again for the
stored one, which software can read back. The bits of LENGTH other than
``fcs`` and ``packets`` must be written as zero.

9 Open items
============

- The memory macros are empty cells in both streams, because their models
  ship without a layout. The memory layouts must be merged before the
  chip's own DRC and LVS.
- Timing models are written for function mode only. Scan shift is timed
  from the netlist, the SPEF and ``L.shift.sdc``.
- The abstracts carry no antenna data.
- The view writer leaves out the exceptions between ``clk`` and
  ``reg_clk``, which bound only paths between registers of the top. No
  comparison of the top's models with flat timing has been run.
- The derivative's top carries one more VDD strap on M5 beside the
  partitions' east halo (specification section 15.10). It lies west of the
  east strip's rows and did not lower the drop. A strap over the rows would
  move no supply pin or bump site (section 8.4), but it changes the top's
  layout and views.
