..
   ==========================================================================
   worst_paths.rst : worst paths of the sign-off runs of releases 1.2 to 1.4
   ==========================================================================

==============================================================
Worst paths of the sign-off runs of releases 1.2 to 1.4
==============================================================

The runs read are those of run S28 (``make signoff --record`` in a clean
checkout of commit 622bc47, period 0.769 ns): ``build/signoff/meter_partition``,
``meter_partition_a1`` and ``meter_top``, with setup at the slow corner (SS)
and hold at the fast corner (FF) in mode func, from each run's endpoint list
(``timing/func/CORNER/sta.tsv``), and the flat timing check
(``checks/flat_timing``). Revision A2's are read from run S31, in which A0
and A1 gave the same figures. The smaller top of release 1.4 is read from
run S33, whose partitions are S31's. Register suffixes are dropped below.

Partition, revision A0
======================

Setup keeps +36.3 ps and hold +11.4 ps. The eight worst setup endpoints are
all P3 partial products of ``elapsed * rate``, from ``p2_tick[1]``: the
subtraction ``now - ts`` feeds the nibble multipliers of both products.

=======  ========================================  ======================  ===================
Slack    End                                       Start                   Class
=======  ========================================  ======================  ===================
+36.3    ``u_committed_product.partial[19]``       ``p2_tick[1]``          P3 partial product
+37.2    ``u_committed_product.partial[39]``       ``p2_tick[1]``          P3 partial product
+37.7    ``u_peak_product.partial[19]``            ``p2_tick[1]``          P3 partial product
+37.9    ``u_committed_product.partial[79]``       ``p2_tick[1]``          P3 partial product
+38.9    ``u_committed_product.partial[36]``       ``p2_tick[1]``          P3 partial product
+11.4    ``p3_tp[14]`` (scan input, hold)          ``state_word[33]``      scan link
+11.9    ``history_tc[6]`` (scan input, hold)      ``p4_tc[6]``            scan link
=======  ========================================  ======================  ===================

Release 1.1's worst classes at 0.833 ns, the P4 product sum and path S in
P5, now keep more than the P3 products. The loop stage keeps +59.8 ps
(``loop_tc[11]`` from ``p5_near_committed_threshold[1]``). The worst hold
endpoints are scan links from a register's output straight into the next
register's scan input.

Partition, revision A1
======================

A1 keeps +36.3 ps of setup and +11.4 ps of hold in sign-off, and +26.8 ps
and +11.6 ps in the flow's extraction. Its worst setup endpoints are A0's;
the first patched one is ``p5_full_tp[23]`` from ``p4_hit`` at +39.0 ps,
where A0 keeps +95.7 ps against its margin of 39.1 ps.
``check-a1-margins`` finds every margin of release 1.1's losses kept, the
least by 42.4 ps beyond it (``p5_full_tp[17]``).

Partition, revision A2
======================

A2 (run S31) keeps A0's and A1's worst setup, +36.3 ps at the P3 partial
products, and their worst hold, +11.4 ps on the scan link into ``p3_tp[14]``.
The first endpoint that the patch changes is bit 3 of the P2 bytes
register, at +42.7 ps from ``length_p1[0]``: the wire-byte adder's carry to
the sign, then the SLVT OR2 of ``packets`` on the sign's net, then the keep
inverter and the bit's AND2. Bits 0 to 12 keep +42.7 to +77.4 ps, bits 13
and 14 lose under 1 ps, and ``cfg_rdata[1]`` keeps +90.6 ps. The top's
worst paths are those of A0 and A1 below, unchanged with A2's partition
views.

Top of release 1.3
==================

Setup keeps +27.6 ps and hold +11.1 ps. The worst setup endpoints are the
byte counters' forwarded add (``sum3``, from the stage-2 bytes or from
``sum3`` itself) and their far sum (``sum_far``, from the word compare or
the counter bank's read data).

=======  ========================================  ======================================  ==================
Slack    End                                       Start                                   Class
=======  ========================================  ======================================  ==================
+27.6    ``g_group[2].u_counter.sum3[56]``         ``g_group[2].u_counter.bytes2[0]``      forwarded add
+30.7    ``g_group[1].u_counter.sum3[42]``         ``g_group[1].u_counter.sum3[0]``        forwarded add
+33.7    ``g_group[1].u_counter.sum3[36]``         ``g_group[1].u_counter.sum3[0]``        forwarded add
+34.1    ``g_group[0].u_counter.sum_far[23]``      ``g_group[0]`` bank ``rdata_out[2]``    far sum
+34.7    ``g_group[3].u_counter.sum_far[36]``      ``g_group[3].u_counter.word1[3]``       far sum
+11.1    ``u_register_port.access_wdata[23]``      ``reg_wdata[23]``                       port, hold
+11.3    ``u_register_port.access_address[14]``    ``reg_addr[14]``                        port, hold
=======  ========================================  ======================================  ==================

Flat, release 1.3
=================

Flat timing across the hierarchy keeps +27.6 ps of setup at the slow
corner, on the same forwarded add, and +8.7 ps of hold at the fast corner,
from the top's descriptor pins into partition 2's input register
(``p0_length[12]``).
The second flat setup endpoint is ``scan_out[29]`` at +28.5 ps, the scan
chain that limited flat timing at -51.9 ps in release 1.1 at 0.769 ns and
+12.1 ps at 0.833 ns. With 450 ps outside the partition in function, repair
drives the partition's last chain link at the speed that the top's wire
needs.

Top of release 1.4
==================

The smaller top (run S33, the same in A0, A1 and A2) keeps +43.3 ps of
setup and +9.9 ps of hold. The worst setup endpoints are now the byte
counters' far sum in group 1, from the word compare, and the forwarded add
keeps more than these. The crossings between the register port and the
fan-out keep over 400 ps under their one-period bound.

=======  ========================================  ======================================  ==================
Slack    End                                       Start                                   Class
=======  ========================================  ======================================  ==================
+43.3    ``g_group[1].u_counter.sum_far[57]``      ``g_group[1].u_counter.word1[2]``       far sum
+44.5    ``g_group[1].u_counter.sum_far[63]``      ``g_group[1].u_counter.word1[0]``       far sum
+44.6    ``g_group[1].u_counter.sum_far[49]``      ``g_group[1].u_counter.word1[2]``       far sum
+45.7    ``g_group[1].u_counter.sum_far[53]``      ``g_group[1].u_counter.word1[0]``       far sum
+9.9     ``g_group[1].u_fanout.address[0]``        ``g_group[1].u_fanout.up_rdata[22]``    scan input, hold
+11.9    ``u_partition3`` (``p0_length[12]``)      ``desc3_length[12]``                    port, hold
=======  ========================================  ======================================  ==================

Flat, release 1.4
=================

Flat timing keeps +36.1 ps of setup at the slow corner, at the P3 partial
product of every partition (``u_datapath.u_committed_product.partial[19]``),
the partition's own worst path, and +9.9 ps of hold at the fast corner, on
the scan input of ``g_group[1].u_fanout.address[0]``. The hold from the
descriptor pins into the partitions' input registers keeps +13.5, +14.5,
+12.5 and +11.4 ps from ``u_partition0`` to ``u_partition3``, against 12.5,
13.0, 9.1 and 9.5 ps on release 1.3's layout in the flow's extraction. In
A1 and A2 flat setup keeps +33.6 and +33.4 ps inside the patched
partitions, at ``u_datapath.p5_full_tp[23]`` (path S, which A1's patch
lengthens), where the partition alone keeps +36.3 ps. In release 1.3 the
top's forwarded add (+27.6 ps) hid it.
