..
   ==========================================================================
   worst_paths.rst : worst paths of the final sign-off runs
   ==========================================================================

======================================
Worst paths of the final sign-off runs
======================================

The runs read are ``build/signoff/meter_partition`` (revision A0, SIGNOFF
PASS), ``build/signoff/meter_partition_a1`` (revision A1) and
``build/signoff/meter_top`` (SIGNOFF FAIL on ``record`` alone), all on the
committed inputs of 82df583. Setup was read at the slow corner (SS) and
hold at the fast corner (FF), in both modes. The order of the paths is each
run's own list of endpoint slacks (``sta.tsv``), because its reports hold
five paths only.
Each path was timed again in the router's timer from the run's
``final.def``, parasitics and ``effective.sdc``, with the libraries loaded
as the flow loads them and the top's partitions as their Liberty views,
as sign-off times them.

Every path in the tables agrees with sign-off within 0.8 ps, and so do the
worst slacks once the output ports are allowed for (+27.01 against
+27.06 ps for the partition's setup, +6.61 against +6.60 ps for the top's
hold). The router's timer takes the reference clock of an output delay
early and with reconvergence credit, where sign-off takes it late and
without. At SS its output port paths therefore come out 15.8 ps worse at
the partition and up to 34.8 ps worse at the top, and they agree once that
difference is added back. It also takes the slowest arc for setup, and the
fastest for hold, of cells that have several arcs per input for different
states of the other inputs. At one AO32x1 input this gave 35.9 ps against
sign-off's 30.6 ps, at the same slew and load. Over all endpoints, 117 of
the partition's 4,674 setup endpoints that are not ports come out 1.0 to
11.3 ps worse than in sign-off, and 429 hold endpoints up to 11.0 ps worse.
At the top the counts are 116 and 294, up to 10.0 and 16.4 ps. No endpoint
came out better. OpenSTA 3.1.0, on the same netlist, parasitics and
constraints, gave sign-off's figures at the three endpoints tried. The
agreement test failed as it should when the A0 layout was read against A1's
slacks, on 3 of the 10 endpoints.

Partition, revision A0
======================

The setup slack is +27.1 ps (func, SS). The ten worst setup paths lie in the
arithmetic stages P2 to P5 and are set by logic depth. Their cells take 591
to 672 ps of the 833 ps period and their wires 1 to 8 ps, and no path
crosses a macro. The loop stage P6 is not among them, since its worst path
(``loop_tc[0]`` into ``loop_tc[15]``) keeps +46.8 ps. The worst path into a
macro pin keeps +132 ps and the worst from a macro output +457 ps. Every
path loses 6 to 17 ps to the clock, because the 5% derates put the launch
arrival (131 to 136 ps, late) about 22 ps after the capture arrival (109 to
112 ps, early), and reconvergence gives back 7 or 16 ps.

The paths are listed in the table below (``u_datapath.`` and the register
suffixes are dropped). Depth counts the cells between the registers, with
the buffers and inverters among them in parentheses.

=======  =====  ====================================  ====================================  ========  ====================
Slack    Check  Start                                 End                                   Depth     Limiter
(ps)
=======  =====  ====================================  ====================================  ========  ====================
+27.1    setup  ``u_committed_product.partial[20]``   ``p4_committed_credit[22]``           21 (3)    P4 product sum
+29.9    setup  ``history_tc[6]``                     ``p5_full_tc[19]``                    20 (4)    P5 path S
+34.6    setup  ``u_peak_product.partial[4]``         ``p4_peak_credit[22]``                20 (1)    P4 product sum
+36.7    setup  ``history_tc[6]``                     ``p5_full_tc[18]``                    19 (3)    P5 path S
+37.6    setup  ``u_memories.state_word[0]``          ``u_peak_product.partial[75]``        22 (5)    P3 partial product
+38.0    setup  ``u_memories.state_word[0]``          ``u_committed_product.partial[19]``   23 (5)    P3 partial product
+39.0    setup  ``u_memories.state_word[0]``          ``u_peak_product.partial[35]``        21 (4)    P3 partial product
+39.1    setup  ``u_wire_bytes.gap_p1[2]``            ``u_wire_bytes.bytes[13]``            18 (3)    P2 wire bytes
+40.3    setup  ``history_tc[6]``                     ``p5_full_tc[17]``                    22 (3)    P5 path S
+41.0    setup  ``p4_pir[0]``                         ``p5_full_tp[15]``                    18 (2)    P5 path S
+13.9    hold   ``p3_tp[8]``                          ``history_tp[24]`` (SI)               0         clock skew
+14.1    hold   ``p5_full_tp[8]``                     ``history_tp[38]`` (SI)               0         clock skew
+14.2    hold   ``history_tc[64]``                    ``history_tc[39]`` (SI)               0         clock skew
+14.6    hold   ``scan_in[0]``                        ``p0_meter[4]`` (SI)                  2 (2)     port, 1 hold buffer
+14.8    hold   ``history_tc[56]``                    ``history_tc[32]`` (SI)               0         clock skew
=======  =====  ====================================  ====================================  ========  ====================

The four classes and their next fixes are these.

- P4 product sum (2 paths). The four shifted partial products are summed
  through a chain of ten FAx1 carries, mostly LVT, and then clamped. Adding
  two of the partials in P3 and registering them leaves one adder in P4.
  A swap of the carry chain to SLVT is the cheaper step.
- P5 path S (4 paths). The one-ahead bucket ``history_tc[1]`` passes an
  inverter at a fanout of 6 and the AO22 of the source select
  (``third_tc``) before the full credit, compare and debit. Crediting both
  sources and selecting after the adder takes the select off the path. In
  the ``p5_full_tp`` path, ``p4_pir[0]`` has 124 ps of clock-to-output at a
  fanout of 7, which a copy of the register would cut.
- P3 partial product (3 paths). ``state_word[0]`` (``ts`` bit 0) starts
  ``elapsed = now - ts``, which feeds eight nibble multipliers, so the paths
  hold four or five fanout buffers and the longest wires of the ten
  (14.7 um). A copy of the ``ts`` bits of ``state_word`` for each product
  halves that load.
- P2 wire bytes (1 path). The adder of length, gap and adjustment is 18
  cells deep on 1.4 ps of wire.

The hold slack is +13.9 ps (FF), the same in both modes. Four of the five
worst hold paths are scan links, a register's output straight into the next
register's SI pin. In each, the capture clock arrives 7 to 10 ps after the
launch clock, reconvergence credit included. The fifth runs 83 um from
``scan_in[0]`` at the east edge, past the state banks ``g_bank[0]`` and
``g_bank[1]``, to the input register at the west edge, through the input
buffer and one hold buffer. Should hold need more margin, a delay cell in
the scan links, or a chain order that keeps each link on one clock leaf, is
the next fix.

In shift mode the worst setup paths are the scan ports, with +6,734 ps
against the budget of 3,000 ps (*Ingress Byte Meter: Specification*,
section 9) at the 10 ns shift period. The order at the other corners
differs, at far more slack. At TT the P3 class leads setup (+257 ps), and at
FF ``rst_n`` into the memories' write enables leads it (+330 ps), because
the macros have only typical views. At SS, hold is led by ``p5_tick[0]``
into ``loop_tick[0]`` (+35.2 ps).

Partition, revision A1
======================

The A1 run keeps +16.5 ps of setup (func, SS), 10.6 ps below A0. The patch
brings three new paths into the ten. The other seven are A0's to within
0.3 ps, and A0's last three (+39.0 to +41.0 ps) drop out. The new paths are
given in the table below.

=======  ====================  ==============================  ========  ======  ==============================
Slack    Start                 End                             Depth     Spare   Limiter
(ps)                                                                     cells
=======  ====================  ==============================  ========  ======  ==============================
+16.5    ``p4_pir[0]``         ``p5_full_tc[23]``              20 (2)    1       spare AO22 drive, setup time
+19.9    ``p0_port[2]``        ``u_wire_bytes.adjust_p1[1]``   13 (3)    2       patch wire, spare gates
+33.4    ``p0_port[2]``        ``u_wire_bytes.adjust_p1[2]``   13 (3)    2       patch wire, spare gates
=======  ====================  ==============================  ========  ======  ==============================

Bit 23 of the path-S bucket now passes the spare AO22x1
``spare_10_AO22x1_7``, which drives its patch wire with a 50 ps slew. The
register then needs 41.7 ps of setup, against 23 to 38 ps in A0's ten. The
adjustment paths start at the clock-gated P0 register ``p0_port[2]``
(128 ps clock-to-output at a fanout of 7) and end in the spares
``spare_9_NOR2x1_2`` and ``spare_9_XOR2x1_6``. The AO21x1 ahead of them now
also drives the spare inputs and switches with a 96 ps slew, and the path's
wires add up to 62 um, against 10 to 47 um in A0's ten. The next fix, within
a metal-only change, is a spare BUF of a nearer group to split the AO21x1
load, or spares nearer the registers. The hold slack is +12.5 ps (FF), led
by the scan link from ``p4_peak_covers`` into ``p3_peak_burst[7]``.

Top level
=========

The setup slack is +59.0 ps (func, SS). All ten worst paths lie in the byte
counter units of groups 2 and 3, whose registers stand in the east strip,
and they are set by logic depth. Their wires take 3 to 8 ps and no path
crosses a macro. Every path loses 9 to 18 ps to the clock, because the
launch arrival (287 to 290 ps, late) comes 43 to 46 ps after the capture
arrival (243 to 245 ps, early), and reconvergence gives back 28 to 35 ps.
The next class, from the fan-out registers to the partitions'
configuration pins, keeps +83 ps. The paths are listed in the table below
(the register suffixes are dropped).

=======  =====  ================================================  ================================================  ========  ====================
Slack    Check  Start                                             End                                               Depth     Limiter
(ps)
=======  =====  ================================================  ================================================  ========  ====================
+59.0    setup  ``g_group[3].u_counter.sum3[0]``                  ``g_group[3].u_counter.sum3[25]``                 23 (2)    forwarded add
+59.7    setup  ``g_group[3].u_counter.word4[0]``                 ``g_group[3].u_counter.sum_far[56]``              23 (6)    word match, far sum
+59.8    setup  ``g_group[3].u_counter.word4[0]``                 ``g_group[3].u_counter.sum_far[41]``              22 (6)    word match, far sum
+62.6    setup  ``g_group[3].u_counter.word4[0]``                 ``g_group[3].u_counter.sum_far[57]``              23 (7)    word match, far sum
+62.8    setup  ``g_group[3].u_counter.sum3[0]``                  ``g_group[3].u_counter.sum3[63]``                 25 (2)    forwarded add
+62.9    setup  ``g_group[2].u_counter.word1[0]``                 ``g_group[2].u_counter.sum_far[25]``              21 (5)    word match, far sum
+65.8    setup  ``g_group[3].u_counter.word3[5]``                 ``g_group[3].u_counter.sum_far[63]``              21 (3)    word match, far sum
+66.0    setup  ``g_group[2].u_counter.sum3[0]``                  ``g_group[2].u_counter.sum3[62]``                 25 (2)    forwarded add
+67.0    setup  ``g_group[3].u_counter.word4[0]``                 ``g_group[3].u_counter.sum_far[40]``              22 (6)    word match, far sum
+69.7    setup  ``g_group[3].u_counter.word3[5]``                 ``g_group[3].u_counter.sum_far[62]``              21 (3)    word match, far sum
+6.6     hold   ``g_group[3].u_fanout.wdata[17]``                 ``g_group[3].u_fanout.up_rdata[36]`` (SI)         0         clock skew
+7.7     hold   ``g_group[3].u_fanout.wdata[15]``                 ``u_reset.partition_rst_n[2]`` (SI)               0         clock skew
+11.6    hold   ``u_access_control.u_request_sync.data_out``      ``g_group[0].u_fanout.up_rdata[61]`` (SI)         0         clock skew
+12.5    hold   ``g_group[1].u_fanout.up_rdata[37]``              ``g_group[1].u_fanout.wdata[24]`` (SI)            0         clock skew
+12.6    hold   ``reg_wdata[0]``                                  ``u_register_port.access_wdata[0]``               2 (2)     port, 1 hold buffer
=======  =====  ================================================  ================================================  ========  ====================

The two classes and their next fixes are these.

- Forwarded add (3 paths). ``sum = sum3 + bytes2`` adds 16 bits of bytes
  into the 64-bit counter of the update one ahead, and the carry ripples
  through the upper 48 bits. A 16-bit add with a carry-selected increment
  of the upper bits shortens it.
- Word match and far sum (7 paths). The 6-bit compares of ``word1`` with
  ``word3`` and ``word4`` select ``base_far`` over 64 bits, with up to seven
  fanout buffers, ahead of the add of ``bytes1``. Comparing ``entry_word``
  before stage 1 and registering the match flags takes the compare and its
  buffers out of stage 2.

The hold slack is +6.6 ps (FF), the same in both modes and the thinnest
margin of the design. Four of the five worst are scan links with no cell,
where the capture clock arrives 12 to 16 ps after the launch clock,
reconvergence credit included. The fifth is the register port's
``reg_wdata[0]`` on ``reg_clk``, through one hold buffer. A delay cell in
the two worst scan links is the next fix.

In shift mode the worst setup paths are the partitions' scan ports, with
+6,500 ps against the 3,000 ps budget. At the other corners the order
differs, with +223 ps or more of setup. At TT, setup is led by
``scan_in[24]`` into ``u_partition3`` (function mode, 250 ps budget) and by
the counter banks' read data into ``sum_far``, because the macros keep
their typical delay at every corner. At FF it is led by the result ports,
and at SS hold by ``reg_wdata[0]`` (+33.4 ps).

Margin
======

The record check allows a slack 2% of the period (16.7 ps) from the recorded
figure. The table below compares the runs with the recorded figures.

=========================  ===========  ========  ========  ==============
Figure                     Recorded     Run       Apart     Record check
=========================  ===========  ========  ========  ==============
Partition A0, setup        +34.2 ps     +27.1 ps  7.1 ps    pass
Partition A0, hold         +13.5 ps     +13.9 ps  0.4 ps    pass
Partition A1, setup        none         +16.5 ps  --        error, no row
Top, setup                 +29.0 ps     +59.0 ps  30.0 ps   fail
Top, hold                  +10.8 ps     +6.6 ps   4.2 ps    pass
=========================  ===========  ========  ========  ==============

The rerouted nets of A1 cost 10.6 ps of the partition's setup slack (1.3% of
the period), and A1 keeps +16.5 ps. Judged against A0's recorded row, A1
would lie 17.7 ps away and fail, so A1 needs rows of its own, written by a
run with ``--record``. Once they exist, the check lets a later A1 layout lose
up to 16.7 ps, more than the +16.5 ps that A1 keeps, so the slack check and
not the record bounds a further patch. The top's figures must be recorded
again, since its setup slack moved by 30.0 ps, and this is the only check
that its run failed.

Not read
========

Paths inside the partitions were not read at the top, since sign-off times
the top on the partitions' Liberty views, and flat timing across the
hierarchy was not run. The top of revision A1 was not read. The TT corner,
setup at FF and hold at SS were read only as sign-off's endpoint lists and
not timed again. The other checks of the three runs were not read.
