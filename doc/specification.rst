..
   ==========================================================================
   specification.rst : function, pipeline, floorplan and clocking
   ==========================================================================

=========================================
Ingress Byte Meter: Specification
=========================================

1 Design
========

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against one of 512 two-rate meters of its port group and counts the
colored bytes per port. Four identical meter partitions (``u_partition0`` in
the north to ``u_partition3`` in the south) each serve one 800 Gb/s group at
one descriptor per cycle of ``clk``, 1.3 GHz in the speed grade of release
1.2 and 1.2 GHz in release 1.1. A group at its 800 Gb/s line rate carries at
most 1.19 Gpps of 64-byte frames. The top level (``meter_top``) holds the register port on
``reg_clk`` (200 MHz), the configuration fan-out, the reset synchronizers and
one byte counter unit per group. Ports, registers and the order of requests
are given in the interface document, which this specification does not
repeat.

Release 1.5 adds a derivative with 1,024 meters a partition, which section
15 specifies. The other sections describe the design of 512 meters.

2 Numbers and formats
=====================

2.1 Meter state
---------------

Each meter has one 64-bit state word ``{tc[23:0], tp[23:0], ts[15:0]}``.
The committed bucket ``tc`` and the peak bucket ``tp`` are two's complement
with 8 fraction bits, in bytes. ``ts`` is the tick of the meter's last
update.

2.2 Rates
---------

Each meter has one 64-bit rate word ``{cir, pir, cbs, pbs}`` of four 16-bit
unsigned fields. Rates are in 1/256 byte per tick and bursts in bytes. A
burst above 32,767 is taken as 32,767, since a bucket holds 15 integer bits.
The burst in bucket units is ``burst = min(bs, 32767) * 256``.

2.3 Tick
--------

The tick is a 16-bit count that advances once every ``tick_cycles`` cycles of
``clk``. A divider counts the cycles of the current tick from 0. In each
cycle in which the count plus one is at least ``tick_cycles``, the count
returns to 0 and the tick advances, modulo 2^16. Every operation takes the
tick of its slot (section 3.2), and the slot of the descriptor sampled at the
west pins at edge ``E + 262 + j`` has tick ``floor(j / 16)`` after reset.

3 Partition function
====================

3.1 Wire bytes
--------------

The wire byte count of a descriptor is

``B = max(0, length + gap[port] + vlan_adjust + pppoe_adjust)``

where ``gap[port]`` is the PORT register's gap and the two adjustments
follow from the header and the port's egress actions. Header bytes are
numbered from 0, the first byte on the wire, and a 16-bit field at offset
``k`` is ``{header[k], header[k+1]}``.

- An outer VLAN tag is present if the field at 12 is 0x8100 or 0x88A8 and
  ``length >= 16``.
- An inner VLAN tag is present if the outer one is, the field at 16 is 0x8100
  or 0x88A8, and ``length >= 20``.
- The EtherType offset ``o`` is 12, 16 or 20 for no, one or two tags.
- A PPPoE session header is present if the field at ``o`` is 0x8864 and
  ``length >= o + 10`` (EtherType, 6-byte PPPoE header and 2-byte PPP
  protocol).

The adjustments are given in the table below.

======  ================================  =====================================
Action  ``vlan_adjust``                   ``pppoe_adjust``
======  ================================  =====================================
keep    0                                 0
push    +4                                +8
pop     -4 if the outer tag is present    -8 if the PPPoE header is present
======  ================================  =====================================

The largest count is 16,383 + 63 + 4 + 8 = 16,458 bytes, so ``B`` fits the
16 bits of ``res_bytes``. In revision A0 the sum never falls below zero,
since a pop counts only where the length covers the tag. The clamp at zero
is built all the same, because the FCS removal of revision A1 takes 4 bytes
from frames of any length and a metal-only revision cannot add it.

3.2 Operations and slots
------------------------

One operation enters the pipeline in each cycle. It is a packet, a
configuration operation or a sweep refresh, chosen in this order of
priority.

1. A packet, whenever a descriptor was accepted.
2. A configuration operation, if one is waiting and the previous cycle
   without a packet did not go to configuration.
3. A sweep refresh of the meter at the sweep pointer, if a refresh is due
   (section 3.5). The pointer then advances modulo 512. The refresh is
   skipped, and the pointer held, when that meter is between the two
   operations of a RATE write. The refresh then stays due.

The cycle in which an operation enters is its slot. Configuration thus takes
at most one free cycle in two. A free cycle that neither configuration nor
the sweep takes is an empty slot. It carries no operation: its valid bits
are low, it starts no macro access of its own and no gated stage register
loads for it. The write-back of an older operation in the same cycle goes
on, and the registers on the free clock (section 8.2) load as in any cycle.

3.3 Credit
----------

Every operation on a meter first credits each bucket ``b`` (``tc`` with
``cir`` and ``cbs``, ``tp`` with ``pir`` and ``pbs``) from ``ts`` to the tick
``now`` of its slot:

- ``elapsed = (now - ts) mod 2^16``
- ``D = min(elapsed * rate, 2^24 - 1)``
- ``c = b + D``, formed in 26 bits signed
- credited bucket ``b' = burst`` if ``c >= burst``, else ``c``.

3.4 Marking and debit
---------------------

A packet is marked color-blind as in RFC 2698, with ``B256 = 256 * B``:

- red if ``tp' < B256``, with no debit;
- else yellow if ``tc' < B256``, and ``tp = tp' - B256``;
- else green, and both buckets are debited by ``B256``.

The meter is written back with the new buckets and ``ts = now``. A sweep
refresh and a STATE read write back ``tc'``, ``tp'`` and ``now``. A STATE
write stores the written buckets and ``now``. Every stored bucket fits 24
bits: a credited bucket is at most 0x7FFF00, and after a debit it is at
least 0 in revision A0 and at least ``-B256`` in revisions A1 and A2.

The credit clamp is exact for every bucket that any revision can leave.
Refilling the A1 floor of -16,458 bytes to the largest burst takes 49,225
bytes, below the 65,535.996 bytes of the clamp.

3.5 Sweep
---------

A meter that sees no operation for 65,536 ticks would have its elapsed time
wrap. The sweep refreshes each meter in turn in cycles that packets and
configuration leave free, but only as often as the wrap needs, so that an
idle partition reads its macros in one cycle in 128.

Slots are numbered from 0 after reset, slot ``k`` being that of a
descriptor sampled at edge ``E + 262 + k`` (section 2.3). A refresh falls due
at the end of every slot whose number is 127 modulo 128, and due refreshes
are counted up to 4. A refresh that falls due while the count stands at 4 is
dropped. A refresh taken in a slot removes one from the count, and a slot
that both takes one and ends with a new one due leaves the count unchanged.
The first refresh after reset can thus be taken in slot 128, and an idle
partition refreshes one meter in slots 128, 256, 384 and so on. The sweep
pointer is meter 0 after reset.

The bound on the time between two refreshes of one meter follows from the
slots that the sweep can take (free, not configuration, not held). Since at
least one cycle in every 128 is free and configuration takes at most one
free cycle in two, such a slot comes at least once in every 256 cycles, and
while a refresh is due the sweep takes every one of them.

- A step from one refresh to the next that starts with a refresh due takes
  at most 256 cycles, as in release 1.0.
- A step that starts with the count empty takes at most 383 cycles: the next
  refresh falls due within 128 cycles, a free cycle can pass just before it,
  the next free cycle can go to configuration and the one after that goes to
  the sweep.
- Between two moments at which the count is empty, ``n`` refreshes are
  taken. If no refresh was dropped in between, they are exactly the
  refreshes that fell due there, so the stretch lasts at most 128 x (``n`` +
  1) - 1 cycles, which is less than 256 x ``n``. If one was dropped, take the
  last drop, where the count stands at 4. The ``n2`` refreshes after it are
  the four then due and those that fall due later, so that part lasts at
  most 128 x (``n2`` - 3) - 1 cycles, with ``n2`` at least 4. Before it,
  every step but the first starts with a refresh due, so the ``n1``
  refreshes there take at most 383 + 256 x (``n1`` - 1) cycles, and the step
  across the drop at most 255 more. The stretch is then at most 256 x ``n``
  - 515 cycles.

In a round of 512 steps, the steps before the first empty moment and after
the last one are all of the first kind except the step right after the last
empty moment, so the round lasts at most 512 x 256 + 127 = 131,199 cycles.
That is 16,400 ticks at the shortest tick of 8 cycles, a quarter of the wrap.
The 127 cycles over release 1.0's 131,072 come from the one step that starts
level with the pacing. The limit of four due refreshes plays no part in the
bound. An exhaustive search of the same slot rules at small sizes
(``check-sweep-bound``: pacing periods and free-cycle spacings of 4 to 16
cycles, limits 1 to 4, with and without RATE holds) finds exactly ``N`` x
2G + P - 1 cycles for ``N`` steps, and ``N`` x 4G + P - 1 with holds, the
formulas behind both bounds, and a longer worst case when the pacing counts
from the last refresh.

The RATE write rule (interface document) holds the pointer at a meter
between the two operations of its RATE write. The first operation takes a
configuration slot, the next free cycle cannot go to configuration and is
left empty by the hold, and the one after it performs the table write. The
free cycle after that cannot go to configuration, so if a refresh is due the
sweep takes it for the held meter and the pointer moves on. A hold therefore
costs the sweep at most one slot, 256 cycles, and a hold that costs a slot
can fall only once on each position of the pointer. With such a hold at
every step of a round, the bound becomes 131,199 + 512 x 256 = 262,271
cycles, 32,784 ticks at the shortest tick, about half of the wrap.

A refresh never changes a result. Crediting in two steps gives the same
bucket as crediting once over the whole time, since
``min(min(b + D1, burst) + D2, burst) = min(b + D1 + D2, burst)`` whenever
both sums stay below the clamp, which the refresh bound ensures. The RATE
write rule of the interface document keeps the same property across a rate
change.

3.6 Pipeline
------------

The partition's pipeline has eight stages, as the table below shows.

======  ======================================================================
Stage   Work
======  ======================================================================
P0      input register at the west edge, header and port clock-gated by
        ``desc_valid``
P1      slot select, state and rate read addresses to the macros, header
        parse
P2      macro outputs and bank select registered, wire bytes
P3      ``elapsed = now - ts``, partial products of ``elapsed * cir`` and
        ``elapsed * pir``
P4      products summed and clamped, youngest in-flight match among the
        operations four to six ahead and the macro
P5      path S: the operation three ahead or the P4 choice, then full credit,
        compare and debit; operands for paths F1 and F2
P6      the loop: path F1 from the loop register if the operation one ahead
        is on the same meter, else path F2 from its copy if the operation two
        ahead is, else path S
P7      state write-back, result register at the east edge
======  ======================================================================

An operation reads the state bank in P1 and the operation ahead of it writes
back in P7, six cycles later, so up to six in-flight updates of the same
meter are newer than the bank. Those three to six ahead are resolved from
registers in P4 and P5, and those one and two ahead in the loop stage.

Every stage carries the valid bits of its operation: one for any operation
on the state (packet, refresh, STATE read or write), one for a packet and
one for a STATE access that must be acknowledged, and P1 and P2 one for a
RATE read, which ends there. An empty slot carries all of them low. A stage's registers are loaded only for
a valid operation (section 8.2), so after an empty slot they keep the older
operation's values, and the valid bit is what marks them as stale. Each
match in the in-flight window is formed with the valid bit of the older
operation, so an empty slot matches no meter. Forwarding, paths F1 and F2,
the write-back and the result all ignore it.

3.7 The loop
------------

A packet must see the bucket that its predecessor debited one cycle earlier.
The loop is cut by look-ahead, as in Section 2.2 of *Design of Digital
Filters for High-Speed Signal Processing*: everything that does not depend
on the bucket of the operation one ahead is formed in P5. Two operations at
most six cycles apart differ by at most one tick, so ``D`` for paths F1 and
F2 is 0 or ``rate`` and is known in P5. For each bucket the loop stage then
needs:

- the adders ``b + D`` and ``b + (D - B256)``;
- the saturation compare ``b >= burst - D``;
- the conformance compare ``b >= T`` against a threshold ``T`` formed in P5,
  ``B256 - D`` in revision A0;
- the flag ``burst >= B256`` formed in P5, which decides conformance when
  the bucket saturates;
- a select among ``b + D``, ``b + D - B256``, ``burst`` and ``burst - B256``.

The conformance compare is a comparator of its own, so that revision A1 can
change the rule by changing only the P5 operands ``T`` (to ``-D``) and the
flag (to 1).

The valid bits enter the meter compares in P3, P4 and P5, where the matches
that select paths S, F1 and F2 are registered, and never the loop path
itself. The loop register's clock gate is enabled by the P5 valid bit, a
register, so no enable is formed on the loop path either.

3.8 Initialization
------------------

After the partition's ``rst_n`` rises, the partition writes zeros through
every address of its six macros for 256 cycles and then accepts descriptors
and configuration. The memories are not cleared while reset is asserted,
because their address counter would have no known start. The partition first
samples its ``rst_n`` high at edge E + 3 (two synchronizer stages and the
distribution register), writes for 256 cycles, and accepts descriptors from
edge E + 262, the last three cycles covering the pipeline of the clearing
writes and of the ready flag.

4 Top function
==============

4.1 Reset synchronizers
-----------------------

``rst_n`` is sampled by a two-flop synchronizer on ``clk`` and
``reg_rst_n`` by one on ``reg_clk``. The ``clk`` reset then passes one
register for each partition and one for the top's own ``clk`` logic, so
every part of the ``clk`` domain leaves reset on the same edge. The
synchronizers are scan flops, since both clocks run during reset.

4.2 Register port
-----------------

Every ``reg_`` pin meets a ``reg_clk`` register in the north strip. The
``reg_clk`` side captures the access on the request and raises its crossing
request. The ``clk`` side sees that level through a two-flop synchronizer,
takes address and data as a qualified crossing, performs the access, holds
the read data in a register that reset does not clear, and raises its
crossing acknowledge. The ``reg_clk`` side sees that level through a second
synchronizer, loads the read data, lowers its crossing request, and drives
``reg_ack`` from its own register until ``reg_req`` falls. A new crossing
request starts only when the synchronized acknowledge is low.

4.3 Configuration fan-out
-------------------------

The ``clk`` side drives one registered bus from the north strip down the east
strip, one register stage per partition, with one access outstanding.

4.4 Byte counters
-----------------

Each group has one counter unit, a 64-word register file with words
``{color[1:0], port[3:0]}``. Every result adds its bytes to its word by
a read, add and write, with the adder output forwarded to the next updates
of the same word, so that a counter hit in every cycle stays exact. Register
reads and clears use cycles without a result. Results are registered once
more next to the east pins.

5 Reset lengths
===============

The table below derives the minimum reset lengths of the interface
document.

=============  ===============  =====================================================
Reset          Minimum          What it must clear
=============  ===============  =====================================================
``rst_n``      8 ``clk``        two synchronizer stages, the distribution register
                                and the pipeline valid registers, with margin
``reg_rst_n``  4 ``reg_clk``    the two synchronizer stages and the handshake
                                registers
=============  ===============  =====================================================

6 Size
======

The table below gives the cell counts of the first synthesis at full size
(``make synth-partition synth-top``, slow corner, registers kept) against the
plan's estimates.

===============  ==========  ===========  ========  =========  ===========
Level            Estimate    Synthesized  Flops     Cell area  Macro area
===============  ==========  ===========  ========  =========  ===========
Partition        22,000      8,744        2,050     1,273 um2  2,477 um2
Top (own cells)  14,000      6,548        1,990     972 um2    917 um2
Whole design     102,000     41,524       10,190
===============  ==========  ===========  ========  =========  ===========

Release 1.1 gates its clocks throughout and paces the sweep. Its synthesis
gives 8,340 cells and 2,060 flops (1,255 um2) for the partition, with 53
clock gates, and 6,732 cells and 1,990 flops (994 um2) for the top, with 40
gates, 40,092 cells in all. The ten flops added in the partition are the
pacing and due counts, and the cells saved are the hold multiplexers that
the gates replace.

``METERS`` stays at 512. It fills the four 128-word state banks and the two
256-word rate tables exactly. 256 would leave half of every macro unused and
1,024 would need twice the macros. Since the meter state lives in the
macros, the logic count follows the pipeline width and hardly depends on
``METERS`` (only the sweep pointer and the address widths do), so neither
value would bring the count near the estimate. The counts are below the
estimate, and no logic was added to reach it. Of the 256 header bits, only
the 48 that hold the three type fields (bytes 12, 13, 16, 17, 20 and 21)
are read, so the other header pins of each partition are unread inputs.

7 Floorplan
===========

7.1 Partition
-------------

The outline follows from 53% starting utilization of cells and macros, with
the area of the scan flops that replace the plain flops after the
floorplan. Release 1.2 keeps release 1.1's core, so that pins and views do
not move, and the table below gives release 1.2's areas in it.

===========================  ==================
Item                         Value
===========================  ==================
Standard cells               1,235.0 um2
Scan flop growth             150.2 um2
Macros                       2,528.1 um2
Core at 53%                  7,383.5 um2
Core kept from release 1.1   78.624 x 94.500 um
                             (350 rows, 1,456 sites)
Die (1.08 um margin)         80.784 x 96.660 um
Starting utilization         52.67%
===========================  ==================

Data flows from west to east. The descriptor pins stand on the west edge in
the parser's order. The rate tables stand against the north and south edges
in the west half, behind an 8 um strip for the input register, mirrored so
that their pin edge faces the logic. The four state banks stand against the
north and south edges in the east half, flush with the east edge, beside the
loop and the write-back. The result, configuration, clock, reset and scan
pins stand on the east edge in the 6.48 um channel between the banks, with
``clk`` at mid-height. Every macro is in R0 or MY and flush with the core
edge.

7.2 Top
-------

The four partitions stand in a column 4.32 um from the west edge,
``u_partition0`` in the north, with channels of 5.4 um that hold no logic.
The 4.32 um hold the 1.08 um margin, one column of rows of 2.16 um for the
input buffers of the descriptor pins, and a 1.08 um halo. The plan's 2 um
left no rows there, and the buffers went to the east strip, which overflowed
global routing by 92,000 tracks. Release 1.4 derives the channels and strips
from what they hold (section 14), and the table below gives its outline.

===========================  ======================================
Item                         Value
===========================  ======================================
Column height                4 x 96.66 + 3 x 5.4 = 402.84 um
Width                        4.32 + 80.784 + 1.08 + 17.28 = 103.464 um
Height                       407.172 + 9.438 = 416.610 um
Die                          103.464 x 416.610 um
===========================  ======================================

The east strip holds, level with each partition, its counter unit and result
registers, and the result pins. The north strip holds the register port, the
synchronizers and the root of the fan-out. Each group's descriptor pins are
level with the partition pins they feed.

8 Clocking and power
====================

8.1 Clock trees
---------------

``clk`` enters each partition on its east edge, 1.03 um above mid-height, and ``reg_clk``
exists only in the top's north strip. The insertion limits are 350 ps inside
a partition and 595 ps from the top's ``clk`` pin to any flop or macro, with
80 ps of skew inside a partition and 100 ps across the hierarchy. Port
registers are balanced to within 30 ps of the level's mean arrival, inside
the 38.45 ps (5% of the period) that sign-off allows. Most of them are now
behind clock gates: in the partition the P0 branch, the configuration
request, the results and ``cfg_rdata``; at the top the results, the
register port's capture and ``reg_rdata``. Their gates are placed and
balanced as leaves of the tree, so that the 30 ps hold for every one.

The slew at every pin of a clock tree, from the clock port through buffers,
inverters and clock gates to the register and memory clock pins, is at most
60 ps at every corner. Sign-off bounds only the clock pins, to 60 ps at the
typical corner. The constraints of both levels and both modes apply the same
figure to the whole tree as a clock path limit at every corner. The slow
corner, whose transitions are the longest, is then the binding one, and the
typical bound is met with margin. At the slow corner 60 ps is 7.8% of the
769 ps period. The top's limit covers its own tree up to the partitions'
``clk`` pins, and each partition's limit covers the tree inside it.

8.2 Clock gating
----------------

Every register group of four or more flops that holds its value in some
cycle is clocked through the ``clock_gate`` wrapper, one kit ICG cell
(``ICGx2``) whose test enable is ``scan_en``, so that every register shifts
in mode ``shift``. So is each macro clock pin, enabled by that macro's read
or write. The kit's macro
views put the same energy on every edge of a macro clock pin, whatever the
enables, so a macro that is not accessed saves power only when its clock
stops.

The smallest group worth a gate follows from the typical Liberty views
(0.7 V, nominal slew). A scan flop's clock pin costs about 0.65 fJ of
internal energy and 0.49 fF of pin load in every cycle, about 0.9 fJ in
all. A gate costs about 1.35 fJ in a cycle in which it is disabled (2.27 fF
of clock pin load and 0.24 fJ inside) and about 2.5 fJ in one in which it
passes the edge. A gate over ``N`` flops that are loaded in a share ``a`` of
the cycles saves energy when 0.9 x ``N`` x (1 - ``a``) > 1.35 + 1.15 x
``a``, so from 2 flops at ``a`` = 0, 3 at ``a`` = 0.25 and 5 at ``a`` = 0.5.
In area a gate (0.28 um2) replaces the hold multiplexer of each flop (an
``AO22x1`` of 0.13 um2), so it pays from 3 flops. The design gates every
group of 4 or more flops that is loaded for some operations only. That size
is a choice with margin over both break-even points, since a gate also adds
a tree pin, an enable path with its own setup and a cell to place beside its
flops. Groups of 3 or fewer and registers that load in every cycle stay on
the free clock. The other flops on the free clock by design are the
LENGTH bits of revisions A1 and A2, spare flops (sections 11 and 13).

A gated group with a reset value takes the reset into its enable (``write
| ~rst_n``), so that every reset restores it even when no write occurs. A
register whose outputs must be zero while its valid bit is low (the results
at both levels, ``cfg_rdata``) is enabled by the valid of its input or of
its output and by the reset, so that it loads zero once after each
transfer.

Enables come from registers a stage ahead, with two exceptions. At P0 the
enable is the ``desc_valid`` pin with the partition's ready flag, and the
configuration request registers are enabled by the ``cfg_valid`` pin in the
same way. At P1 the operation register is enabled by slot select, since no
register ahead knows whether a free slot will be taken. Section 9 gives the
timing of both. No enable is formed on the loop path (section 3.7).

The table below lists the partition's gates after synthesis.

==============================  ===============  ==============================================
Group                           Flops            Enable
==============================  ===============  ==============================================
P0 header fields                48               ``desc_valid`` and ready (pin)
P0 meter, port, length          27               ``desc_valid`` and ready (pin)
Configuration request           78               ``cfg_valid`` (pin)
P1 operation                    26               slot select: packet, refresh or STATE access
P1 port, P1 wire bytes          4, 23            P0 valid
P2 operation, P2 port           26, 4            P1 state valid, P1 packet valid
P2 memory words                 128              P1 state valid or RATE read
P2 wire bytes                   15               P1 packet valid
P3, P4, P5 stages               317, 235, 494    state valid of the stage ahead
P3, P4, P5 ports and bytes      4, 4, 19         packet valid of the stage ahead
Loop register                   74               P5 state valid
Loop color, port, bytes         21               P5 packet valid
Window entries 1, 2, 3          58, 58, 48       valid of the entry ahead
Results                         31               P7 packet valid, ``res_valid`` or reset
``cfg_rdata``                   64               acknowledge, ``cfg_ack`` or reset
Port settings (16 gates)        10 each          write of that port or reset
``tick_cycles``                 9                CONTROL write or reset
Tick                            16               tick end, not running or reset
Sweep pointer                   9                refresh taken or reset
Initialization count            9                counting or reset
State bank clocks (8 gates)     macro            read, or write, of that bank
Rate table clocks (2 gates)     macro            access of that table
==============================  ===============  ==============================================

Of the partition's 2,060 flops, 2,009 (97.5%) are behind a gate, in 43 gates
of registers and 10 of macro clocks. The table below lists the 51 flops on
the free clock with their reasons.

==========================================  =====  ==========================================
Flops                                       Count  Reason
==========================================  =====  ==========================================
Valid bits of P0 to P7 and the window,      25     load in every cycle, so that an empty slot
``res_valid``, ``cfg_ack``                         clears them
Tick divider count                          8      counts in every cycle
Pacing count                                7      counts in every cycle
Due refresh count                           3      fewer than the four flops of a gated group
Bank select                                 2      fewer than the four flops of a gated group
Ready, running and released flags           3      single flops
Request pending, RATE second, last free     3      single flops
slot to configuration
==========================================  =====  ==========================================

The top's gates are listed in the table below. A group of the table stands
once in each of the four groups where it is marked so.

==============================  ===============  ==============================================
Group                           Flops            Enable
==============================  ===============  ==============================================
Result fields (x4)              31               partition's ``res_valid``, ``res_valid`` or
                                                 reset
Counter stage 1 (x4)            23               result, clearing, register read or clear
Counter stages 2, 3, 4 (x4)     87, 70, 70       valid bit of the stage ahead
Counter bank clocks (x4)        macro            read, or write, of that bank
Fan-out request (x4)            81               valid of the stage ahead
Fan-out read data (x4)          64               any answer: the partition's acknowledge, a
                                                 counter reply, a reserved address or the stage
                                                 below
Register port capture           81               ``reg_req`` rising while idle (pin)
``reg_rdata``                   64               acknowledge taken, or reset
Access read data hold           64               access finished
Initialization count, ready     10               not ready, or reset
==============================  ===============  ==============================================

Of the top's 1,990 flops, 1,923 (96.6%) are behind a gate, in 32 gates of
registers and 8 of macro clocks. The 67 flops on the free clock are the
synchronizers (8), the reset distribution (5), the valid and handshake bits
of the fan-out, the counters, the results and the register port (50), which
load in every cycle or are single flops, and the pending flag of each counter
unit (4). ``reg_rdata`` keeps its word between transfers, as in release 1.0,
since the interface defines it only while ``reg_ack`` is high and in reset.

A wide stage's gate drives flops all over the partition, so the layout
clones each gate by placement region after global placement, so that every
copy drives the flops of one clock cluster and stands where a leaf buffer of
the tree would. Spare flops stay on ungated leaves of ``clk``, because a
metal-only change can use one for a register that is written in a cycle
without a packet (the LENGTH bit of revision A1), which a packet-gated leaf
would never clock.

8.3 Power grid
--------------

Partitions route M1 to M6 and offer their supply on M6 straps. The top
routes signals to M7 and carries power on M7 to M9. The static drop of 2%
is shared as 0.5% in the partition and 1.5% at the top. The partition's grid
uses M5 straps of 0.216 um at 2.16 um and M6 straps of 0.576 um at 5.4 um,
which the placed estimate puts at 0.32% on VDD and 0.30% on VSS.

The top is fed at bump sites on M9 on a 40 um pitch, in three columns and
eleven rows centred on the die (section 14.4), with VDD and VSS
alternating. Each bump is taken as a 16 um pad over the M9 straps of its net.
M8 and M9 carry no signals at the top and are filled with 1.6 um straps at
1 um spacing. M6 straps stand at 2.7 um, and the counter banks sit on a
grid of M5 straps at 1.08 um tied through M7 straps at 2.7 um, because each
bank draws its current through its own small grid at the edge of the die.

8.4 Power
---------

Sign-off measures power on the bench's workload (a descriptor in 127 of
every 128 cycles) with the final netlist, extracted parasitics and the
typical corner, and adds fixed macro figures of 11.0 mW a partition and
4.0 mW at the top. At the top it counts each partition at its own workload
figure. At full load an operation clocks one of the four state banks for
its read, one for its write-back and one rate table, where release 1.0
clocked all ten macro clock pins in every cycle.

Idle power is the project's own measurement, made in the same way without
the fixed figures. A stimulus of its own resets the design, lets the
initialization end and then offers no descriptor and no register access for
20,480 cycles of ``clk`` (160 pacing periods, so that every window holds the
same number of refreshes). Both clocks run at their nominal periods,
``scan_en`` is low, and every other input pin, descriptor data and
``reg_`` pins included, is held at 0. The activity of that window, simulated
on the final netlist, gives the power of each level: one partition alone,
and the whole top with its four partitions. The measurement fails when the
activity annotates less than 95% of the pins.

The partial-load figure comes from the bench's run ``test=idle`` at its own
seed, which despite its name offers descriptors in 30% of the cycles and
writes rates and reads state between them. Its window runs from 500 ns to
the end of the run, on the flat top, and the partition's figure is the
activity of ``u_partition0`` on the partition alone. It has no target and
is reported for comparison.

Gating the ten macro clocks alone would bring a partition's idle power under
its target, so the idle figure does not show the register gates. Their own
target is the share of flops behind a gate on the final layout: at least 95%
at each level, with no flop on the free clock beyond those listed in
section 8.2 (``check-gated-share``).

The targets of release 1.1, against release 1.0 measured in the same way
(run S22, and S21 for full load), are given in the table below with the
figures of release 1.1's final layouts at 833 ps (run S24) and of release
1.2's at 769 ps (run S28). Release 1.2 keeps release 1.1's targets.

===================  ===========  ==================  ============  ============
Figure               Release 1.0  Target              Release 1.1   Release 1.2
===================  ===========  ==================  ============  ============
Idle, partition      38.27 mW     at most 7.65 mW     2.11 mW       2.29 mW
Idle, top            183.16 mW    at most 36.63 mW    10.60 mW      11.47 mW
Partial, partition   39.16 mW     none                6.78 mW       7.48 mW
Partial, top         188.11 mW    none                38.91 mW      42.52 mW
Full load,           51.20 mW     at most 41.0 mW     23.27 mW      24.32 mW
partition
Full load, top       240.09 mW    at most 192.1 mW    117.15 mW     122.58 mW
===================  ===========  ==================  ============  ============

In release 1.0 the macros are 33.07 mW of the partition's 38.27 mW at idle,
since their clock pins are charged on every edge.

9 Port budgets
==============

The port delays of both levels count from the mean clock arrival at the
port registers. Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every
output drives 4 fF at the top (a neighbour's input buffer about 20 um away)
and 3 fF at the partition (one top register about 15 um away). The top's
share of a path that crosses a partition's edge is absolute, so the
partition's budgets are the top's shares and the partition keeps the rest of
the period less the 25 ps setup uncertainty. The table below gives both at
0.769 ns.

=====================================  ==========  ===========  =========================================================
Port                                   Max delay   Partition    Derivation
                                                   keeps
=====================================  ==========  ===========  =========================================================
``desc_*`` in                          320 ps      424 ps       the top's 300 ps plus 20 ps for the top's input buffer
                                                                and the 4 um wire
``res_*`` out, not ``res_valid``       250 ps      494 ps       100 ps skew across the hierarchy, 80 ps wire and buffer,
                                                                40 ps setup and 30 ps margin at the east-strip register
``res_valid`` out                      340 ps      404 ps       100 ps skew, 80 ps wire and buffer, 15 ps for the OR of
                                                                the enable, 60 ps enable setup of the top's result gate
                                                                and 85 ps by which the gate's clock leads its registers
``cfg_*``, ``rst_n`` in                250 ps      494 ps       60 ps clock to output, 90 ps wire and buffer, 100 ps skew
``cfg_rdata`` out                      250 ps      494 ps       as for the inputs
``cfg_ack`` out                        340 ps      404 ps       as ``res_valid``, for the gate of the fan-out's read data
``scan_in``, ``scan_out``, function    450 ps      294 ps       the top's own 250 ps at its north edge and 200 ps of
                                                                buffered wire over up to 430 um of the top
``scan_in``, ``scan_out``, shift       3,200 ps    6,775 ps     30% of the 10 ns shift period at the top's ports, and
                                                                the same 200 ps of wire
=====================================  ==========  ===========  =========================================================

Release 1.1 gave the scan ports 250 ps in function and 3,000 ps in shift,
as for the other ports. The chains reach the top's scan ports on its north
edge, and at 0.769 ns the flat path from partition 2's last scan flop to
``scan_out[23]`` missed by 51.9 ps (section 12.1). The scan budgets hold no
share for the skew across the hierarchy, which the result budgets do. The
top and partition trees differ in mean arrival by less than that skew
(39.2 ps at most), and the flat timing check times the chains from end to
end.

Several clock gates take their enable from a port. In the partition,
``desc_valid`` enables the P0 gates, ``cfg_valid`` the request gate, and
``rst_n`` every gate of a group with a reset value and every macro gate.
These gates stay, since the P0 branch, the configuration request and the
groups with a reset value hold flops that the 95% gated share needs. Their
paths end at the gate's enable inside the
partition and are timed there under the input budgets above, against the
gate's own setup and its earlier clock. At the top, the partition's
``res_valid`` and ``cfg_ack`` enable the gates of the result fields and of
the fan-out's read data, which is why those two outputs get a larger share
of the period, and ``reg_req`` enables the register port's capture gate
within its 2.0 ns budget on ``reg_clk``. The P1 operation gate is enabled by
slot select from registers of P0 and P1 within the partition.

The table below gives the slack at the enables of the partition's gates
that no register a stage ahead drives, over all copies of each gate, in
the final layout of release 1.2 at 0.769 ns (run S28, the flow's
extraction, worst of the slow and fast corners).

===============================  ======  ======================  ===========  ==========
Gate                             Copies  Enable                  Setup        Hold
===============================  ======  ======================  ===========  ==========
P0 header (``u_header_gate``)    2       ``desc_valid``, ready   +191.5 ps    +52.2 ps
P0 fields (``u_field_gate``)     5       ``desc_valid``, ready   +202.6 ps    +39.1 ps
Configuration request            4       ``cfg_valid``           +291.0 ps    +33.6 ps
P1 operation                     5       slot select             +247.3 ps    +82.9 ps
===============================  ======  ======================  ===========  ==========

Minimum delays are 0 everywhere. ``rst_n`` and ``reg_rst_n`` at the top
reach only the reset synchronizers and are bounded to one period of the
clock that samples them, and the crossing paths between ``clk`` and
``reg_clk`` are bounded to one ``clk`` period, with hold not checked
between the asynchronous clocks.

10 Spare cells
==============

Spare gates stand in groups centred on flops, so that every flop of a level
lies within 25 um of a group. The groups are placed after global placement
with their inputs tied low and their flops on ``clk`` itself, never behind a
clock gate, so that a spare flop is a sink of the clock tree from the start
and is clocked in every cycle. A register that a metal-only change builds
from a spare flop is written in a configuration slot, a cycle without a
packet in P0. That does not keep every stage gate closed on its write
edge: a LENGTH write in slot ``m`` changes its flops at edge ``m + 1``, the
edge at which the P2 gate opens for the packet of slot ``m - 1``. The
``fcs`` bit of revision A1 is read at P1, whose gate is closed at that
edge, but the ``packets`` bit of revision A2 is read at P2, so its hold
path from the free-clock flop into the gated P2 leaf is timed and met at
the fast corner (section 13.3). The table below gives the
content of a group at each level and the share of the level's cell area
that the groups take on the final layouts of release 1.2 (run S28) and, for
the smaller top, release 1.4 (run S33).

==========  =====================================================  ========  ======
Level       Group                                                  Groups    Share
==========  =====================================================  ========  ======
Partition   2 NAND2, 2 NOR2, AND2, OR2, XOR2, 2 AO22, AOI22,       15        2.07%
            OAI22, 2 INV, BUF, 2 SDFH, TIEHI, TIELO
Top, 1.2    NAND2, NOR2, AND2, OR2, XOR2, AO22, AOI22, 2 INV,      21        2.16%
            BUF, 2 SDFH, TIEHI, TIELO
Top, 1.4    the same                                               18        1.82%
==========  =====================================================  ========  ======

In each partition group one of the two NAND2, NOR2, AO22 and INV cells and
the OR2 are SLVT, and the rest RVT. A patch gate takes an SLVT spare unless
an RVT one of its kind stands 10 um nearer. The LENGTH flop's write and
hold gates and the tie-high sources ask for RVT ones, since the flop's
shortest hold path runs through them, but take an SLVT one where no RVT one
stands within those 10 um. The groups hold no SLVT XOR2 or AND2.

The top's strips are narrow, so the reach sets the count of its groups,
and its groups hold one gate of each kind: enough for a register read-back
term, a counter bit or a fan-out repair. The partition's groups hold what
the two changes of revision A1 need from the groups around the wire-byte P1
register, the configuration decode and the P5 threshold registers, as the
table below gives for the final layout of revision A0 of release 1.2 (run
S28, the patch's own report).

==================  ===================================================  ======
Change              Spare cells                                          Count
==================  ===================================================  ======
Overdraw rule       7 INV, 2 AO22                                        9
FCS removal         SDFH, 2 XOR2, 5 NOR2, 4 NAND2, 3 OR2, 3 AND2,        20
                    INV, AO22
Tie-high inputs     NAND2, NOR2, OAI22 with all inputs on the groups'    3
                    tie-low nets
==================  ===================================================  ======

17 of the 32 are SLVT: both sign-bit AO22 gates, five of the seven
inverters of the overdraw rule, the CONTROL select, the read-back gates
and the borrow and bit-2 gates of the length adjustment. The two XOR2 gates
of the adjustment, its zero NOR2, the LENGTH write and hold gates but the
OR2 and the register-write NOR2, and the three tie-high sources are RVT.
The patch moves 199 pins, 74 of them to a tie. A spare TIEHI has no net in
A0, so a netlist of A0 leaves it out. Inverting spare gates whose inputs
all sit on the tie-low nets give the patch's constant ones instead, one
within 10 um of each pin that needs it. Release 1.1's patch used 45 spares
(4, 20 and 21), and release 1.0's 37.

11 Revision A1
==============

11.1 Changes
------------

Revision A1 makes two changes by a metal-only patch on the final layout of
revision A0. No cell is added, moved, resized or removed, and only spare
cells are connected. The top needs no change of its own, since it passes
partition addresses through, so its A1 is A0's top layout with A1's
partition in place.

- Overdraw rule. A packet conforms while its credited bucket is at least
  zero, and the debit may take the bucket down to ``-B256``. A packet is
  red if ``tp' < 0``, else yellow if ``tc' < 0``, else green, with the
  debits of section 3.4. Review case SR-1 (``b`` of 50 bytes, ``D = 0``,
  ``B = 84``, burst 1,000) then passes and stores -34 bytes.
- FCS removal. Bit 0 of LENGTH (0x0411), reset 0, removes 4 bytes from the
  wire bytes of every frame of the partition:
  ``B = max(0, length + gap[port] + vlan_adjust + pppoe_adjust - 4 * fcs)``.
  The bit reads back as written and the other bits read zero. A LENGTH
  write governs the frames of later slots, as a PORT write does.

Since every meter is zero after the initialization phase, the first frame
on a meter that has no rates is green in revision A1 and leaves the bucket
negative, where A0 marks it red. A meter held at rate 0 therefore passes
one frame of up to 16,458 bytes before it turns red.

11.2 Patch of the loop
----------------------

The patch is written by ``eco/partition_patch.py`` from A0's final netlist
and the synthesized patched RTL. It names no net of synthesis: every net it
needs is found by its function, by simulating both netlists with the same
register states, and of the nets that carry one value it takes the one with
the fewest gates behind it and then the fewest loads.

In paths F1 and F2 the threshold ``T`` becomes ``-D`` and the cover flag
becomes 1, as section 3.7 provides. The four threshold registers keep
their subtractors, whose bytes inputs read zero. 138 input pins of those
subtractors move to tie cells or to existing nets that carry the same
value with the bytes at zero, and a spare inverter gives a value that
exists only inverted. The two cover flags are tied to 1 wherever the logic
reads them.

In path S the compare ``c >= B256`` becomes ``c >= 0``. A0 already forms
the compare with the bytes at zero as a net, so a move of the compare's
loads serves. A debit can now leave a bucket
negative, so bit 23 of each debited bucket returns, which A0's logic had
dropped as never set. One AO22 for each bucket adds it to the register's
input, from existing nets whose AND is the debit that keeps the sign, with
one AND2 where the committed bucket needs three of them.

11.3 Patch of the LENGTH bit
----------------------------

The CONTROL decode ignores address bit 0, through the one input that
address bit 0 reaches tied to the level that passes it, and bit 0 of the
captured meter field then tells CONTROL (0) from LENGTH (1). The CONTROL
select now also feeds the enable of the ``tick_cycles`` gate. An OR2 gives the CONTROL select to the loads of the old
decode, a NOR2 forms the LENGTH select and an AND2 its write. The spare
flop holds the bit, with its next value ``reset ? 0 : write ? wdata[0] :
fcs`` from NAND2 and OR2 gates and an AND2 with the partition's reset. It
joins a scan chain between the two nearest chained flops that are on the
free clock like itself (ahead of ``p2_packet`` in this layout), and hangs on
the ungated clock leaf that it has been on since placement, so the clock
tree is unchanged. Buffers on scan links stay where they are when the
patch moves a register's loads. The read-back adds one term, ``register read & LENGTH & ~PORT
& fcs``, to bit 0 of the read data register, with the PORT select first as
in the read multiplexer. The multiplexer ends on an inverter at that
register's input, its slowest path, so a NAND of the inverter's input and
the term's complement takes the inverter's place beside it, and the
inverter is tied off.

The adjustment of the P1 register becomes ``vlan_adjust + pppoe_adjust -
fcs`` in units of 4 bytes. Bits 0 and 1 of the sum arrive last, so each
passes two gates at most: ``d0 = s0 ^ f``, ``d1 = s1 ^ (f & ~s0)``. The
sum lies between -3 and 3, so ``d2 = s2 | (f & ~s0 & ~s1)``, one AO22 after
a NOR2. The clamp at zero, built in A0, is now reached.

11.4 Timing and verification
----------------------------

The patch lengthens the paths into the three adjustment registers by two
gates, into ``cfg_rdata[0]`` by the read-back NAND, and into bit 23 of the
path-S buckets by one AO22. Revision A0 keeps, at every register that the
patch of release 1.1 slowed, that loss plus 15 ps (section 12.3), and the
patch takes SLVT spares for the gates on these path ends. The patch is
generated and timed on every candidate layout of A0, and an A0 layout is
final only when A1 on it keeps at least 10 ps of setup and hold in the
flow's extraction. The clock tree, its insertion and skew are those of A0.
The patch is simulated against the synthesized patched RTL before it is
written, and sign-off and the equivalence checker prove the patched
layout's netlist equal to that RTL register by register. The equivalence
checker starts from the reset, since A1's netlist keeps the two cover-flag
registers that the patched RTL no longer reads.
The stream of A1 equals A0's on every layer below M1.

12 Speed grade of 1.3 GHz
=========================

Release 1.2 closes the same design at 1.3 GHz, with ``clk`` at 0.769 ns in
function, at both levels and in both revisions. Function at the pins, the
latency of 9 cycles, the macros, outline and pins, and every other target
are those of release 1.1. The bench runs at 0.769 ns, where its throughput
of 127 descriptors in 128 cycles is 1,290 Mpps against the target of at
least 1,289 Mpps.

12.1 Release 1.1 at 0.769 ns
----------------------------

A path uses the period less its slack, so release 1.1's layouts fall short
at 0.769 ns by 64 ps less their slack at 0.833 ns. The table below gives
that estimate and the slack that sign-off's timing gives the final layouts
of release 1.1 (run S24) under the constraints at 0.769 ns (run S26), with
the worst endpoint of each level.

==================  ==========  ==========  ==========  ==========================================================
Level               At 0.833    Estimate    Measured    Worst endpoint at 0.769 ns
==================  ==========  ==========  ==========  ==========================================================
Partition, A0       +45.0 ps    -19 ps      -19.0 ps    ``p5_full_tc[16]`` from ``p4_hit`` (path S in P5), then
                                                        ``p4_committed_credit[22]`` (product sum in P4)
Partition, A1       +20.9 ps    -43 ps      -43.1 ps    ``adjust_p1[2]``, the patched length adjustment
Top                 +57.3 ps    -7 ps       -6.7 ps     ``sum3[63]`` of a byte counter, the forwarded add
Flat                +12.1 ps    -52 ps      -51.9 ps    ``scan_out[23]`` from partition 2's chain 7, in function
Loop P6             --          --          -1.2 ps     ``loop_tc[18]`` from ``history_tc[8]``
==================  ==========  ==========  ==========  ==========================================================

The flat path is a scan chain in function. The chain's last flop in the
partition drives ``scan_out[7]`` through X1 cells, since the partition gave
it 250 ps outside and the path kept 200 ps of slack against that, and the
top carries it 320 um to its scan port on the north edge. The farthest
chain, partition 3's chain 7, runs 430 um.

12.2 Where the time comes from
------------------------------

No stage is added. The interface and the held bench fix the latency at 9
cycles and the reset edges, and the outline leaves the partition about
25 um2 of cell area at 53% starting utilization, less than one stage
(section 12.4). The plan's levers were taken in its order, each only as far
as the paths called for it:

- Logic moved between stages P1 to P5. Not needed. Synthesized for
  0.769 ns, the partition's arithmetic stages meet the period with the same
  stage boundaries. Synthesis aims 3% beyond the derates in the partition,
  where release 1.1 aimed 5%: at 5% the cells grew from 1,255.4 to
  1,264.8 um2 and the derived core by four sites, past the outline that is
  kept. At 3% they take 1,235.0 um2.
- SLVT cells. Synthesis and repair at the new period give the partition
  28.6% SLVT cells on the final layout (11.5% in release 1.1) and the top
  6.8% (8.2%), within the 35% share.
- The loop. It stays one cycle, with the look-ahead of section 3.7 and its
  enable from the P5 valid register. Synthesized and repaired at the new
  period it keeps +59.8 ps in sign-off (``loop_tc[11]``, run S28), so
  neither further look-ahead nor a redundant bucket is used.
- Sizing after placement: repair at the clock tree and at global route, at
  the new period.

The top's forwarded add was the top's worst path at 0.769 ns in release
1.1, since the top had been synthesized for 0.833 ns. Synthesized for
0.769 ns, it keeps +27.6 ps in sign-off on the final layout (``sum3[56]``,
run S28), where it is again the top's worst path, and +74.4 ps on the
candidate layout before it. It is not split, so the counters' function and
order are those of release 1.1. Its margin is the top's thinnest.

The flat path is mended at its cause: the partition gives its scan ports
450 ps outside in function (section 9), and repair then drives
``scan_out[7]`` at the speed that the top's wire needs.

The slacks that result on the final layouts of release 1.2 are given with
its sign-off run in the run records.

12.3 Margins of revision A1
---------------------------

Revision A1's patch adds gates at the ends of paths, so its loss at an
endpoint is absolute. The loss is A0's setup slack less A1's at the same
endpoint in release 1.1's sign-off (run S24). 640 registers, clock gates and
memories lose 1 ps or more. The table below gives the ten largest losses and
those at the two path-S sign bits.

===========================  ==========  ==========  ==========
Endpoint                     A0 slack    A1 slack    Loss
===========================  ==========  ==========  ==========
``adjust_p1[2]``             +160.7 ps   +20.9 ps    139.8 ps
``adjust_p1[0]``             +214.0 ps   +111.9 ps   102.1 ps
``cfg_rdata[0]``             +124.0 ps   +24.1 ps    99.9 ps
``p2_packet`` (scan input)   +668.9 ps   +574.0 ps   94.9 ps
``adjust_p1[1]``             +158.3 ps   +65.0 ps    93.3 ps
``cfg_rdata[4]``             +142.1 ps   +70.4 ps    71.6 ps
``cfg_rdata[3]``             +137.6 ps   +72.5 ps    65.1 ps
``cfg_rdata[8]``             +150.7 ps   +92.0 ps    58.7 ps
``request_data[4]`` (scan)   +662.6 ps   +605.5 ps   57.2 ps
``cfg_rdata[1]``             +165.8 ps   +109.7 ps   56.2 ps
``p5_full_tc[23]``           +64.6 ps    +29.7 ps    35.0 ps
``p5_full_tp[23]``           +83.2 ps    +59.1 ps    24.1 ps
===========================  ==========  ==========  ==========

A0 keeps each endpoint's loss plus 15 ps. The layout flow sets that margin
as extra setup uncertainty on the clock pins of those cells during repair
behind the clock tree and on global routes, from a table generated from the
two runs, and sign-off reads the constraints without it. The partition's
repair swaps no pins and rebuilds no logic cones, since the patch finds the
nets that it moves by their function. On the first trial layout at
0.769 ns, without these margins, A1 missed setup by 8.4 ps in the flow's
extraction at ``p5_full_tp[23]``, where the patch's RVT AO22 took 51 ps
(run F5). The own check ``check-a1-margins`` reads the final layouts' sign-off
lists against the table, and A1's own timing report for the 10 ps in the
flow's extraction.

12.4 What is kept
-----------------

The outline and pins are release 1.1's. The floorplan keeps release 1.1's
core of 350 rows of 1,456 sites and reports the outline that 53% would
derive beside it (section 7.1). At 53% that core holds 3,937.9 um2 of cells,
scan growth and macros, and release 1.2 places 3,913.3 um2, a starting
utilization of 52.67% with 24.6 um2 to spare. One more stage at P4's width
with one more window entry would add about 115 um2 (an 8,030 um2 partition).
The in-flight window stays 6 cycles. Forwarding credits a forwarded source
by tick parity, which is exact while two operations in the window are at
most one tick apart. At the shortest tick of 8 cycles that holds for a
window of up to 8 cycles, so one added stage would keep it and three would
break it.

Insertion, skew, clock-path slew and the port-register window are absolute
limits, so they take a larger share of the shorter period. The port
registers stay within 30 ps of the mean, inside the 38.45 ps (5% of
0.769 ns) that sign-off allows. Dynamic power grows with the clock, within
release 1.1's targets (section 8.4). The sweep bound and the timestamp wrap
are counted in cycles and do not change.

13 Revision A2: packet mode
===========================

Release 1.3 adds revision A2 to release 1.2. A2 lets a partition meter
frames instead of bytes, as carriers do for control and signalling
traffic, and makes the change in metal only on the final layout of
revision A1. Revisions A0 and A1 of release 1.2 are its base: their RTL,
scripts, settings and layouts stay as they are, and make rebuilds them
unchanged. Nothing in A0 was prepared for this change, so A2 fits the
spares and the slack that release 1.2 left. Every limit and target of
release 1.2 holds in A2 at 0.769 ns.

13.1 Function
-------------

Bit 1 of LENGTH (0x0411), ``packets``, resets to 0 and reads back as
written beside ``fcs`` (bit 0). The other bits read zero.

- While ``packets`` is 1, every packet of the partition costs a fixed
  ``B = 64``, whatever its length, gap, tags and ``fcs``, so that
  ``B256 = 16,384``. While it is 0, ``B`` is revision A1's (section 11.1).
- Operations other than packets (sweep refreshes, register accesses,
  empty slots) still carry zero bytes.
- ``B`` is both what the meter debits and what the result's bytes carry.
  The result of a packet in packet mode carries ``res_bytes`` = 64, and
  the group's byte counters add 64 for each such frame. A counter that
  spans a mode change holds a sum of wire bytes and frame units, and
  software that needs one unit clears the counters when it changes the
  mode.
- Marking and debit are A1's (the overdraw rule) with ``B = 64``.

**Where the bit is read.** The bit is read where the P2 bytes register
loads, the clamp at zero of section 3.1, one stage after ``fcs``, which is
read where the P1 adjustment loads. For a descriptor sampled at the west
pins at edge ``n``, ``fcs`` is read at edge ``n + 1`` and ``packets`` at
edge ``n + 2``. Edges are counted here as slots are (section 3.5), so slot
``m`` is that of the descriptor sampled at edge ``m``. A LENGTH write in
configuration slot ``m`` reaches both flops at edge ``m + 1``. The packet of slot ``m - 1`` therefore takes both
old values (``fcs`` at edge ``m``, ``packets`` at edge ``m + 1``, just
before the flops change), and the packet of slot ``m + 1`` takes both new
values (edges ``m + 2`` and ``m + 3``). A LENGTH write in slot ``m``
governs exactly the packets of slots after ``m``, both bits together, as
a PORT write does. Read at the P3 packet gate instead, the bit
would take its value of edge ``n + 3``, so the packet of slot ``m - 1``,
ordered ahead of the write, would already see the new ``packets`` with the
old ``fcs`` (review case PM-1). A copy of the bit delayed by one register
is not such a fault: read at edge ``n + 2``, it holds the value of edge
``n + 1``, which is ``fcs``'s timing and keeps the rule.

With ``packets`` at 0, A2 equals A1 at every pin in function. One scan
chain of each partition holds one flop more than in A1 (section 13.3).
LENGTH's other bits must be written as zero: software written for A1
that writes bit 1 as one turns packet mode on in A2.

A change of ``packets`` rescales nothing. RATE words, bursts and the
stored buckets are read in the new unit from the first packet after the
write, so a ``cir`` of 3,938 set for 10 Gb/s at a tick of 16 cycles meters
19.5 million frames a second in packet mode, and a ``cbs`` of 1,500 bytes
passes 24 frames. Software that changes the mode writes the RATE and
STATE words of the partition's meters anew.

13.2 Rates and bursts in frames
-------------------------------

Rates stay in 1/256 unit per tick and bursts in units. In packet mode a
frame is 64 units, so a ``cir`` of 16,384 is one frame a tick and a
``cbs`` counts 64 units a frame. A rate of ``R`` frames a second takes

``cir = round(R * 16384 * tick_cycles / f_clk)``

and likewise ``pir``. At 1.3 GHz the step of one unit of ``cir`` is 310
frames a second with ``tick_cycles`` at 256 and 4,959 with it at 16 (4,961
at the part's 1,300.4 MHz of the bench). The table below gives settings at
1.3 GHz.

===================  ==============================  ==============================
Frames a second      ``cir``, ``tick_cycles`` = 16   ``cir``, ``tick_cycles`` = 256
===================  ==============================  ==============================
1,000                0 (step 4,959)                  3 (930 metered)
10,000               2 (9,918 metered)               32 (9,918 metered)
100,000              20 (99,182 metered)             323 (100,112 metered)
1,000,000            202 (1,001,740 metered)         3,226 (999,880 metered)
10,000,000           2,016 (9,997,559 metered)       32,264 (10,000,038 metered)
100,000,000          20,165 (100,000,381 metered)    above the field (at most 20.3 M)
===================  ==============================  ==============================

Under A1's overdraw rule a frame conforms while its credited bucket is at
least zero, and its debit may take the bucket down to -64. At rate 0 with a
full bucket, a burst of ``bs`` bytes in units therefore passes
``floor(bs / 64) + 1`` frames: a burst of ``N`` frames takes
``cbs = 64 x (N - 1)`` (likewise ``pbs``), a burst of 0 passes one frame,
64 passes two, and the largest, 32,767, passes 512, the 512th seeing 63
and leaving -1 (review case PM-2). Bursts above 32,767 are taken as 32,767
(section 2.2), so 512 frames is the longest burst.

**Why 64.** A constant cost changes no width and no adder. With cost 1,
the step at the longest tick would be 19,836 frames a second, too coarse
for control traffic. With cost 256, bursts would end at 128 frames. 64
gives a step of 310 frames a second and bursts of up to 512 frames. And
``B = 64`` sets one bit of the P2 bytes register and clears the others,
so that the patch acts where the datapath already clears every bit of
``B`` under one condition, the clamp at zero, with a few gates rather
than one for each bit.

13.3 Patch
----------

A2 is made by a metal-only patch on A1's final partition database, in the
same way as A1 (section 11). No cell is added, moved, resized or removed,
only spare cells are connected, and every layer below M1 equals A0's. The
patch is written by ``eco/partition_patch_a2.py`` from A1's final netlist
and the synthesized RTL patched for A1 and A2, and, as A1's, names no net
of synthesis: it finds A1's LENGTH write and read select by their values,
and the nets that carry the clamp's condition by forcing them. On the
final layout of release 1.2 it connects 14 spare cells and moves 15 pins,
one of them to a tie, as listed below (run F10).

- The flop. A spare scan flop holds ``packets`` on the free clock leaf that
  it was placed on, with the next value ``reset ? 0 : write ? wdata[1] :
  packets`` from A1's LENGTH write, through an OR2, two NAND2 and an AND2
  as A1's LENGTH flop. It stays on the clock leaf that it was placed on,
  so the clock tree is A1's, and it joins a scan chain between the two
  nearest chained flops that are on the free clock like itself (ahead of
  ``tick_count[4]``), so that chain is one flop longer.
- Read-back. Bit 1 of the read data register gains the term ``register
  read & LENGTH & ~PORT & packets`` from A1's read select. As for bit 0, an
  OR2 forms the term's complement, and a NAND2 of the read multiplexer's
  last input and that complement takes the place of the multiplexer's last
  inverter, which is tied off.
- The clamp. In A1 the P2 bytes register loads ``total[15] ? 0 :
  total[14:0]``, and the sign reaches bits 0 to 12 through one net that six
  gates read: the inverter that forms the keep condition of eight bits and
  the NOR2 gates of five. An OR2 puts ``packets`` onto that net at its six
  loads, so that all 13 bits clear in packet mode. Bits 13 and 14 take the
  sign merged in their adder logic, so each is cleared by an AND2 on an
  early net of the length register's top bits, off the sign's path.
- Bit 6. Two NAND2 gates take the place of bit 6's AND2, giving
  ``(keep & sum) | packets``, and read the keep condition from an inverter
  of the clamp's net ahead of the OR2, so that bit 6's path passes no gate
  of the clamp. An inverter gives ``packets`` from the flop's inverted
  output for the OR2.

The sign is the clamp's condition and the latest net of the P2 adder, so
the OR2 on it lengthens the paths into bits 0 to 12 of the P2 bytes
register, where release 1.2 left 95 to 130 ps in sign-off. A gate of the
patch takes an SLVT spare unless an RVT one stands 10 um nearer, and the
groups hold no RVT OR2 and no SLVT AND2. The flop's write gates and the
inverter of ``packets`` ask for RVT spares, and the write OR2 is SLVT, the
only kind. The bit can change on the edge at which the P2 gate opens for
the packet of slot ``m - 1``, so the hold path from the free-clock flop
into the gated P2 leaf is timed at the fast corner, where its shortest
path passes one SLVT NAND2 into bit 6 and the capture clock arrives about
14 ps after the flop's, through the P2 gate (section 10 is corrected for
this bit).

The table below gives the slack of the endpoints that the patch changes,
in sign-off of A1 (run S28) and of A2 (run S31): setup at the slow corner
and hold at the fast one, each on the worst path into the endpoint, for
six of the 15 bits of the P2 bytes register (the others follow bits 0 and
3, or 13 and 14). It is written by ``eco/endpoint_table.py``. A1's LENGTH
write now drives two more loads, so A1's LENGTH flop loses 37 ps.

========================================  ==========  ==========  ==========  ==========  ==========  ==========
Endpoint                                  Setup       Setup       Change      Hold        Hold        Change    
                                          before      after                   before      after                 
========================================  ==========  ==========  ==========  ==========  ==========  ==========
``packets`` flop D                        --          +260.8      --          --          +28.8       --        
``fcs`` flop D                            +328.4      +291.5      -36.8       +16.8       +21.0       +4.2      
``u_control.cfg_rdata[1]/D``              +117.8      +90.6       -27.1       +57.7       +69.6       +11.9     
``u_control.tick_count[4]/SI``            +619.2      +463.5      -155.7      +24.4       +76.2       +51.9     
``u_wire_bytes.bytes[0]/D``               +97.9       +45.5       -52.4       +24.4       +24.4       +0.1      
``u_wire_bytes.bytes[10]/D``              +126.2      +73.8       -52.4       +48.3       +52.0       +3.6      
``u_wire_bytes.bytes[13]/D``              +85.3       +84.4       -0.9        +44.5       +44.8       +0.4      
``u_wire_bytes.bytes[14]/D``              +113.7      +112.8      -0.9        +42.4       +47.5       +5.1      
``u_wire_bytes.bytes[3]/D``               +95.9       +42.7       -53.3       +42.5       +42.5       +0.1      
``u_wire_bytes.bytes[6]/D``               +96.4       +54.5       -41.8       +52.5       +64.1       +11.6     
========================================  ==========  ==========  ==========  ==========  ==========  ==========

The partition's gated share counts the two spare flops that the patches
connect as free-clock flops: 2,009 of 2,062 flops are behind a gate
(97.4%), and 53 are on the free clock, the 51 of section 8.2 and the two
LENGTH flops.

13.4 Timing and verification
----------------------------

The patch is simulated against the synthesized A2 RTL before it is
written. Sign-off and the equivalence checker prove A2's final netlist
equal to the RTL patched by A1's and A2's patches, the latter from the
reset as for A1. The bench is release 1.0's held bench with A1's patch
and a patch of A2's own, whose tests are written from this specification
by another author than the patches'. Scan shift through every chain, the
four-state run, flat timing, the base-layer comparison and every own check
run on A2 as on A1.

13.5 Spare budget
-----------------

A late change starts from the spares that the earlier ones left. The
table below gives the partition's free spares by kind and threshold
voltage in the final netlists of revisions A0, A1 and A2 of release 1.2
and 1.3, as ``eco/spare_budget.py`` counts them (``make spare-budget``).
Tie cells are left out. The top of release 1.3 had 21 groups (21 each of
NAND2, NOR2, AND2, OR2, XOR2, AO22, AOI22 and BUF, 42 INV and 42 SDFH, all
RVT, with a TIEHI and a TIELO beside them in each group), and release 1.4's
has 18 (section 14.6). Neither revision connects any of them.

============  ==========  ==========  ==========
Kind          Free, A0    Free, A1    Free, A2  
============  ==========  ==========  ==========
AND2 RVT      15 of 15    12 of 15    9 of 15   
AO22 RVT      15 of 15    15 of 15    15 of 15  
AO22 SLVT     15 of 15    12 of 15    12 of 15  
AOI22 RVT     15 of 15    15 of 15    15 of 15  
BUF RVT       15 of 15    15 of 15    15 of 15  
INV RVT       15 of 15    13 of 15    12 of 15  
INV SLVT      15 of 15    9 of 15     8 of 15   
NAND2 RVT     15 of 15    12 of 15    10 of 15  
NAND2 SLVT    15 of 15    13 of 15    10 of 15  
NOR2 RVT      15 of 15    12 of 15    12 of 15  
NOR2 SLVT     15 of 15    12 of 15    12 of 15  
OAI22 RVT     15 of 15    14 of 15    14 of 15  
OR2 SLVT      15 of 15    12 of 15    9 of 15   
SDFH RVT      30 of 30    29 of 30    28 of 30  
XOR2 RVT      15 of 15    13 of 15    13 of 15  
All           240 of 240  208 of 240  194 of 240
============  ==========  ==========  ==========

The table below gives, for each of the partition's 15 groups, the kinds
that have no free spare left after A2. A change near the configuration
decode and the read data (groups 4, 5 and 7, at the north of the core
around x = 27 to 64 um, y = 60 to 70 um) finds no AND2, NAND2 or OR2 there
and must reach groups 2, 8, 10 or 11, 15 to 30 um away. The south half
(groups 9 and 12 to 14) and the west edge (groups 0, 1 and 3) are untouched.

=====  ================  ==============================
Group  Centre (um)       Kinds used up
=====  ================  ==============================
0      1.6, 53.5         none
1      1.4, 35.3         none
2      27.2, 90.0        AND2, OR2
3      5.6, 81.8         none
4      42.8, 66.8        AND2, NAND2, NOR2, OAI22, OR2, XOR2
5      64.4, 59.7        AND2, NAND2, NOR2, OR2
6      75.0, 44.2        INV
7      27.3, 70.4        AND2, INV, NAND2, NOR2, OR2, SDFH, XOR2
8      21.9, 50.3        AND2, OR2
9      51.7, 31.0        none
10     50.6, 48.0        INV, NAND2, OR2
11     68.3, 75.9        AND2
12     27.3, 30.9        none
13     68.1, 29.5        none
14     39.2, 19.8        none
=====  ================  ==============================

14 Release 1.4: top outline
===========================

Release 1.4 lays the top level out again in an outline of at most
46,000 um2, 18.5% below release 1.3's 56,449.5 um2, for a chip floorplan
that gives the meter less area. The four partitions are release 1.3's hard
blocks: their RTL, netlists, layouts, views and sign-off configurations
stay as they are, and make rebuilds the final DEF of each partition revision
(A0, A1 and A2) with the SHA-256 of run S31. ``make check-rebuilt`` holds
all six final layouts of release 1.4, partitions and tops, to the digests
of run S33, whose partition rows are S31's. The top's RTL and synthesized netlist do not change either. Every limit and
target of release 1.3 holds at 0.769 ns in all three revisions.

14.1 What the strips hold
-------------------------

Release 1.3's outline was set by fixed strips. Its top core was 55,209 um2,
of which the partitions took 31,234 um2, while the top's own cells
(1,796 um2) and its four counter banks (936 um2) filled 11.4% of the rest.
The table below gives the cell area of the top's first synthesis by the
strip in which release 1.3's final layout placed each cell, and the cell
area of that final layout in the same strip, with scan, repair, the clock
trees and the spares. A partition's band reaches to the middle of the
channels beside it. The first synthesis holds 986.4 um2, of which 2.1 um2
are cells that release 1.3's repair removed.

=========================  ===============  =================  ======
Strip                      First synthesis  Release 1.3 final  Growth
=========================  ===============  =================  ======
North strip                103.6 um2        207.3 um2          2.00
East band, partition 0     211.4 um2        374.4 um2          1.77
East band, partition 1     236.6 um2        409.4 um2          1.73
East band, partition 2     229.0 um2        400.5 um2          1.75
East band, partition 3     203.8 um2        321.1 um2          1.58
West buffer column         none             82.8 um2
=========================  ===============  =================  ======

The north strip holds the register port, its synchronizers, the access
control, the root of the fan-out and the ``reg_clk`` tree. Each east band
holds its group's counter unit, result registers and fan-out stage, beside
the group's 8.36 x 28 um counter bank. The west column holds the input
buffers of the descriptor pins.

14.2 Outline
------------

The partition column, the west gap of 4.32 um (1.08 um margin, one column
of buffer rows and a 1.08 um halo), the south margin of 4.32 um and the
1.08 um core margin stay. Each other dimension follows from what it holds,
as ``flow/top/floorplan.tcl`` derives it, with a strip density of 30% for
the placed cells.

* A channel between two partitions holds no logic and no signal that runs
  along it, since descriptors enter from the west and results leave to the
  east. It holds a halo of 1.08 um on each side and one whole VDD and VSS
  pair of the top's M6 straps wherever the pattern falls, which takes one
  pitch of the pair (2.7 um) and one strap width (0.288 um). The 5.148 um
  round up to 5.40 um, a whole number of row pairs.
* The east channel is one halo, so the partitions' east pins face the
  strip's rows.
* A band of the east strip is 102.06 um tall (a partition and a channel).
  Its rows take the worst band's 409.3 um2 (236.6 um2 synthesized, grown
  1.73 times) at 30% density beside the bank and its halo
  ((8.36 + 1.08) x (28 + 2.16) = 284.7 um2), which is 16.16 um, or 16.20 um
  in whole sites.
* The north strip's rows take its 207.2 um2 (103.6 um2 grown 2.00 times) at
  30% density over the core's width of 101.3 um, 6.82 um or 26 rows of
  7.02 um. They start on the first row boundary above one halo over
  ``u_partition0``, 0.258 um above the halo.

The table below compares the two outlines.

===============================  ====================  ====================
Item                             Release 1.3           Release 1.4
===============================  ====================  ====================
Channels between partitions      10 um                 5.40 um
East channel                     10 um                 1.08 um
East strip with core margin      30 um                 17.28 um
North strip with core margin     30 um                 9.438 um
Column height                    416.64 um             402.84 um
Die                              125.118 x 451.170 um  103.464 x 416.610 um
Die area                         56,449.5 um2          43,104.1 um2
Rows and sites                   1,663 and 2,277       1,535 and 1,876
===============================  ====================  ====================

The die is 6.3% under the goal of 46,000 um2. Partition origins stay on the
M4 pitch of 0.048 um, which leaves channels of 5.388 to 5.436 um and puts
the column's top at 407.172 um. The grid's straps are those of release 1.3
(section 8.3), and every channel holds one pair of M6 straps outside the
partitions' macro grid.

The pins set no dimension. The 1,136 descriptor pins stay on the west edge
level with the partition pins that they feed. Each group's 32 result pins
stand on the east edge level with its partition and below its bank, in
62.7 um, about 2 um a pin. The 230 pins of the register port and scan take
the north edge from 4 um inside each corner, 0.42 um a pin on M5. Each
register port pin meets a register in the north strip. The scan data pins
run to the ends of their chains, in the partitions (64 pins) and in the
strips, and ``scan_en`` to its buffer tree.

The table below gives each strip's placed density in the final layout
(run S33): the cell area over the row area, where rows stop at each bank's
halo. A band here reaches from its partition's south edge to the south
edge of the partition above.

=========================  =========  =========
Strip                      Cells      Density
=========================  =========  =========
North strip                212.9 um2  29.1%
East band, partition 0     379.6 um2  29.5%
East band, partition 1     409.0 um2  29.7%
East band, partition 2     431.0 um2  31.3%
East band, partition 3     310.2 um2  21.7%
West buffer column         82.8 um2   9.4%
=========================  =========  =========

The band of partition 2 holds 5% more than the worst band of release 1.3
that sized the strip, and stays within a point and a half of the 30% aimed
at. The first global route of the top used 11.8% of its tracks, 22.8% of
M3 at most, and overflowed on no edge after its own iterations. After
repair, three gcell edges stand above the adjusted capacity, all with free
tracks, and the detailed route ends with no violation (run S33).

14.3 Clock trunk
----------------

``clk`` and ``rst_n`` stand on the east edge at the partition column's
mid-height, opposite the channel between ``u_partition1`` and
``u_partition2``, where no counter bank stands. The column runs from
y = 4.32 to 407.172 um, so its middle is at 205.746 um, and ``clk`` is
0.5 um above it and ``rst_n`` 0.5 um below. The die's mid-height would
stand 2.6 um north of the column's. The trunk runs west from the pin to a
column of trunk buffers 1 um inside the east strip's west edge, and north
and south from there to each partition's clock pin, which stands on the
partition's east edge 49.356 um above its origin, 18.4 um west of the die
edge. The table below gives each branch from the pin, its north or south
reach and the 18.4 um across.

=================  =============  ==============  ==============
Partition          Clock pin y    Release 1.3     Release 1.4
=================  =============  ==============  ==============
``u_partition0``   359.868 um     187.6 um        172.0 um
``u_partition1``   257.820 um     81.0 um         70.0 um
``u_partition2``   155.724 um     105.8 um        68.9 um
``u_partition3``   53.676 um      212.5 um        171.0 um
=================  =============  ==============  ==============

The north and south reaches are 153.6 and 152.6 um, against 147.6 and
172.4 um in release 1.3. The top's own registers are balanced to the
partitions' mean arrival as before. The flat hold from each group's
descriptor pins into its partition's input register depends on the trunk's
arrival at that partition, so ``check-flat-timing`` reads it for each
partition. Since the partitions are frozen, a hold fix there is made in the
west buffer column or by the trunk's balance, never inside a partition.

14.4 Bump sites
---------------

The bumps stay on a 40 um pitch, in three columns at x = 11.73, 51.73 and
91.73 um and eleven rows from y = 8.31 um, centred on the die, with VDD and
VSS alternating along rows and columns. Every pad lies inside the die.
Every point of the die lies within 20 um in x of a column and within 20 um
in y of a row, and within 28.0 um of a bump, but the nearest bump of one net
can stand up to 41.5 um (VDD) or 49.7 um (VSS) away, as with release 1.3's
pattern. Each 16 um pad lands on the M9 straps of its net that lie wholly
under it, given to sign-off as three points a strap, 5 um apart.
The 33 sites (17 VDD, 16 VSS) count from the die's origin.
``make bump-sites`` writes them from the grid into
``signoff/meter_top.bumps.toml``, which the three top revisions include,
and ``check-bump-sites`` fails if that file and the grid disagree. The top
keeps its 1.5% share of the static drop.

14.5 Scan enable
----------------

``scan_en`` is held constant in both modes, so timing repair does not time
its tree, and one trial layout of release 1.2 left 77 of its pins at up to
344 ps against the kit's limit of 320 ps. A flow step of its own
(``flow/scan_enable.tcl``) buffers the top's ``scan_en`` tree to 240 ps at
the slow corner, 80 ps inside the limit. It runs in the placement stage
after the electrical repair, ahead of the clock tree, and in the route
stage after repair on global routes, ahead of the detailed route, and it
fails its stage if a pin stays over the target. It repairs only the nets
of that tree, with every other net held, so it never buffers the scan data
inputs. Hold repair buffers the flops' scan inputs as it buffers any short
path. The setup repair of the tree
stage removes buffers that time nothing, part of this tree's among them,
so the second pass is the one that the final layout keeps. The table below
gives the worst ``scan_en`` pin of the release 1.4 layout (run S33).

=========================================  =========  =========  =========
Stage                                      Before     After      Added
=========================================  =========  =========  =========
Placement, placement estimate              223.2 ps   201.7 ps   2 cells
Global route after repair, its estimate    254.1 ps   63.7 ps    137 cells
Final layout, extracted                               63.2 ps
=========================================  =========  =========  =========

``check-scan-enable`` holds the final tree to the 240 ps target at the slow
corner. It follows the tree from the port through buffers and inverters to
the pins that they end on. Routed without the step's second pass, the same
top reads 244.0 ps with 24 pins over the target, and the check fails.

14.6 Spares and revisions
-------------------------

The top's spare groups are placed again on the new strips: 18 groups of the
kinds of section 10, 252 cells or 1.82% of the top's cell area, with no flop
farther than 17.8 um from a group.

The tops of revisions A1 and A2 are the new A0 top layout with A1's and
A2's partitions in place, by release 1.3's method, and each merged stream
matches A0's below M1 by XOR. Sign-off's frozen check now starts from A0's
routed top DEF before fill and measures every cell's place. Release 1.3
stays buildable from commit 643802c, and its sign-off stands in its run
records.

15 Release 1.5: derivative of 1,024 meters
==========================================

Release 1.5 adds a derivative of the meter for line cards that meter more
subscribers. Each partition holds 1,024 meters, the upper end of the range
that the requirements accept, in twice the memories of release 1.4. The
derivative is a new tape-out, not a metal-only revision, so its RTL carries
revision A2's function (the overdraw rule, the FCS bit and packet mode) and
its layout takes no patch. Release 1.4 and its six configurations stay as
they are and rebuild with the digests of run S33. Every limit and target of
release 1.4 holds for the derivative at 0.769 ns unless this section states
otherwise.

15.1 Levels and sources
-----------------------

The derivative has the two levels given in the table below. Each has a
sign-off configuration of the same name, which includes the limits locked
under that name.

=========================  ===================  =================================
Level                      Module               Contents
=========================  ===================  =================================
``meter_partition_1024``   ``meter_partition``  hard block of 1,024 meters and 12
                                                macros
``meter_top_1024``         ``meter_top``        four copies of the partition and
                                                the top's own logic
=========================  ===================  =================================

The derivative's RTL is release 1.4's with revision A1's and A2's patches
and one patch of the derivative's own, which make applies to copies under
``build/d1024``. Release 1.4's sources and patches do not change. Clocks
(``clk``, ``reg_clk``), modes (``func``, ``shift``), port prefixes (``desc``,
``res``, ``reg_``, ``scan_``), constraints and scan budgets are release
1.4's (section 15.9). The top outline goal of section 14 does not apply to
the derivative, whose goals of both levels are set at its RTL freeze
(section 15.14).

15.2 Memories
-------------

Each partition holds the macros in the table below, 12 macros of
5,056.1 um2 against release 1.4's 6 macros of 2,528.1 um2. With the top's
four 64x64 counter banks the design holds 52 macros.

==========  ========================  =====  ==============  ==============  ===========
Memory      Macro                     Count  Select          Word            Area
==========  ========================  =====  ==============  ==============  ===========
State bank  ``fakeregfile_128x64``,   8      ``meter[9:7]``  ``meter[6:0]``  2,247.2 um2
            1R1W, 8.36 x 33.6 um
Rate table  ``fakeram_256x64``,       4      ``meter[9:8]``  ``meter[7:0]``  2,809.0 um2
            single port, 16.72 x
            42 um
==========  ========================  =====  ==============  ==============  ===========

The registered bank select widens from two bits to three, and its upper
two bits select the rate word. The macro clocks take 20 gates,
one for the read and one for the write clock of each state bank and one for
each rate table. Every bank and table is written with zeros in parallel
after reset, in the same 256 cycles as in release 1.4 (section 3.8), so the
initialization phase and the reset edges of the interface do not change.

15.3 Pipeline
-------------

The pipeline, its latency of 9 cycles, one packet a cycle, the forwarding
window of 6 cycles and the one-cycle loop are release 1.4's (sections 3.6
and 3.7). Two parts widen, both ahead of the loop.

- The P2 registers load the state word through an eight-way select of the
  banks (four-way in release 1.4) and the rate word through a four-way
  select of the tables (two-way).
- The in-flight meter compares of P3 to P5 take 10 bits. They are
  registered there as before, so the loop stage reads the same one-bit
  selects and its paths do not change.

No stage is added. A stage between the read and the loop would add an
in-flight source to the loop's forwarding select and move every result one
cycle later, against the interface's latency and the locked bench (review
cases SG-1 and SG-4). With the shortest tick at 16 cycles, two operations
in the window still differ by at most one tick, so forwarding by tick parity
stays exact (section 12.4).

The bank select stays on the free clock with three flops, fewer than the
four of a gated group (section 8.2). The two LENGTH flops (``fcs`` and
``packets``) are synthesized here, where revisions A1 and A2 connect spare
flops, and stay on the free clock as single flops. The derivative's
free-clock flops are therefore those of section 8.2 with one more bank
select flop and the two LENGTH flops, 54 in all.

15.4 Ports and registers
------------------------

The meter index is 10 bits on the descriptor and result ports of both
levels (``desc_meter``, ``res_meter``, ``descg_meter`` and ``resg_meter``).
No other port changes. The table below gives the pin counts by edge.

=========================  ===========  ==========
Pins                       Release 1.4  Derivative
=========================  ===========  ==========
Partition, west edge       284          285
Partition, east edge       196          197
Top, west edge             1,136        1,140
Top, result pins           128          132
Top, north edge            230          230
=========================  ===========  ==========

PORT (``0x0400 + p``), CONTROL (``0x0410``) and LENGTH (``0x0411``, with
A2's bits) keep their addresses. STATE moves to ``0x0800 + m`` and RATE to
``0x0C00 + m``. Every partition register lies within the 13 bits that the
top's decode passes, and that decode and the counter registers do not
change. The addresses ``0x0000`` to ``0x03FF``, release 1.4's STATE and
RATE, are reserved. A read there returns zero and a write changes nothing,
so a driver of release 1.4 cannot write another meter's word. Had STATE
started at ``0x0000``, such a driver's RATE write to ``0x0200 + m`` would
set the STATE of meter 512 + m, and a RATE block at ``0x0400`` would cover
PORT and CONTROL (review case DV-4). The interface document gives the map,
the tick and rate ranges and what software must change.

15.5 Sweep and tick
-------------------

The pacing of section 3.5 is kept. A refresh falls due every 128 slots, so
an idle partition still reads its macros in one cycle in 128, and an idle
round of 1,024 refreshes lasts 131,072 cycles. The sweep pointer has 10
bits and advances modulo 1,024. The bound of section 3.5 at 1,024 steps is
1,024 x 256 + 127 = 262,271 cycles, and with a RATE hold at every step
262,271 + 1,024 x 256 = 524,415 cycles. The latter exceeds the wrap of
65,536 ticks at release 1.4's shortest tick of 8 cycles (524,288 cycles) by
127 cycles, so a meter could see its elapsed time wrap.

The derivative's shortest tick is therefore 16 cycles. CONTROL stores a
written value below 16 as 16 and one above 256 as 256, and resets to 16.
The table below compares the bounds with the wrap at the shortest tick.

======================================  ===================  ===================
Figure                                  Release 1.4          Derivative
======================================  ===================  ===================
Meters a partition                      512                  1,024
Shortest tick                           8 cycles             16 cycles
Wrap of 65,536 ticks                    524,288 cycles       1,048,576 cycles
Round without holds                     131,199 cycles,      262,271 cycles,
                                        16,400 ticks         16,392 ticks
Round with a RATE hold at every step    262,271 cycles,      524,415 cycles,
                                        32,784 ticks         32,776 ticks
Share of the wrap, without and with     25.0% and 50.0%      25.0% and 50.0%
holds
======================================  ===================  ===================

The price is range. The largest ``cir`` (65,535, about 256 bytes a tick)
meters about 166 Gb/s at 1.3 GHz with a tick of 16 cycles, against about
333 Gb/s at 8, and the interface document gives the range (review case
DV-5).

``check-sweep-bound`` proves the bound's formulas, ``N`` x 2G + P - 1 and
``N`` x 4G + P - 1 cycles, at small sizes and does not change. The
derivative's figures are those formulas at ``N`` = 1,024, with a pacing
period P and a free-cycle spacing G of 128 cycles, and its bench tests
them with a sweep window scaled to the stored tick (section 15.12, review
case DV-6).

15.6 Size
---------

The table below gives the first synthesis of both levels (``make
d1024-synth``, slow corner, registers kept) against release 1.4's and the
estimates of section 6. Synthesis counts the macros at their Liberty area,
and the floorplan at their outline (section 15.2).

===============  ========  ===========  ==========  ======  ===========  ===========
Level            Estimate  Release 1.4  Derivative  Flops   Cell area    Macro area
===============  ========  ===========  ==========  ======  ===========  ===========
Partition        22,000    8,110        8,615       2,073   1,293.1 um2  4,953.4 um2
Top (own cells)  14,000    6,639        6,659       1,994   988.7 um2    917.3 um2
Whole design     102,000   39,079       41,119      10,286
===============  ========  ===========  ==========  ======  ===========  ===========

The partition's cells take 58.1 um2 more than release 1.4's 1,235.0 um2,
for the logic of revisions A1 and A2, the wider selects and the tenth bit
of the meter registers. It has 63 clock gates, 43 of registers and 20 of
macro clocks, and 2,019 of its 2,073 flops (97.4%) are behind a gate. The
four more flops of the top are the wider meter fields of its result
registers.

15.7 Partition floorplan
------------------------

The outline follows from 53% starting utilization of the cells, the growth
to scan flops and the macros, as in section 7.1. The table below gives the
derivation.

===========================  ===========================================
Item                         Value
===========================  ===========================================
Standard cells               1,293.1 um2
Scan flop growth             151.1 um2 (2,073 flops at 0.0729 um2)
Macros                       5,056.1 um2
Core at 53%                  12,264.9 um2
Aspect (height / width)      1.000 asked, 1.008 built
Core                         110.376 x 111.240 um (412 rows, 2,044 sites)
Die (1.08 um margin)         112.536 x 113.400 um
Die area                     12,761.6 um2
Starting utilization         52.94%
===========================  ===========================================

The macros and the west pins bound the aspect, as the table below gives.
Each half of the core holds one row of macros across it, so the core must
be at least twice the wider row across for each half to take its row.

=============================================  ==========  ====================
Bound                                          Size        Height / width
=============================================  ==========  ====================
West half: 8 um input strip, two rate tables   47.92 um
and a 6.48 um channel across
East half: four state banks and three 6.48 um  52.88 um
channels across
Least core width, twice the wider half         105.76 um   at most 1.097
285 west pins at seven M4 tracks (0.336 um),   97.26 um    at least 0.771
a floor above release 1.4's mean of 0.327 um
=============================================  ==========  ====================

The squarest core within both bounds gives the shortest wires from the
descriptor pins to the banks, so the aspect asked is 1.000. Whole row pairs
and sites in fours give 1.008 as built, with 9.58 um between the table
pairs and the first bank column. The west pins stand 0.385 um apart, and
the pins level with a table pair climb over it on M5 and M6 from the input
strip, as in release 1.4.

Data flows from west to east as in release 1.4. The descriptor pins stand
on the west edge in the parser's order, with the input register strip
behind them. The four rate tables stand in two pairs against the north and
south edges of the west half. The eight state banks stand in two rows of
four against the north and south edges of the east half, flush with the
east edge, with 6.48 um channels between them. The result, configuration,
clock, reset and scan pins stand on the east edge between the bank rows.
The northern table pair and bank row are mirrored about the x axis (R180
and MX), so that every macro's clock pin faces the middle of the core. With
the northern row in release 1.4's orientations, the tree builder moved its
clock gates out of the channels, and the tree's skew was 37.9 ps and the
worst memory clock-pin slew 72.1 ps at the slow corner, against 16.0 and
44.8 ps mirrored.

15.8 Top floorplan
------------------

The four partitions stand in a column 4.32 um from the west edge, as in
release 1.4, and release 1.4's floorplan script derives every other
dimension from what it holds (section 14.2). It takes the derivative's
partition and the strip areas of the derivative's first top synthesis,
6,659 cells of 988.7 um2 beside 917.3 um2 of counter banks. These hold
2.3 um2 more than release 1.4's first synthesis, the tenth bit of each
group's result meter register and its drivers, which stand in the east
bands. The worst band is therefore taken at 237.2 um2 (release 1.4:
236.6 um2) and the north strip keeps 103.6 um2, grown by the factors 1.73
and 2.00 of release 1.3's final layout (section 14.1). The table below
compares the outlines.

===============================  ====================  ====================
Item                             Release 1.4           Derivative
===============================  ====================  ====================
Partition                        80.784 x 96.660 um    112.536 x 113.400 um
Channels between partitions      5.40 um               5.40 um
East channel                     1.08 um               1.08 um
East strip with core margin      17.28 um              15.012 um
North strip with core margin     9.438 um              7.560 um
Column height                    402.84 um             469.80 um
Die                              103.464 x 416.610 um  132.948 x 481.680 um
Die area                         43,104.1 um2          64,038.4 um2
Rows and sites                   1,535 and 1,876       1,776 and 2,422
===============================  ====================  ====================

The channels depend only on the halos and the M6 straps, so they stay
5.40 um. The taller bands of 118.8 um need a narrower east strip for the
same cells. The 1,140 descriptor pins stand on the west edge level with the
partition pins that they feed. Each group's 33 result pins stand on the
east edge level with its partition and below its bank, and the 230 north
pins are release 1.4's.

``clk`` and ``rst_n`` stand on the east edge at the column's mid-height,
0.5 um above and below it, opposite the channel between ``u_partition1``
and ``u_partition2``. The trunk reaches 179.5 um north and 176.9 um south
to the partitions' clock pins as placed, against 153.6 and 152.6 um in
release 1.4. With release 1.4's trunk structure the insertion is 342.3 ps
against the limit of 595 ps, and the skew across the hierarchy 42.2 ps
(run S35). The flat hold from each group's descriptor pins into its
partition's input register is read by ``check-flat-timing`` for each
partition, as in section 14.3.

The top's own register tree is built by the tree builder below the trunk.
The builder is given a bound of 80 um on the wire between two cells of
the tree and aims at 50 ps of slew at its sinks, against no bound and
60 ps in release 1.4's top. The farthest load of any net of the tree
stands 80.5 um from its driver by cell origins. The builder times a long
wire as straight and aims at the sinks alone. Without the bound, a 101 um
net of the tree's second level left 63.4 ps at the buffer at its far end
on sign-off's extraction (run S58), against the 60 ps limit of
``check-clock-slew``. With the bound and a 60 ps aim, clock gates among
the sinks reached 57.8 ps (run W3). With the 50 ps aim the worst
clock-path slew is 55.7 ps, at a clock gate (run S62). The top's
registers come 3.3 ps after the partitions' in the builder's timing
(293.3 against 290.0 ps) with one delay buffer of the balance step. The
skew across the hierarchy is 33.8 ps against 100 ps and the insertion
331.3 ps (run S62).

The bumps stay on the 40 um pitch, which the package sets, in columns and
rows centred on the die. The bump-site step of section 14.4 writes the
derivative's sites from its grid into ``signoff/meter_top_1024.bumps.toml``,
which its configuration includes, and ``check-bump-sites`` compares the two.
The ``scan_en`` step of section 14.5 runs on the derivative's top with its
target of 240 ps, and on its partition too, where the general repair left
one inverter driving eleven loads at 351.8 ps at the slow corner, over the
kit's 320 ps. Spare groups are placed at both levels by the rules of
section 10, about 2% of the cell area with every flop within 25 um of a
group.

15.9 Scan port budgets
----------------------

The scan budgets of section 9 hold 200 ps for the top's buffered wire over
up to 430 um. The derivative's top is taller, so they are derived again
from its placed layout (review case DV-8). Partition 3's scan pins stand
428 to 435 um from their ports on the north edge, on the path that failed
by 51.9 ps in release 1.1 (section 12.1), as the table below gives.

==========================  ===========  ==========================================
Port                        Budget       Derivation for the derivative
==========================  ===========  ==========================================
``scan_in``, ``scan_out``,  450 ps       the top's 250 ps and 199 to 202 ps of wire
function                                 ask for 449 to 452 ps
``scan_in``, ``scan_out``,  3,200 ps     the top's 3,000 ps and the same wire ask
shift                                    for 3,199 to 3,202 ps
==========================  ===========  ==========================================

The derivative keeps release 1.4's budgets and constraints, which leave the
partition 769 - 25 - 450 = 294 ps in function. The 2 ps that the farthest
pin asks beyond them are left to the flat path, which
``check-flat-timing`` reads from the scan ports through partition 3's
first and last scan flops on the derivative's routed top
(+63.7 ps into and +28.1 ps out of partition 3 in function at the slow
corner, run S35).

15.10 Power and static drop
---------------------------

Sign-off adds a fixed figure for each macro, 2.0 mW for a state bank and
1.5 mW for a rate table, so the macro figure of a partition doubles from
11.0 mW to 22.0 mW (16 + 6). The top's counter banks keep 4.0 mW. Added to
release 1.4's full load, as the table below gives, the derivative stays
within the budgets of section 8.4. The idle targets of section 8.4 hold as
well.

===================================  ===============  ==================  ==============
Figure                               Release 1.4      Derivative          Budget
                                     (run S33)        (estimate)
===================================  ===============  ==================  ==============
Fixed macro figure, partition        11.0 mW          22.0 mW
Full load, partition                 24.32 mW         about 35.3 mW       at most 41.0 mW
Full load, top                       122.65 mW        about 166.7 mW      at most 192.1 mW
Power density over a partition       3.11 uW/um2      about 2.76 uW/um2
===================================  ===============  ==================  ==============

The grids of both levels and the 40 um bump pitch stay. Over a partition
the power density falls from 24.32 mW over 7,808.6 um2 to about 35.3 mW over
12,761.6 um2, but the top's worst drop is not over a partition. In release
1.4 it was on the VSS rails of a clock leaf buffer in the east strip,
beside the counter bank of group 0, and it rose from 0.942% to 1.079%
(7.55 mV at 0.7 V) because the narrower strip put the same 24.8 mW of
east-strip load into 18.4 um instead of 40 um, beside a bump column that
now also feeds 13 um of each partition. The grid level there rose from
4.45 to 5.41 mV, and the rail part of about 2.1 mV stayed. The bump count
was 33 in both releases.

On the derivative's die, 132.948 um wide, the grid gives 36 sites in three
columns of twelve, at x = 26.47, 66.47 and 106.47 um. The east column
feeds 27% of the partitions' width and the east strip, about 62.9 mW
against 40.9 mW in release 1.4, so each of its sites carries about 15 mA
against 9.7 (VDD) and 11.7 mA (VSS). Scaling the grid level by that and
keeping the rail part gives 1.26% for VDD and 1.30% for VSS, within the
1.5% share. The estimate leaves out that the east strip now stands 11.5 to
25.4 um east of the nearest column, where in release 1.4 a column ran
inside it, so sign-off's figure on the placed derivative decides. A die of
at least 136 um would take a fourth column. The shares of 0.5% and 1.5%
stay (section 8.3), and only the grids change if sign-off's figure asks for
it (review case DV-7).

The top's worst drop of run S35, 9.92 mV on VDD, lay at a clock leaf
buffer in the north-east corner of the east strip (118.5, 473.3 um),
beyond the estimate by 0.12 points, which left 0.08 points of the share.
In the drop map, six of the eight worst places, taken 3 um apart, were
clock buffers at the strip's west edge, 1.1 to 2.1 um east of the
partitions' halo. The core's M5 pattern puts the strip's first VDD strap
3.5 um east of the halo (the one before falls over the partition), while
VSS has a strap 1.3 um from it. The derivative's top therefore takes one
more VDD strap on M5. Release 1.4's grids stay as they are.

The strap was first placed 0.18 um outside the halo on the core's pattern
(117.58 to 117.70 um). It did not gain, because it lies west of the strip's
rows, which start at 117.936 um, 0.54 um east of the halo's edge, so it
reaches the rails only in the ten channel rows between the partitions. The
strap now stands over the strip's westmost sites, centred three sites in
from the rows' west end (118.098 um), where it takes a via stack from every
VDD rail of the strip. The table below gives sign-off's figures of the
grids; the last column is release 1.5's layout, whose top carried clock
repeaters in place of the tree of section 15.8.

=========================  ===========  ===================  ===================  ===================  ======
Level                      Release 1.4  Derivative, run S35  Strap by the halo,   Strap over the rows  Share
                                                             run S44              (run S53b)
=========================  ===========  ===================  ===================  ===================  ======
Partition                  0.198%       0.159%               0.159%               0.159%               0.5%
Top                        1.079%       1.417%               1.408%               1.177%               1.5%
Both levels                1.278%       1.575%               1.567%               1.336%               2%
=========================  ===========  ===================  ===================  ===================  ======

With the strap by the halo, the top's worst point moved to a clock leaf
buffer at (118.7, 459.8 um), 9.86 mV on VDD, and VSS rose from 1.10% to
1.22% with the changed placement. In sign-off runs that left out the
partitions' power (about 20 mW in all), the worst VDD drop was 1.16% with
the strap by the halo and 0.74% with the strap over the rows, and the
worst VSS drop 1.01% and 1.06%; the VSS worst point lies between VSS
straps 4.3 um apart, away from the strip's edge.

With the whole power, the strap over the rows took the top's worst VDD
drop from 1.408% to 0.98%, and the worst drop is now on VSS, 1.18%
(8.24 mV) at (121.4, 333.2 um), between two VSS straps of the core's
pattern. The top keeps 0.32 points of its share, and the estimate above
(1.26% to 1.30%) holds.

Release 1.6's top, the same grid with the tree of section 15.8 and the
placement that it leaves, gives 0.981% (6.87 mV) on VDD at the counter
bank of group 0 and 0.866% on VSS (run S61), and 1.139% for both levels
(run S62).

15.11 Overdraw rule
-------------------

The derivative keeps revision A2's function, the overdraw rule included,
and no register bit turns the rule off. With ``tc`` and ``tp`` at 50 bytes,
no credit due and a frame of 84 bytes, release 1.4's A0 marks red and keeps 50 bytes,
while the derivative marks green and stores -34 bytes. Revisions A1 and A2
ship the rule, and no revision offers A0's marking with their other
features. A bit for it would add a select beside the loop and its own
verification (review case DV-3).

15.12 Verification and sign-off
-------------------------------

The derivative's bench is the locked bench with revision A1's and A2's
patches and one patch of the derivative's own, locked at its RTL freeze.
That patch covers the locked bench and the extra bench of the paced sweep
alike. Both take 10-bit meters, spans of 1,024 meters, the new map and the
sweep pointer modulo 1,024, and their windows scale with the stored tick,
so that ``test=sweep`` runs 1,054,976 cycles at the shortest tick of 16
(review case DV-1). Sign-off's bench check runs only the design's own
runs, so the locked bench's ``test=sweep_hold`` follows the paced pointer
slot by slot and aims its RATE writes at it, and fails unless at least four
of them met the pointer held. The sweep tests add slow meters 512 above the
old ones (813 to 832 in the locked bench, 812 to 895 in the paced one), so
that a pointer that never passes 511 turns their frames red. The run
``test=derivative`` holds A1's overdraw tests, A2's packet tests and the
following cases.

- Meters that differ only in bit 9 follow each other at every distance
  from 1 to 6 cycles, with and without an operation on the same meter
  between, so that every in-flight compare and the bank select must tell
  them apart.
- STATE and RATE are written and read at meters 0, 511, 512 and 1,023.
- Accesses to ``0x0000 + m`` and ``0x0200 + m`` read zero, and no meter's
  word, PORT, CONTROL or LENGTH changes after writes there.
- CONTROL writes of 0, 8, 15, 16, 17, 255, 256, 257 and 511 read back 16,
  16, 16, 16, 17, 255, 256, 256 and 256, and the meters credit at the
  stored tick.

Each planted fault of the table below must be caught by the bench or an
own check.

=========================  ==========================================  ==============================================
Fault                      Change                                      What shows it
=========================  ==========================================  ==============================================
``d1024_bank_select``      the state bank select drops ``meter[9]``    meters m and 512 + m share a state word
``d1024_tick_min_8``       the shortest tick stays 8 cycles            a CONTROL write of 8 reads back 8, and meters
                                                                       credit twice as fast
``d1024_rate_hold``        the sweep may refresh a meter between the   the ticks between the two operations are
                           two operations of its RATE write            credited at the old rates
``d1024_pointer_512``      the sweep pointer wraps at 512              meters 512 to 1,023 are never refreshed, and an
                                                                       idle one sees its elapsed time wrap
``d1024_window_compare``   the window compare five ahead drops         a meter takes the in-flight word of its twin
                           ``meter[9]``                                512 away, five operations ahead
=========================  ==========================================  ==============================================

Spares, full scan, clock gating (at least 95% of flops behind a gate, with
the free-clock flops of section 15.3), the SLVT share, insertion, skew,
clock-path slew, port registers, flat timing, the ``scan_en`` tree, the bump
sites, the sweep bound, the four-state run, idle power and the summed drop
are checked as in release 1.4, for the derivative's two levels. Sign-off and
the equivalence checker prove each level's netlist equal to the derivative's
RTL. The checks of a metal-only revision (``check-a1-margins``,
``check-base-layers``) and ``check-rebuilt`` do not apply to it. Sign-off's
cell ceilings stay at twice each level's estimate, 44,000 for the partition
and 28,000 for the top.

15.13 Continuous integration
----------------------------

CI keeps release 1.4's jobs of revision A0 and adds the derivative's beside
them, in five streams that run side by side, as the table below gives.
Release 1.4's function runs of revision A1 move to ``make signoff``, since
its layouts rebuild with recorded digests.

===============================================  =====================  =========================
Job                                              Release 1.4, A0        Derivative
===============================================  =====================  =========================
Lock, design, bench and coverage                 both levels            both levels
Mutants                                          both levels            in ``make signoff``
Partition flow through global placement, with    yes                    yes
its floorplan and scan check
Equivalence of that netlist with the RTL         yes                    yes
Early sign-off (``--early``)                     placed partition,      placed partition,
                                                 synthesized top        synthesized top
===============================================  =====================  =========================

With the derivative's mutants in CI, ``make ci`` took 23.7 minutes in a clean
clone (run S36), beside other runs on the same machine. The derivative's
bench and coverage of one level took about 16 minutes there, since each run
of its bench carries the doubled sweep window, and its mutants ran the
bench again for each mutant, another 7 minutes. The derivative's mutants therefore run in ``make
signoff``. Without them ``make ci`` took 11.2 minutes in a clean clone of
commit fd3569a (run S37), and 11.0 minutes on commit 219092d with the
bench's final cases (run S38), within the 20 minutes aimed at (review
cases DV-2 and DS-10).

15.14 RTL freeze
----------------

The derivative's RTL is frozen. It is release 1.4's RTL with revision A1's
and A2's patches and the derivative's patch as written at commit c3615c6,
which the first full pass of both levels (run S35) signed off unchanged,
so the runs called for no RTL change. Its bench patch is locked with this
section. A later change of the derivative's RTL needs a reason from a
report, a review or a failing test.

The outline goals of both levels follow from the partition's first
synthesis at 53% starting utilization (section 15.7) and from the top's
derived strips (section 15.8), as the table below gives. The locked
limits of both derivative levels hold them as ``die_area_um2`` goals of
at most 12,762.0 and 64,039.0 um2, each once.

=========================  ======================  ==========================
Level                      Die                     Die area, the outline goal
=========================  ======================  ==========================
``meter_partition_1024``   112.536 x 113.400 um    12,761.6 um2
``meter_top_1024``         132.948 x 481.680 um    64,038.4 um2
=========================  ======================  ==========================
