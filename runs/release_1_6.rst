..
   ==========================================================================
   release_1_6.rst : runs of release 1.6, the derivative top's register tree
   ==========================================================================

=====================================================================
Runs S58 to S64: release 1.6, the derivative top's register tree
=====================================================================

A check of the SDC's clock path limit on sign-off's extraction found one
pin of the released derivative top over 60 ps, which the project's own
clock slew check had passed on the flow's extraction. The runs below
measured it, tried the top's register tree six ways, rebuilt the top with
the builder's distance bound and judged both levels again. The
derivative's partition and release 1.4 are unchanged.

Run S58: the released top on sign-off's extraction
==================================================

In a new build folder, ``make d1024 d1024-views LAYOUT_THREADS=8`` on
commit bc3b4e3 rebuilt both levels of the derivative, and ``check-rebuilt``
gave 2 of 2 against release 1.5's table, so the layouts are those of run
L3.
``signoff run --only slack,electrical,clocks`` judged the top and wrote
sign-off's extraction. Sign-off's electrical check holds clock pins to the
Liberty's slew limit, not to the SDC's clock path limit of 60 ps, and
passed. ``checks/clock_slew.tcl`` on the same layout, read with sign-off's
extraction at the slow corner in place of the flow's, failed in both
modes::

   clk pins: 152 tree to 63.4 ps, 248 gate to 39.9 ps, 1878 register to 36.2 ps, 8 memory to 30.7 ps, 4 partition to 16.6 ps
   over clkbuf_3_0__f_clk/A                                            63.4 ps
   FAIL slew clk         63.4 ps  limit  60.0 ps  2290 pins, 1 over, worst clkbuf_3_0__f_clk/A

With the flow's extraction the same check gives 58.7 ps at the same pin,
the figure of run S56. The two extractions hold about the same resistance
and capacitance on the net (2.62 and 2.64 kOhm, 23.7 and 25.3 fF), but
sign-off's has half the nodes. The partition gives 53.7 ps with either.
The net, ``clknet_2_0_0_clk``, runs from a BUFx24 at y = 211.1 um to three
buffers at y = 110.7, 170.1 and 259.5 um, 167 um of wire, 134 um of it on
M7. Commit 179a61c has the derivative's clock checks read sign-off's
extraction, as release 1.4's do.

Runs W1 to W6: the top's register tree
======================================

Each working build is a copy of S58's build folder (W4 to W6 of W3's)
with the top's tree stage changed, laid out from the tree on with four
threads and judged
by ``signoff run --only slack,electrical,clocks`` and the clock slew check
on sign-off's extraction (slow corner, func mode). Flat timing is that of
``check-flat-timing`` with S58's partition extraction.

=====  ==========================================  ==========  ========  ========  ==========  ===============
Run    Tree stage                                  Clock slew  Setup     Hold      Skew (top)  Flat setup, hold
=====  ==========================================  ==========  ========  ========  ==========  ===============
S58    release 1.5 (repeaters, single loads)       63.4 ps     +14.1 ps  +13.1 ps  20.6 ps     +12.6, +4.1 ps
W1     repeater halfway for any load over 90 um    58.1 ps     +37.2 ps  +11.2 ps  46.0 ps     --
W2     double width on the builder's ruled nets    64.3 ps     +35.9 ps  +9.5 ps   21.8 ps     --
W3     builder bound of 80 um, aim 60 ps           58.1 ps     +34.7 ps  +12.4 ps  22.1 ps     +24.6, +10.9 ps
W6     builder bound of 80 um, aim 50 ps           55.7 ps     +25.8 ps  +13.2 ps  17.6 ps     +6.6, +12.5 ps
=====  ==========================================  ==========  ========  ========  ==========  ===============

The S58 row's flat figures are those of run S56 on the same layout.

- W1 put a repeater on the far load of ``clknet_2_0_0_clk`` as well. The
  repeater's delay put that branch's registers 17 ps late: the top's skew
  rose to 46.0 ps and its port registers to 28.8 ps from the mean, against
  38.5 ps allowed.
- W2 gave the nets that the builder had ruled with double spacing, and the
  repeaters' nets, double width too. The router ended with no violation,
  but the slew at the pin rose to 64.3 ps. Whether the router drew those
  nets at double width was not checked.
- W3 passed ``-distance_between_buffers 80`` to the builder, which then
  built and balanced a tree one level deeper, whose farthest load stands
  78.9 um from its driver by cell origins (101.1 um in S58). No net was
  left for the repeater rule. The worst pins were the input of a level-4
  buffer (58.1 ps) and clock gates at the sinks (57.8 ps). The builder aims
  its slew limit at the sinks alone, and its own estimate runs low against
  sign-off's extraction.
- W4 lowered the aim in a line that the partition's tree stage reads as
  well, rebuilt the partition and was thrown away.
- W5, a bound of 60 um with the 60 ps aim, gave a deeper tree that put
  the top's registers 62 ps after the partitions' in the builder's
  timing. It was not judged further.
- W6 is W3 with the builder's aim lowered to 50 ps for the derivative's
  top alone. The worst pin is a clock gate at 55.7 ps, and the farthest
  load of the builder's tree stands 80.5 um from its driver. Its flat setup
  margin (+6.6 ps at ``scan_out[27]``) is the scan path out of partition
  3, through eight BUFx3 cells in W6 against six BUFx6f in W3: the top's
  repair sized that chain differently. The top's registers come 3.3 ps
  after the partitions' in the builder's timing (17.3 ps in S58), with one
  delay buffer of the balance step.

Commit d2dce8a takes W6's settings (``CTS_BUF_DISTANCE=80``,
``CTS_MAX_SLEW=50`` for the derivative's top) and removes the repeater
rule, which found no net in W3 or W6. Its top in the main build equals
W6's DEF.
Run S59: the derivative partition's sign-off
============================================

``signoff run --record -j 3`` on ``meter_partition_1024`` in S58's build
folder (00:20 to 02:12, beside runs W1 to W6 and S60) ended in SIGNOFF
PASS, 29 passed, and left its rows of ``runs/signoff.csv`` as they were:
setup +50.0 ps, hold +11.4 ps, 33.70 mW, mutants 28 of 30 and control
mutants 19 of 20, the same survivors as in release 1.5. The partition's
layout and files are release 1.5's. The top's runs S61 and S63 take it
for their ``levels`` and power checks.

Run L4: the layouts of commit d2dce8a
=====================================

In S58's build folder, ``make d1024 LAYOUT_THREADS=4`` on commit d2dce8a
reran the derivative top from the tree stage on (its DEF equals W6's), and
``make views a1 a2`` rebuilt release 1.4's levels: ``check-rebuilt`` gave 6
of 6 against run S33, since release 1.4's top takes no option from the new
variable. ``make d1024-doc-pictures`` drew the routed top again from L4's
stream; the partition's placed picture came out byte-equal. ``make
rebuilt-digests REBUILT_TABLE=checks/release_1_6.digests REBUILT_RUN=L4``
wrote the derivative's two layouts (commit 3e06dcb). A clean clone of
d2dce8a with its own build folder rebuilt both levels with ``make d1024
d1024-views LAYOUT_THREADS=4`` to the same DEFs and streams (2 of 2 against
the new table).

Run S60: CI
===========

``.ci/run`` under ``env -i`` with ``HOME`` set to a new empty folder, in a
clean clone of commit d2dce8a, passed in 19.8 minutes (01:28 to 01:48),
beside S59's three jobs, and sign-off noted that the derivative's bench
runs took 60 s in all, past the 40 s beyond which it calls gatesim and
mutants slow. The commits after d2dce8a change the rebuilt table, the
planted fault's table, records and documents; CI was not run again on
them.

Run S61: the derivative top's sign-off
======================================

A first start on commit d2dce8a was stopped within a minute, since the
top's planted fault still named release 1.5's table, against which the
new top fails anyway. ``signoff run --record -j 8`` on ``meter_top_1024`` in
S58's build folder, on commit 3e06dcb (02:14 to 03:06), ended in::

   SIGNOFF PASS meter_top_1024: 30 passed; not applicable: frozen, antenna, rebuilt, record

with ``levels`` on S59. ``--record`` rewrote five of the top's rows of
``runs/signoff.csv`` (commit b963dda)::

   setup_slack_ns   0.014082 -> 0.025848
   hold_slack_ns    0.013134 -> 0.013173
   power_mw         155.208  -> 155.017
   cell_area_um2    1836.13  -> 1789.65
   wire_length_um   159792   -> 158901

Setup is +25.8 ps at the slow corner (``g_group[3].u_counter.word1[0]`` to
``sum_far[63]``), output setup +50.5 ps (``u_partition3/scan_out[3]`` to
``scan_out[27]``) and hold +13.2 ps at the fast corner. The registers' mean
latency is 298.5 ps at the slow corner, the top's own skew 17.6 ps, its
port registers 8.9 ps from the mean and the clock-pin slew 25.6 ps at the
typical corner. The static drop is 0.981% on VDD (6.87 mV at the counter
bank of group 0) and 0.866% on VSS, against 1.177% on VSS in release 1.5.
Full load is 155.02 mW, mutants 30 of 30 and control mutants 19 of 20
(``pace_end`` inverted survives, as in release 1.5), and the planted fault
of a moved cell fails ``check-rebuilt`` against the new table.

Run S62: the derivative's own checks
====================================

``make checks-1024 LAYOUT_THREADS=8`` after S61 passed every check, now
with sign-off's extraction for the clock trees at both levels::

   PASS insertion                    331.3 ps  limit 595.0 ps  from the top's clk pin, 10370 sinks, slow
   PASS skew                          33.8 ps  limit 100.0 ps  across the hierarchy, 297.5 to 331.3 ps, slow
   PASS slew clk         55.7 ps  limit  60.0 ps  2274 pins, 0 over, worst g_group[0].u_fanout.u_down_gate.u_cell_clone8/CLK
   PASS flat setup slack      6.6 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack     12.5 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   PASS IR drop sum 1.139%  limit 2.0%

The partition gives insertion 165.2 ps and skew 20.2 ps at the slow
corner on sign-off's extraction (164.8 and 19.7 ps on the flow's in
release 1.5), and its clock slew stays 53.7 ps. The flat hold from the
descriptor pins into partitions 0 to 3 is +18.0, +14.8, +18.3 and
+16.7 ps at the fast corner, and the scan paths through partition 3 keep
+64.3 ps in and +6.6 ps out in function at the slow corner. Idle power is
15.04 mW at the top and 3.17 mW in the partition, partial load 47.30 mW,
the ``scan_en`` slew 80.5 ps, the gated share 96.6% and the spares 1.85%
at the top.

Run S63: the derivative top's release run
=========================================

In S58's build folder on the release commit b963dda (only
``runs/signoff.csv`` changed from 3e06dcb, to the bytes that S61 had
written), ``signoff run --release -j 8 --out
build/signoff-release/meter_top_1024`` ran from 03:13 to 03:56 (43 min),
with ``levels`` on S59, and passed; the record check compared its figures
with S61's rows::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 22 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meter_top_1024: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures equal S61's: setup +25.8 ps, hold +13.2 ps, 155.02 mW. At the
release only the design's own bench counts for the mutants: 30 of 30, and
18 of 20 control mutants, where the refresh condition
``sweep_slot && !pace_end`` inverted survives beside ``pace_end`` inverted
(release notes, section 6.1).

Run S64: CI on the records of the release
=========================================

``.ci/run`` under ``env -i`` with ``HOME`` set to a new empty folder, in a
clean clone of commit 42b1316 (the release commit b963dda with its
records), with no other run on the machine, passed in 1,195 s, 19.9
minutes. The streams of release 1.4's A0 ended their mutants at 682 and
739 s, and the derivative's bench and coverage at 1,170 to 1,193 s, where
they had ended at 652 to 658 s in run S38 and the whole of run S57 took 647 s.
Sign-off noted that the derivative's bench runs took 56 and 58 s in all.
Neither the bench, the RTL nor the CI targets changed since S57, and why
the derivative's streams now take about twice as long was not traced.
