..
   ==========================================================================
   interface.rst : ports, registers and ordering of the byte meter
   ==========================================================================

=====================================
Ingress Byte Meter: Interface
=====================================

1 Overview
==========

The meter top (``meter_top``) takes one frame descriptor per ``clk`` cycle on
each of four groups, colors it against a two-rate meter and returns one result
for it, in order, a fixed number of cycles later. A register port on
``reg_clk`` reads and writes the meters, the rates, the per-port settings and
the colored byte counters. The behaviour behind the ports is defined in the
specification. This document is what a block that drives or checks the ports
needs, and the reference model follows it.

All times below count rising edges of ``clk``. "Sampled at edge n" means that
the value on the pin just before rising edge n is taken.

The document covers revisions A0, A1 and A2. A0 and A1 differ only in the
overdraw rule (section 3) and the LENGTH register (section 4.2). A2 is A1
with packet mode, bit 1 of LENGTH (section 4.2), and equals A1 at the pins
while that bit is 0. The text names the revision wherever they differ.
Everything else holds for all three.

Section 7 gives the derivative of release 1.5, which has 1,024 meters in
each partition and carries revision A2's function, with what software
written for release 1.4 must change.

2 Ports
=======

2.1 Top level
-------------

The top level has the ports in the table below. ``g`` is the group, 0 to 3.

=====================  =====  ========  =========================================================
Port                   Width  Dir       Meaning
=====================  =====  ========  =========================================================
``clk``                1      in        packet clock, 400 MHz to 1.3 GHz (2.5 to 0.769 ns) in function
``rst_n``              1      in        reset of the ``clk`` domain, active low, asynchronous
``reg_clk``            1      in        register clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``          1      in        reset of the ``reg_clk`` domain, active low, asynchronous
``descg_valid``        1      in        descriptor present
``descg_meter``        9      in        meter index within the group
``descg_port``         4      in        ingress port within the group
``descg_length``       14     in        frame length in bytes, FCS included
``descg_header``       256    in        first 32 bytes of the frame, byte 0 in bits 7:0
``resg_valid``         1      out       result present
``resg_color``         2      out       green 0, yellow 1, red 2
``resg_meter``         9      out       meter index of the descriptor
``resg_port``          4      out       port of the descriptor
``resg_bytes``         16     out       bytes charged: wire bytes (specification, section 3.1), or 64 a frame in packet mode (A2)
``reg_req``            1      in        register request level
``reg_write``          1      in        1 for a write
``reg_addr``           16     in        64-bit word address
``reg_wdata``          64     in        write data
``reg_ack``            1      out       acknowledge level
``reg_rdata``          64     out       read data, valid while ``reg_ack`` is high
``scan_en``            1      in        scan shift enable, 0 in function
``scan_in``            40     in        scan chain inputs
``scan_out``           40     out       scan chain outputs
=====================  =====  ========  =========================================================

Descriptor, result and ``scan_*`` pins are timed on ``clk``. All ``reg_*``
pins other than ``reg_clk`` and ``reg_rst_n`` are timed on ``reg_clk``.
Scan chains 0 to 31 run through the partitions (chain ``8g + k`` is chain
``k`` of partition ``g``), chains 32 to 37 hold the top's ``clk`` registers,
and chains 38 and 39 hold its ``reg_clk`` registers. In function
``scan_en`` must be 0, and ``scan_in`` is not read.

2.2 Partition
-------------

Each ``meter_partition`` has the descriptor and result ports of one group
without the group digit (``desc_valid``, ``res_color``, and so on), and the
ports below. All are timed on ``clk``.

================  =====  ===  ==========================================================
Port              Width  Dir  Meaning
================  =====  ===  ==========================================================
``clk``           1      in   packet clock
``rst_n``         1      in   reset, active low, synchronous to ``clk``
``cfg_valid``     1      in   one-cycle pulse that starts an access
``cfg_write``     1      in   1 for a write, held with ``cfg_valid``
``cfg_addr``      14     in   word address, held with ``cfg_valid``
``cfg_wdata``     64     in   write data, held with ``cfg_valid``
``cfg_ack``       1      out  one-cycle pulse once the access has taken effect
``cfg_rdata``     64     out  read data, valid with ``cfg_ack`` (0 for a write)
``scan_en``       1      in   scan shift enable
``scan_in``       8      in   scan chain inputs
``scan_out``      8      out  scan chain outputs
================  =====  ===  ==========================================================

At most one access is outstanding: ``cfg_valid`` is not pulsed again before
the ``cfg_ack`` of the previous access. ``cfg_ack`` answers every access,
writes and reserved addresses included. An access presented in the last
cycle of the partition's reset or in its initialization phase is not lost.
It waits and is performed after the phase ends. One presented earlier in
reset is dropped and not acknowledged, and the top, whose own ``clk`` logic
is in reset on the same edges, presents it again once that logic leaves
reset.

While ``res_valid`` is low the other result pins are zero, outside reset and
initialization, and so is ``cfg_rdata`` while ``cfg_ack`` is low.

3 Descriptors and results
=========================

A descriptor sampled with ``descg_valid`` high is accepted unless the
``clk`` domain is in reset or initialization (section 5). Every accepted
descriptor gives exactly one result on the same group. Results leave in the
order of their descriptors, and the result of a descriptor sampled at edge n
is on the ``resg_`` pins from edge n + 8 to edge n + 9, so that a block that
samples them on ``clk`` takes it at edge n + 9. The latency is therefore 9
cycles, against the specification's limit of 12. ``resg_valid`` is low in
every other cycle, and the other result pins are then zero, outside reset
and initialization. There is no back-pressure.

The descriptor source must leave at least one cycle without a descriptor in
every 128 consecutive cycles of each group. Cycles of reset and
initialization (section 5.1) do not count. The refresh guarantee of the
sweep (specification, section 3.5) rests on that.

The color follows the marking of the specification (section 3.4, and
section 11.1 for revision A1) with the overdraw rule of the revision, as
the table below gives. ``B256`` is 256 times the wire bytes ``B`` of the
frame, and ``b'`` is a bucket credited to the packet's tick (``tc'`` or
``tp'``).

========  ===================================================  =============================================
Revision  A credited bucket conforms                           Lowest stored bucket
========  ===================================================  =============================================
A0        if it holds at least the frame (``b' >= B256``)      0
A1, A2    while it is at least zero (``b' >= 0``)              ``-B256``, since the debit may take it below
                                                               zero
========  ===================================================  =============================================

A packet is red if the peak bucket does not conform, else yellow if the
committed bucket does not conform, else green, and the debits are the same
in every revision. In revisions A1 and A2 ``B`` also depends on the
LENGTH register, and in A2's packet mode ``B`` is 64 for every frame.

4 Register map
==============

4.1 Address decode
------------------

The 16-bit word address selects a group and a unit, as the table below gives.

===============  ===========  ===============================================
``reg_addr``     Unit         Partition address
===============  ===========  ===============================================
``[15:14]``      group g
``[13] = 0``     partition g  ``cfg_addr = {1'b0, reg_addr[12:0]}``
``[13] = 1``     counters g   word ``reg_addr[5:0]``, with ``[12:6]`` zero
===============  ===========  ===============================================

Every address that the tables below do not name is reserved: a read returns
zero and a write changes nothing. Both are acknowledged.

4.2 Partition registers
-----------------------

The partition's registers are listed in the table below. ``m`` is the meter
index (0 to 511) and ``p`` the port (0 to 15).

=================  ==========  ====  =================================================================
Address            Name        Kind  Fields
=================  ==========  ====  =================================================================
``0x0000 + m``     STATE       RW    ``[63:40] tc``, ``[39:16] tp``, ``[15:0] ts``
``0x0200 + m``     RATE        RW    ``[63:48] cir``, ``[47:32] pir``, ``[31:16] cbs``, ``[15:0] pbs``
``0x0400 + p``     PORT        RW    ``[5:0] gap``, ``[9:8] vlan``, ``[13:12] pppoe``
``0x0410``         CONTROL     RW    ``[8:0] tick_cycles``
``0x0411``         LENGTH      RES   revision A0: reserved
``0x0411``         LENGTH      RW    revision A1: ``[0] fcs``
``0x0411``         LENGTH      RW    revision A2: ``[1] packets``, ``[0] fcs``
=================  ==========  ====  =================================================================

The fields behave as follows.

- STATE read: the meter is credited to the current tick exactly as a packet
  would be, with no debit, the credited buckets and the current tick are
  written back, and that word is returned. Repeated reads within one tick
  therefore return the same word. ``tc`` and ``tp`` are never negative in
  revision A0. In revisions A1 and A2 a read can return a negative bucket,
  down to ``-B256`` of the frame that was last debited from it.
- STATE write: ``tc`` and ``tp`` are replaced by ``wdata[63:40]`` and
  ``wdata[39:16]``, ``ts`` is set to the current tick, and ``wdata[15:0]``
  is ignored. A bucket written above its burst is brought down to the burst
  at its next credit.
- RATE read returns the word as written. RATE write is performed as two
  operations on the meter: a refresh at the old rates (as a STATE read,
  with no data returned) and then the write of the table in a later free
  cycle. Since configuration takes at most every second free cycle, a free
  cycle always lies between the two, and the sweep does not refresh that
  meter in it. Credit after the write is at the new
  rates, and counts from the refresh or from any packet that came between.
- PORT: ``gap`` is the preamble and interframe gap in bytes (reset 20).
  ``vlan`` and ``pppoe`` are the egress actions: 0 keep, 1 push, 2 pop,
  3 keep. Fields read back as written, and other bits read as zero.
- CONTROL: ``tick_cycles`` is the length of a tick in ``clk`` cycles
  (reset 16). A written value below 8 is stored as 8 and one above 256 as
  256. The new value already governs the divider in the slot of the write.
  Other bits read as zero.
- Rates are counted in 1/256 byte per tick and the tick in ``clk``
  cycles, so the byte rate that a setting meters follows the clock. At
  1.3 GHz the same settings meter 8.3% more bytes a second than at
  1.2 GHz. A rate of ``R`` bytes a second takes
  ``cir = round(R * 256 * tick_cycles / f_clk)``, and likewise ``pir``,
  where ``f_clk`` is the part's nominal clock (1.2 or 1.3 GHz).
  With ``tick_cycles`` at 16, 10 Gb/s (1.25 x 10^9 bytes a second) is
  ``cir = 4267`` at 1.2 GHz and ``cir = 3938`` at 1.3 GHz. Set for
  1.2 GHz and run at 1.3 GHz, ``cir = 4267`` meters 10.83 Gb/s. Bursts are
  in bytes and do not change with the clock.
- LENGTH in revision A0 reads as zero, and writes change nothing.
- LENGTH in revision A1: ``fcs`` (reset 0) reads back as written, and the
  other bits read as zero. While it is 1, 4 bytes are taken from the wire
  bytes of every frame of the partition before the clamp at zero, so that
  ``B = max(0, length + gap[port] + vlan_adjust + pppoe_adjust - 4 * fcs)``.
  A LENGTH write governs the frames of later slots, as a PORT write does.
- LENGTH in revision A2: ``fcs`` as in A1, and ``packets`` (bit 1, reset
  0) reads back as written; the other bits read as zero. While
  ``packets`` is 1 every frame of the partition costs ``B = 64``, whatever
  its length, gap, tags and ``fcs``: the meter debits 64 and
  ``resg_bytes`` carries 64. A LENGTH write governs exactly the frames of
  later slots, both bits together (specification, section 13.1). The
  other bits must be written as zero, since software written for A1 that
  writes bit 1 as one turns packet mode on. A change of ``packets``
  rescales no rate, burst or bucket: write the RATE and STATE words of the
  partition's meters anew in the new unit.
- Rates in packet mode (A2): rates stay in 1/256 unit per tick and bursts
  in units, with 64 units a frame. A rate of ``R`` frames a second takes
  ``cir = round(R * 16384 * tick_cycles / f_clk)``: at 1.3 GHz, 1,000,000
  frames a second is ``cir = 202`` with ``tick_cycles`` at 16 and
  ``cir = 3226`` at 256, and the step of one unit is 4,959 and 310 frames
  a second. A burst of ``N`` frames takes ``cbs = 64 x (N - 1)``
  (likewise ``pbs``): at rate 0 a full bucket of ``cbs`` 0 passes one
  frame, 64 passes two and 32,767 passes 512, the most. The
  specification's section 13.2 gives a table.

4.3 Counter registers
---------------------

Each group has 48 byte counters, one for each color and port. Their
addresses are given in the table below.

====================================  ====  ================================================
Address (within the group's space)    Kind  Meaning
====================================  ====  ================================================
``0x2000 + 16 * color + port``        RW    64-bit sum of ``resg_bytes``, modulo 2^64
====================================  ====  ================================================

In revision A2 a frame metered in packet mode adds 64 to its counter, not
its wire bytes, so a counter that spans a change of ``packets`` holds a
sum of both units. Clear the group's counters when the mode changes if
one unit is needed.

A read returns the counter. A write clears it to zero, whatever the data.
Words with color 3 (``0x2030`` to ``0x203F``) are reserved.

5 Resets
========

5.1 Reset of the clk domain
---------------------------

Let F be the first edge of ``clk`` that samples ``rst_n`` low, and E the
first edge after it that samples it high again. ``rst_n`` must stay low for
at least 8 ``clk`` cycles.

- A descriptor sampled at edge F - 6 or earlier gives its result. One sampled
  at edge F - 5 or later, up to edge E + 261, gives none.
- Descriptors sampled at edge E + 262 or later are accepted. Between E and
  E + 262 the partitions clear every memory (the initialization phase).
- All meters, rates and counters are zero after the phase, every port holds
  gap 20 with both actions keep, and ``tick_cycles`` is 16. In revision A1
  ``fcs`` is 0, and in revision A2 ``fcs`` and ``packets`` are 0.
- The tick counts from zero. A descriptor sampled at edge E + 262 + j sees
  tick ``floor(j / 16) mod 65536`` while ``tick_cycles`` keeps its reset value.
- No register access starts from edge F + 3 until edge E + 262. An access
  that started earlier may still complete and be acknowledged. A request
  that is high at E + 262 and was not acknowledged is served then. A request
  that was already acknowledged is not served again (section 6). A request
  captured from edge F + 3 on that falls before its acknowledge is still
  performed after the initialization, without an acknowledge.
- The ``reg_clk`` domain is not reset.

5.2 Reset of the reg_clk domain
-------------------------------

``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles. Let R be the
first ``reg_clk`` edge that samples ``reg_rst_n`` low and S the first that
samples it high again. After every edge from R + 2 to S + 1, ``reg_ack`` is
low and ``reg_rdata`` is zero, and no request is taken at those edges. Edge
S + 2 can take one. ``reg_req`` must be low at every edge from R to S + 1.
An access that the ``clk`` domain has already taken is completed there but
not acknowledged. One that it has not yet taken is dropped. No new request
is taken until the ``clk`` domain is idle again. The ``clk`` domain,
the meters and the counters are not reset.

5.3 Both resets
---------------

Both resets may be asserted together in any order. The outcome is that of
both sections above. Both clocks must run during reset.

6 Register transfers
====================

6.1 Handshake
-------------

The register port is a four-phase handshake.

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then
   raises ``reg_req``. They are captured on the first ``reg_clk`` edge that
   samples ``reg_req`` high while the port is idle, and must be held until
   ``reg_ack`` rises or until the requester lowers ``reg_req``.
2. Once the access has taken effect, ``reg_ack`` rises, with ``reg_rdata``
   valid for a read (zero for a write).
3. The requester lowers ``reg_req``. ``reg_ack`` stays high until the first
   ``reg_clk`` edge that samples ``reg_req`` low, and then falls.
4. The next request is taken only after ``reg_ack`` has fallen and the
   crossing to ``clk`` is idle again.

One request gives exactly one access and one acknowledge. ``reg_req`` must
be sampled low on at least one ``reg_clk`` edge between two requests. A
request that falls before its acknowledge has been given is an abandoned
access. No acknowledge is given for it. Once the port has captured it, it
is still performed, and only a reset of the ``reg_clk`` domain can drop it
(section 5.2). No pin shows whether the port captured it, so the requester
must take either outcome. The next request is served only after the
``clk`` domain is idle again.

Outside resets, ``reg_ack`` rises at most 4 ``reg_clk`` cycles plus 525
``clk`` cycles after the ``reg_clk`` edge that takes the request. That is
0.42 us with ``clk`` at 1.3 GHz and 1.33 us at 400 MHz, with ``reg_clk``
at 200 MHz. The longest case is a RATE write to group 3 while free cycles
come only once in 128 (section 3) and the previous free cycle went to
configuration. Its two operations then take up to 512 cycles from their
arrival in the partition, four periods of 128, since configuration takes
at most one free cycle in two (specification, section 3.2). The crossing
and the launch take up to 4 ``clk`` cycles, the fan-out 4 to group 3 and
4 back, and the crossing acknowledge 1, and that acknowledge reaches
``reg_ack`` in up to 4 ``reg_clk`` cycles.

6.2 Order against packets
-------------------------

Configuration accesses and the sweep use only cycles in which the group has
no descriptor. Every access is performed in one such cycle (a RATE write in
two) and is ordered against the group's packets by that cycle. From the
pins:

- a descriptor sampled before ``reg_req`` rises is ordered before the access;
- a descriptor sampled after ``reg_ack`` rises is ordered after it;
- a descriptor in between may fall on either side, but the outcome is always
  that of one order of the access and the packets.

The table below gives the outcome where requests meet on one meter, rate,
port or counter.

====================================================  ===================================================================
Case                                                  Outcome
====================================================  ===================================================================
packet and STATE write, one meter                     the packet after the write sees the written buckets, credited
                                                      from the write's tick, in any cycle distance
packet and STATE read, one meter                      the read returns the buckets after every packet ordered ahead
                                                      of it, credited to its tick
packet and RATE write, one meter                      packets up to the table write use the old rates, later ones
                                                      the new rates from the last update
RATE write and the sweep on that meter                the sweep does not refresh the meter between the two
                                                      operations, so the result does not depend on the sweep
packet and the sweep, one meter                       the result never depends on the sweep (specification, section 3.5)
packet and PORT, CONTROL or LENGTH write              packets ordered after the write use the new value
                                                      (LENGTH in revisions A1 and A2, both bits together)
result and counter read, one counter                  the read includes every result ordered ahead of it
result and counter clear, one counter                 results ordered ahead are cleared, later ones count from zero
two results on one counter, any distance              both are counted
two accesses                                          one is outstanding at a time, in request order
====================================================  ===================================================================

For counter reads and clears, the same rules hold with results in place of
descriptors: a result that has left the east pins before ``reg_req`` rises
is ordered before the access, and one that leaves after ``reg_ack`` rises is
ordered after it.

7 Derivative of 1,024 meters
============================

The derivative of release 1.5 (specification, section 15) holds 1,024
meters in each partition. Its function is revision A2's: the overdraw rule
of section 3 and the ``fcs`` and ``packets`` bits of LENGTH (section 4.2)
apply as they do for A2. This section gives what differs from the sections
above, and everything else holds as written for revision A2.

7.1 Ports
---------

The meter fields are 10 bits wide at both levels, as the table below gives.
No other port changes.

=================  =========  =====  ===  ===============================================
Port               Level      Width  Dir  Meaning
=================  =========  =====  ===  ===============================================
``descg_meter``    top        10     in   meter index within the group, 0 to 1,023
``resg_meter``     top        10     out  meter index of the descriptor
``desc_meter``     partition  10     in   meter index, 0 to 1,023
``res_meter``      partition  10     out  meter index of the descriptor
=================  =========  =====  ===  ===============================================

7.2 Register map
----------------

The partition's registers are listed in the table below. ``m`` is the meter
index (0 to 1,023) and ``p`` the port (0 to 15). The top's decode (section
4.1) and the counter registers (section 4.3) do not change, and every
partition address lies within the 13 bits that the top passes.

=====================  ==========  ====  =================================================================
Address                Name        Kind  Fields
=====================  ==========  ====  =================================================================
``0x0000`` to          reserved    RES   release 1.4's STATE and RATE (section 7.3)
``0x03FF``
``0x0400 + p``         PORT        RW    ``[5:0] gap``, ``[9:8] vlan``, ``[13:12] pppoe``
``0x0410``             CONTROL     RW    ``[8:0] tick_cycles``, 16 to 256 (section 7.4)
``0x0411``             LENGTH      RW    ``[1] packets``, ``[0] fcs``
``0x0800 + m``         STATE       RW    ``[63:40] tc``, ``[39:16] tp``, ``[15:0] ts``
``0x0C00 + m``         RATE        RW    ``[63:48] cir``, ``[47:32] pir``, ``[31:16] cbs``, ``[15:0] pbs``
=====================  ==========  ====  =================================================================

Every register behaves as section 4.2 gives for revision A2, with the tick
range of section 7.4. Every address that the table does not name is
reserved (``0x0412`` to ``0x07FF`` and ``0x1000`` to ``0x1FFF`` among
them). A read returns zero and a write changes nothing, and both are
acknowledged.

7.3 Release 1.4's STATE and RATE addresses
------------------------------------------

A driver of release 1.4 reaches the STATE of meter ``m`` at ``0x0000 + m``
and its RATE at ``0x0200 + m``. In the derivative both ranges are reserved.
A read there returns zero, and a write changes no meter's state or rate
word and no other register. Every such access is acknowledged as any
other. PORT, CONTROL and LENGTH keep their addresses, so such a driver
still sets the ports, the tick and LENGTH.

7.4 Tick range
--------------

``tick_cycles`` ranges from 16 to 256 cycles and resets to 16. The table
below gives the value that a CONTROL write stores.

=========================  ===================
Written ``[8:0]``          Stored
=========================  ===================
0 to 15                    16
16 to 256                  the written value
257 to 511                 256
=========================  ===================

The stored value reads back, and it governs the divider from the slot of
the write, as in section 4.2.

7.5 Rate range
--------------

Rates keep the units and formulas of section 4.2. The largest ``cir`` (or
``pir``), 65,535, is 255.996 bytes a tick, so the shortest tick sets the
highest rate that one meter can meter. The table below gives the range at
1.3 GHz. A tick of 8 cycles is release 1.4's shortest and is given for
comparison only, since the derivative stores it as 16.

====================  ============================  =====================  ===================
``tick_cycles``       Largest rate, bytes a second  Largest rate           Step of one unit
====================  ============================  =====================  ===================
8 (release 1.4 only)  41.60 x 10^9                  332.8 Gb/s             5.08 Mb/s
16                    20.80 x 10^9                  166.4 Gb/s             2.54 Mb/s
256                   1.300 x 10^9                  10.40 Gb/s             158.7 kb/s
====================  ============================  =====================  ===================

A flow above 166.4 Gb/s cannot be metered by one meter of the derivative.
In packet mode the largest ``cir`` is about 4 frames a tick, 325 million
frames a second at a tick of 16 cycles. The settings for 10 Gb/s of
section 4.2 (``cir = 3938`` at 1.3 GHz and a tick of 16) hold unchanged.

7.6 Software of release 1.4
---------------------------

Software written for release 1.4 must change as follows to drive the
derivative.

- Meter indices take 10 bits, 0 to 1,023, in descriptors, results and
  register addresses.
- STATE moves to ``0x0800 + m`` and RATE to ``0x0C00 + m``. A driver that
  is not changed reads zero buckets and rates, and its STATE and RATE
  writes are lost without an error (section 7.3).
- A ``tick_cycles`` below 16 is stored as 16. Rates set for a shorter tick
  must be computed again for the stored one, since a ``cir`` set for a tick
  of 8 cycles meters half its rate at 16. Read CONTROL back to learn the
  stored tick.
- Rates above 166.4 Gb/s cannot be set at 1.3 GHz (section 7.5).
- The overdraw rule of revisions A1 and A2 always applies, and no register
  gives revision A0's marking. With ``tc`` and ``tp`` at 50 bytes, no
  credit due and a frame of 84 bytes, the derivative marks green and
  stores -34 bytes, where A0 marks red and keeps 50. STATE reads can
  return buckets down to ``-B256``.
- LENGTH holds ``fcs`` and ``packets`` as in revision A2, both 0 after
  reset. Its other bits must be written as zero, and software that writes
  bit 1 as one turns packet mode on.
