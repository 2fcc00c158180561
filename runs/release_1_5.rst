..
   ==========================================================================
   release_1_5.rst : runs of release 1.5, the 1,024-meter derivative
   ==========================================================================

===============================================================
Runs D1 to S36: release 1.5, the derivative of 1,024 meters
===============================================================

Release 1.5 starts a derivative with 1,024 meters a partition
(specification section 15). The runs below synthesized it, laid its
partition and top out for the first time, rebuilt release 1.4 after the
shared scripts changed, tried its bench and planted faults, signed both
levels off from a clean checkout and timed CI. Release 1.4 stays the
released design.

Run D1: first synthesis
=======================

``make d1024-synth`` on commit c3615c6 (derivative RTL, release 1.4's
synthesis settings). The table below compares it with release 1.4.

===================  ===============  ===============  ===============
Figure               Partition 1.4    Partition 1024   Top 1024
===================  ===============  ===============  ===============
Cells                8,110            8,615            6,659 (6,639)
Cell area            1,235.0 um2      1,293.1 um2      988.7 um2
Macro area           2,476.7 um2      4,953.4 um2      917.3 um2
Flops                2,060            2,073            1,994
Clock gates          53               63               40
SLVT share           20.1%            17.7%            11.0%
Worst slack          -56.7 ps         -233.8 ps        +29.0 ps
===================  ===============  ===============  ===============

Synthesis times the netlist without placement or buffering. Its worst
paths in the derivative run from ``p0_valid`` through the slot select to
the address pins of the four rate tables (``addr_in[6]``, -233.8 ps), where
one unbuffered inverter drives 44.6 fF at 633 ps of slew. The address
fans out to four tables and eight banks, twice release 1.4's load, and
synthesis's own estimate with wires and buffers gives +2 ps. The path was
read again at placement before any RTL change (run D2).

Run D2: the partition's floorplan and placement
===============================================

The outline derivation of ``flow/partition_1024/floorplan.tcl`` (commit
7673537), from ``floorplan.log``::

   cells               1293.1 um2 (8615)
   scan twins           151.1 um2
   macros              5056.1 um2 (4 tables, 8 banks)
   core area          12264.9 um2
   least width         105.76 um, height / width at most 1.097
   least height         97.26 um, height / width at least 0.771
   height / width       1.000
   core               110.376 x 111.240 um (412 rows, 2044 sites)
   die                112.536 x 113.400 um

Placed at the slow corner with scan flops, clock gates, OCV and
uncertainty, the worst setup slack was +29.2 ps, within 5% of the period
(-38.5 ps) with room to spare, so no RTL change was made. The table below
gives the worst placed paths by kind.

=====================  ==============================================  =======
Kind                   Path                                            Slack
=====================  ==============================================  =======
Loop                   ``p5_select_near`` to ``loop_tp[21]``           +29.2 ps
Path S                 ``p4_newer`` to ``p5_full_tc[15]``              +34.8 ps
Credit product         ``p2_tick[4]`` to ``partial[78]``               +37.6 ps
Table address          ``running`` to ``g_table[2]/addr_in[7]``        +138.2 ps
Read select            ``g_table[0]/rd_out[1]`` to ``rate_word[1]``    +154.9 ps
Ports                  ``rst_n`` to ``init_count[8]``                  +86.9 ps
=====================  ==============================================  =======

The rate table address that synthesis put at -233.8 ps keeps +138.2 ps
once repair has buffered it, and the eight-way read select +154.9 ps.

Two trials decided the floorplan. With the northern tables and banks in
release 1.4's orientations (R0 and MY), their clock pins faced the core's
north edge, and the tree builder moved their clock gates out of the
channels, up to 33 um away. Mirroring the northern row about the x axis
(R180 and MX) turned every memory clock pin toward the middle.

=================================  ==================  ==================
Clock tree                         North row R0, MY    North row MX, R180
=================================  ==================  ==================
Skew                               37.9 ps             16.0 ps
Largest slew at a register         96.2 ps             44.6 ps
Worst memory clock-pin slew        72.1 ps             44.8 ps
Latest memory against the mean     +31.4 ps            +11.2 ps at most
Clock wire                         5,030 um            4,603 um
=================================  ==================  ==================

A first sign-off reading of the routed partition
(``--only slack,electrical,clocks``) failed electrical on the ``scan_en``
tree: one inverter fed 11 pins at 351.8 ps at the slow corner, over the
kit's 320 ps, which the flow's report did not see because the enable is
held constant there. The partition now takes the top's scan enable step at
240 ps, and the worst ``scan_en`` slew became 198.6 ps.

Run D3: the partition to stream
===============================

The table below gives the partition's stages on commit 7673537, each in
the flow's own timing at the slow corner with OCV.

=============  ===============  ========  =============================  ===============
Stage          Setup WNS / TNS  Hold      Other                          Cells (area)
=============  ===============  ========  =============================  ===============
Scan           --               --        2,073 flops swapped            8,615 (1,444.3)
Global place   +27.5 / 0        --        8 chains (7 x 260, 253)        9,225 (1,521.4)
Detail place   +29.2 / 0        --        ``scan_en`` 202 ps             10,279 (1,600.5)
Clock tree     +46.2 / 0        +14.9     skew 16.0 ps, 764 hold buf.    11,087 (1,709.6)
Global route   +30.9 / 0        +12.8     overflow 0 after the router's  --
                                          own iterations, peak 93%
Detail route   --               --        856 violations at the first    11,144 (1,716.0)
                                          iteration, then 0
Final          +43.5 / 0        +11.5     115,131 um of wire, 56%        11,144 (1,716.0)
=============  ===============  ========  =============================  ===============

The views were written one corner a session. A layout from the floorplan
to the views took under a minute with eight threads, and a second build
gave a byte-equal final DEF.

Run D4: the top
===============

``flow/top/floorplan.tcl`` derived the top from the derivative's
partition and strips (commit 7673537), from ``floorplan.log``::

   partition          112.536 x 113.400 um
   column             469.800 um, 4 partitions and 3 channels
   band cells           410.4 um2 = 237.2 synthesized x 1.73, in 118.800 um bands
   east rows           13.932 um = (410.4 / 0.30 + 284.7 bank and halo) / 118.800
   north cells          207.2 um2 = 103.6 synthesized x 2.00
   width              132.948 um = 4.32 west + partition + 1.08 channel + 15.012 east strip
   height             481.680 um = 474.120 to the column's top on the pitch + 7.560 north strip
   die                132.948 x 481.680 um, 64038.4 um2 (1776 rows, 2422 sites)

The grid gave 36 bump sites, three columns of twelve. The floorplan check
passed, with ``clk`` and ``rst_n`` at the column's mid-height and the trunk
reaching 179.5 um north and 176.9 um south. In the flow's timing with the
partition's views the top placed at +20.7 ps (release 1.4's T4: -7.9 ps),
kept +12.5 / +15.0 ps after the tree and ended at +17.4 ps setup and
+9.5 ps hold, with one routing violation at the first iteration and none
at the end. The flat check in the flow's extraction of both levels gave
+17.4 ps setup and +9.5 ps hold, and descriptor hold into the partitions of
12.3, 11.1, 16.9 and 17.5 ps at the fast corner.

A sign-off reading of the top's layout (``--only`` every layout check,
run ``d1024_t_layout1``) passed 22 of 22 checks, drc among them, before the
partition was signed off.

Run R1: release 1.4 rebuilt after the shared scripts changed
============================================================

The derivative changed four scripts that release 1.4 runs: the partition's
grid takes its memory orientations from the flow, the top's floorplan its
strips' areas, the bump-site step names its own file, and the floorplan
check finds a level by its design name. ``make views a1 a2 partition-check
top-check`` on the working build rebuilt every stage whose stamp changed
(3.5 min with four threads), and ``check-rebuilt`` compared the six final
layouts with run S33's digests::

   PASS meter_partition      DEF equal, stream equal but for dates
   PASS meter_top            DEF equal, stream equal but for dates
   PASS meter_top_a1         DEF equal, stream equal but for dates
   REBUILT PASS: 6 of 6 layouts as recorded

Runs B1 to B3: the derivative's bench
=====================================

The bench patch was written from the specification by another author than
the RTL's. Its first full pass found that sign-off's bench check runs only
the design's own runs, so the paced extra bench alone could not make a
removed RATE hold fail ``bench``: the locked bench's ``test=sweep_hold``
still aimed at the pointer as release 1.0 moved it, and passed with the
hold removed. The patch now tracks the paced pointer slot by slot in the
locked bench, and the run fails unless at least four RATE writes saw the
pointer held. Each run's time (``--only lock,design,bench``, four jobs):

======================  =======
Run                     Time
======================  =======
``test=sweep``          23.2 s
``test=derivative``     6.4 s
``test=reset_reg``      1.6 s
``test=distance``       1.6 s
``test=registers``      1.3 s
the other seven         4.0 s
======================  =======

The runs summed 35 to 43 s in five sign-off runs, against the design's
40 s, mainly because the sweep window doubled. Sign-off noted it once (``the
runs took 43 s in all; over 40 s makes gatesim and mutants slow``).

The planted faults were caught as the table below gives, each also by hand
on a copy of the patched sources.

=========================  ===================  ==========================================
Fault                      Caught by            Runs that fail
=========================  ===================  ==========================================
``d1024_bank_select``      ``test=workload``    every run but ``counters``
``d1024_tick_min_8``       ``test=registers``   ``registers``, ``sweep``, ``derivative``
``d1024_rate_hold``        ``test=sweep_hold``  ``sweep_hold``
``d1024_pointer_512``      ``test=sweep``       ``sweep`` (meter 813 turns red)
=========================  ===================  ==========================================

Mutants (run B3, ``mutants_2``): 28 of 30 and 19 of 20, from the design's
own bench. The survivors only add read clock edges or refresh more often,
as release 1.4's do:

- 6, ``test_enable`` inverted on state bank 4's read clock gate: read clock
  edges are added, and the macro reads only while its read enable is high.
- 15, ``pace_end`` inverted, and 99, ``pace_count[1]`` stuck at 1: the
  sweep refreshes more often, and a result never depends on a refresh.

Run S35: both levels from a clean checkout
==========================================

Commit 2e8b3eb was cloned into an empty folder with an empty build folder.
``make d1024 d1024-views equiv-d1024`` built both derivative levels from the
committed files to GDS and views in 88 s with eight threads, and their
final DEFs were byte-equal to the working build's (D3 and D4). Then
``signoff run`` with ``--record`` judged the partition (34 min) and the top
(27 min), each with eight jobs, and ``make checks-1024`` ran every own
check of the derivative (3 min)::

   SIGNOFF PASS meter_partition_1024: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
   figures: ... die_area_um2=12762 ... power_mw=33.698 ... setup_slack_ns=0.049953 hold_slack_ns=0.011407
   SIGNOFF PASS meter_top_1024: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=64038 ... power_mw=155.03 ... setup_slack_ns=0.030582 hold_slack_ns=0.011942

The records of both levels in ``runs/signoff.csv`` are S35's. An earlier
whole run of the partition on the working build had failed only
``record``, since the file had no row for the derivative. Every miss would
have gone into ``signoff/pending``; there was none. Some lines of the own
checks::

   PASS insertion                    342.3 ps  limit 595.0 ps  from the top's clk pin, 10372 sinks, slow
   PASS skew                          42.2 ps  limit 100.0 ps  across the hierarchy, 300.1 to 342.3 ps, slow
   PASS flat setup slack     27.3 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack      7.9 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   PASS flat setup scan_in through u_partition3     63.7 ps  limit 0.0 ps  at u_partition3/u_control.request_data[60]$_DFF_P_/SI
   PASS flat setup scan_out through u_partition3     28.1 ps  limit 0.0 ps  at scan_out[24]
   PASS scan_en slew   76.5 ps  limit 240.0 ps  2135 loads on 274 nets, 0 over, 0 not walked
   PASS IR drop sum 1.575%  limit 2.0%
   PASS idle power 3.1706 mW  limit 7.6545 mW
   PASS idle power 15.0631 mW  limit 36.6323 mW
   PASS gated share of meter_partition: 2019 of 2073 flops behind a gate (97.4%, limit 95.0%), 54 on the free clock (limit 54)
   SCAN SHIFT PASS: 40 chains, 10286 flops

The table below compares the derivative with release 1.4's A0 (run S33).

===================================  ===============  ===============
Figure                               1.4 (S33)        1.5 (S35)
===================================  ===============  ===============
Partition die                        7,808.6 um2      12,761.6 um2
Top die                              43,104.1 um2     64,038.4 um2
Setup, partition and top             +36.3, +43.3 ps  +50.0, +30.6 ps
Hold, partition and top              +11.4, +9.9 ps   +11.4, +11.9 ps
Flat setup and hold                  +36.1, +9.9 ps   +27.3, +7.9 ps
Insertion and skew, top              306.2, 26.2 ps   342.3, 42.2 ps
Full-load power, partition and top   24.32, 122.65    33.70, 155.03
                                     mW               mW
Static drop, partition and top       0.198%, 1.079%   0.159%, 1.417%
Drop summed                          1.278%           1.575%
Mutants, partition and top           28 of 30, 30 of  28 of 30, 30 of
                                     30               30
===================================  ===============  ===============

The top's drop came out 0.12 points above the estimate of section 15.10,
at a clock leaf buffer in the north-east corner of the east strip (9.92 mV
on VDD), and stays within the 1.5% share, so no grid was changed. The
estimate had left out the strip's distance from the east bump column.
The top's flat hold inside the partitions (+7.9 ps at the fast corner) is
the thinnest margin, 2 ps under release 1.4's.

Run S36: CI with the derivative's mutants
=========================================

``.ci/run`` with an empty ``HOME`` in a clean clone of commit 2e8b3eb
(``make ci``, five streams side by side, four jobs each) passed in 1,419 s,
23.7 minutes, over the 20 aimed at. Release 1.4's function runs ended by
491 s and the partitions' flows and early runs sooner, while the
derivative's streams took 1,004 s to their bench and coverage and 1,415 s
with their mutants. Sign-off noted that the derivative's bench runs took
42 s in all. Commit fd3569a moves the derivative's mutants to ``make
signoff`` and adds the derivative partition's flow through global
placement, its equivalence and its early run on the placed DEF to CI.

Run S37: CI as it stands
========================

``.ci/run`` with an empty ``HOME`` in a clean clone of commit fd3569a
passed in 672 s, 11.2 minutes. The derivative's streams ended last, at
664 and 670 s with their bench and coverage; release 1.4's function runs
ended at 460 and 500 s. The derivative's placed partition passed its
floorplan check and was proved equal to its RTL, and all four early runs
passed. S36 and S37 both ran beside other work on the machine (S36 beside
the own checks of S35 and a bench run of four jobs), so their times are not
those of an idle machine. With the derivative's mutants added back to
S37's streams the run would end between 18 and 23 minutes, too near the
20 aimed at, so they stay in ``make signoff``.

Run B4: the bench after the review of section 15
================================================

The review of section 15 found that twin meters back to back reached only
the compare one ahead (DS-2) and that the tick cases left out 255 and 257
(DS-3). The bench patch now places meters m and m + 512 at every distance
from 1 to 6 cycles, with and without an operation on the same meter
between, and writes ticks of 255 and 257. A fifth planted fault drops
``meter[9]`` from the P4 window's compare five ahead
(``d1024_window_compare``). ``signoff run --only lock,design,bench,faults``
with four jobs on the final patch (18 min, beside other runs)::

   PASS  bench        15 of 15 items passed, 317 s
   PASS  faults       5 of 5 items passed, 778 s
   window_compare_without_bit_9 pass caught by bench:run/test=workload: BENCH FAIL group 0 result of edge 8990 (meter 310 port 15 length 1518): observed red 1538 bytes, model green 1538 bytes

The other four faults were caught by the same runs as in B1 to B3. The
new fault, applied to a copy with B3's bench, failed every run but
``counters`` as well, since ``twin_meters`` already ran alternating
stretches of 1 to 7 frames on m and m + 512, so a twin stood at every
distance. The review's failing case was in the specification's text, not
in the bench. The new case ``twin_window`` tests each compare alone: with
the fault switched on at any one distance from 1 to 6 in a scratch copy it
fails. Ticks of 255 and 257 are needed: with a clamp above 257 or from 255
on, B3's tick case passed and B4's fails (257 read back as 0x101).

A second run with mutants (``--only lock,design,bench,mutants``, 18 min)
gave 28 of 30 and 19 of 20, with the survivors of B3. The bench runs summed
39.2 and 36.2 s in the two runs, under the design's 40 s, the sweep run
alone 23.8 to 24.6 s. The derivative's RTL did not change, so S35's
sign-off of both levels stands for it. The bench with the new cases has
not yet run in a whole sign-off run; it runs in ``make signoff``.

Run S38: CI on the final bench
==============================

``.ci/run`` with an empty ``HOME`` in a clean clone of commit 219092d,
which holds the bench of run B4 and the derivative's outline goals, passed
in 661 s, 11.0 minutes. The derivative's bench and coverage ended at 652
to 658 s.

==============================================================
Runs P1 to S41: release 1.5 closed and released
==============================================================

The runs below changed the derivative top's grid for its drop, tied the
own checks to the flow's extraction by content, built the derivative's
hand-off folders and digests, and signed off and released every
configuration from one clean checkout.

Runs P1 and P2: the derivative top's grid
=========================================

Sign-off's drop map of run S35 (``ir/VDD.voltage.csv``) put the worst
point, 9.92 mV (1.417%), on ``clkbuf_leaf_9_clk`` at (118.5, 473.3 um).
The voltage along its row rose from 0.69008 V there to 0.69232 V at
x = 120.0 and 0.69466 V at the strip's east end, a rail drop of about
4.6 mV on top of a grid level of about 5.4 mV. Six of the eight worst
places, taken 3 um apart, were clock buffers 1.1 to 2.1 um east of the
partitions' halo (117.396 um). The query of the top's grid found the cause:
the core's M5 pattern puts its VDD straps at x = 116.50 um (cut by the
partition), 120.82 and 125.14 um and its VSS straps at 118.66 and
122.98 um, so the rails of the strip's west edge end at the halo and reach
VDD only at 120.82 um, 3.4 um away. The M6 straps there began at 120.82 um
for the same reason.

Two grids were laid out in the working build with the flow's own stages
from the power grid on, and judged with ``signoff run --only
slack,electrical,ir`` of the derivative's top. The table below gives the
figures. The drop figures of P1 and P2 are not sign-off's figure of a
whole run: the IR check took 20.7 and 20.2 mW in all against 155 mW, since
the partitions' power enters only where the ``levels`` check judges a
passing run of the partition on the same stream (found in run P3), so they understate the drop and do not compare with
S35's. Run S44 gives P2's grid with the whole power.

==========================  =================  =================  ==================
Figure                      Run S35            P1: second M5 set  P2: one VDD strap
==========================  =================  =================  ==================
Added straps                none               VDD and VSS every  VDD at 117.58 um
                                               4.32 um from
                                               117.58 um
VDD drop                    1.417% (9.92 mV)   0.89% (6.23 mV)    1.16% (8.09 mV)
VSS drop                    1.10% (7.67 mV)    0.88% (6.13 mV)    1.01% (7.10 mV)
Setup, slow corner          +30.6 ps           -23.4 ps           +35.8 ps
Hold                        +11.9 ps           +8.1 ps            +12.0 ps
Tree of clk: levels         5                  8                  5
Tree latency (builder)      187.3 to 210.0 ps  262.7 to 278.2 ps  197.2 to 217.4 ps
Delay buffers to balance    2                  0                  2
==========================  =================  =================  ==================

P1 put a second M5 set a quarter pitch east of the core's across the whole
strip. Its drop fell to 0.89%, but the tree builder made the top's register
tree three levels deeper, and its registers came 41 ps after the
partitions' (``Balance: 0 delay buffers, the top's registers at 331.2 ps
against 289.8``). The balance step can only delay the top's tree, so the
input budgets, which count from its mean arrival, left the scan inputs into
partition 3 short::

   FAIL  slack        35 of 36 items passed, 38 s
           fail setup/func/SS: -0.023388 ns (at least 0), scan_in[24] to u_partition3/scan_in[0]; 4 of 5095 endpoints miss, by 0.04636 ns in all

P2 adds one VDD strap just outside the halo and was kept (commit 40a75d0),
since its tree is as in S35 and its timing passed. Its worst VDD point at
the reduced power was again a clock leaf buffer at the strip's west edge,
(118.7, 459.8 um). With the whole power, run S44 showed that the strap
did not gain, for a cause found only then: it lies west of the strip's
rows. The deeper tree of P1 was not traced to its cause, and the balance
step's one-sided delay is listed as a weakness.

Run C1: the flow's extraction tied by content
=============================================

The final stage now writes ``final.tie.sha256`` with the SHA-256 of its
DEF, netlist and parasitics (commit f144194). On the derivative's
partition, ``make check-1024-insertion-partition CHECK_CORNERS=slow`` was
run three times: on the build (pass), on a copy whose DEF had one cell
moved by ``tests/faults/relaid_partition.py`` after extraction, and on a
copy made without dates, its parasitics dated 2020 and its DEF newer. The
second fails and the third passes, where the date tie would have failed
it::

   moved _09687_ (INVx1_ASAP7_75t_R) 54 DEF units east in .../ft/meter_partition_1024/final/final.def
   FAIL .../ft/meter_partition_1024/final/final.spef is not of the layout judged: it was written with a DEF of SHA-256 4b48a72d1536d670 (.../final.tie.sha256), and .../final.def has 18c12b0d7f853118
   PASS .../ft2/meter_partition_1024/final/final.spef was written with .../ft2/meter_partition_1024/final/final.def in one stage (SHA-256 4b48a72d1536d670, ...)

The same fault is planted in the derivative partition's configuration
(``older_flow_extraction``) and runs in every whole sign-off run of it.

Run L1: the layouts of the release commit
=========================================

In the working build at LAYOUT_THREADS = 8, ``make views d1024 d1024-views
a1 a2`` reran every stage whose inputs changed: the final stage of every
level (its script now writes the tie record), release 1.4's top from the
power grid on (its script gained the strap step, unused there), the A1 and
A2 partitions' ECOs and all views. Release 1.4's six final DEFs and streams
stayed equal to run S33's (``REBUILT PASS: 6 of 6``). The derivative's two
final layouts were written to ``checks/release_1_5.digests`` by ``make
rebuilt-digests REBUILT_TABLE=checks/release_1_5.digests REBUILT_RUN=L1``
(commit 16c5cd2), and with one cell of the derivative's top moved in a copy
of its stream by ``tests/faults/moved_cell.py`` the check fails::

   PASS meter_partition_1024 DEF equal, stream equal but for dates
   FAIL meter_top_1024       DEF equal, stream differs
   REBUILT FAIL: 1 of 2 layouts as recorded

That fault is planted as ``changed_top_1024`` in the derivative top's
configuration.

Runs S39 to S41: clean runs stopped
===================================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in a clean clone
of commit 425882f (run S39) rebuilt every level in about a minute each and
then failed the first configuration's planted faults::

   FAIL  faults       7 of 9 items passed, 58 s
           fail slow_clock_leaf: the command exited with 2 and did not print 'FAIL port_offset'
           fail slow_clock_leaf_slew: the command exited with 2 and did not print 'FAIL slew clk'

Both faults change the partition's parasitics in place, and the content
tie of run C1 now rejected them before the check that the fault is for
could run. The faults that stand for a bad extraction now renew the
stage's tie record (commit c48fc86), and in the working build
``signoff run --only faults`` passed 9 of 9 at both levels of release 1.4
and 1 of 1 at the derivative's top. S39 was stopped.

``.ci/run`` with an empty ``HOME`` in a clean clone of 425882f (run S40),
beside S39, passed in 658 s, 11.0 minutes.

S41, on commit 6466493, was stopped after 17 minutes. Beside it, a faults
run of the derivative's partition in the working build with six jobs lost
``rate_hold_removed`` to the kernel's out-of-memory killer, one bench
compile holding 9.3 GB when it was killed::

   fail rate_hold_removed: no item of bench went from pass to fail (error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...)

Five such compiles side by side would take the whole 47 GB, so the
derivative partition's run now takes three jobs (commit ab91e67), and the
eight runs go in two lanes, release 1.4's and the derivative's, to fit the
session (commit cdd8bb9). The other faults of that run passed, among them
``older_flow_extraction``.

Run S42: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in a clean clone
of commit cdd8bb9 rebuilt every level, revision and the derivative, ran
the eight whole sign-off runs in two lanes, then every own check (113 min,
exit 2). The table below gives the
verdicts.

=========================  ==================================================================
Configuration              Verdict
=========================  ==================================================================
``meter_partition``        SIGNOFF PASS, 29 passed
``meter_top``              SIGNOFF PASS, 30 passed
``meter_partition_a1``     SIGNOFF PASS, 30 passed
``meter_top_a1``           SIGNOFF PASS, 30 passed
``meter_partition_a2``     SIGNOFF PASS, 30 passed
``meter_top_a2``           SIGNOFF PASS, 30 passed
``meter_partition_1024``   SIGNOFF FAIL, 28 passed, faults 5 of 6
``meter_top_1024``         stopped at its start (run S44 took its place)
=========================  ==================================================================

Release 1.4's figures equal run S33's in every column of the README's
table. The derivative partition's figures equal S35's (setup +50.0 ps,
hold +11.4 ps, 33.70 mW, drop 0.159%), and its bench passed 15 of 15 with
the cases of run B4, so the final bench has now run in a whole sign-off
run. Mutants were caught 28 of 30 and 19 of 20, with the survivors of B4,
and coverage was 100%. One planted fault was lost to memory, not caught
wrongly::

   FAIL  faults       5 of 6 items passed, 776 s
           fail pointer_wraps_at_512: no item of bench went from pass to fail (error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...)

At 22:28 the release 1.4 lane's A2 partition compiled its three planted
faults' benches while the derivative's partition compiled its own, beside a
release run in a second clone, and the kernel killed one compile (9.7 GB).
The fault was caught in run B4. The derivative's top run would have
read that failed partition report in its levels check, so it was stopped
at its start.

The own checks of release 1.4, A1 and A2 passed, ``check-rebuilt``
included (``REBUILT PASS: 6 of 6`` against run S33 and ``2 of 2`` against
release 1.5's table, so the clean checkout rebuilt the derivative's layouts
of run L1 exactly). ``checks-1024`` failed only the three checks that read
the top's sign-off folder (insertion at the top, flat timing and the drop
sum), since the top's run had been stopped. Run S45 ran them again.

Run S43: release runs
=====================

``signoff run --release`` ran on release 1.4's six configurations in a
second clean clone of cdd8bb9 beside S42, five jobs each, after ``make
views a1 a2`` (258 s), and on the derivative's partition in S42's clone
with three jobs and its own output folder. The record check of release
1.4's runs compared with run S33's rows, which S42 renewed unchanged::

   meter_partition release exit 0 at 1048 s: SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   meter_top release exit 0 at 1923 s: SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   meter_partition_a1 release exit 0 at 2948 s: SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   meter_top_a1 release exit 0 at 4103 s: SIGNOFF PASS meter_top_a1: 32 passed; not applicable: antenna, rebuilt
   meter_partition_a2 release exit 0 at 6161 s: SIGNOFF PASS meter_partition_a2: 31 passed; not applicable: antenna, rebuilt, levels
   meter_top_a2 release exit 0 at 7736 s: SIGNOFF PASS meter_top_a2: 32 passed; not applicable: antenna, rebuilt

The derivative partition's release run passed every check up to and
including its mutants and goals, and was stopped in its planted faults: at
23:32 the CI run S47 compiled the derivative's bench beside it, and the
kernel killed the compile of ``rate_hold_removed`` (9.9 GB). Run S46 made
the release run again with nothing beside it.

The derivative top's release run was not made: it needs the top's
figures of a whole run in ``runs/signoff.csv`` and a passed partition
report, and both came too late for a release run of about 30 minutes
before the session ended.

Run S44: the derivative's top
=============================

``signoff run --record`` of the derivative's top in S42's clone, with
every check but ``levels`` (``--only``), since the partition's report of
S42 had failed: 29 passed, ``SIGNOFF PARTIAL`` (38 min, beside S43). The
table below compares it with run S35.

===============================  ==============  ==============
Figure                           Run S35         Run S44
===============================  ==============  ==============
Setup, slow corner               +30.6 ps        +35.8 ps
Hold                             +11.9 ps        +12.0 ps
Full load                        155.03 mW       154.98 mW
Drop on VDD                      1.417%          1.408%
Drop on VSS                      1.10%           1.22%
Cell area                        1,776.2 um2     1,765.7 um2
Wire length                      156,575 um      157,435 um
===============================  ==============  ==============

The added VDD strap did not gain. Sign-off's worst VDD point moved to
``clkbuf_leaf_9_clk`` at (118.7, 459.8 um), 1.1 um east of the new strap,
at 9.86 mV, and the row there still rises by 3.4 mV over 2.3 um toward the
old strap. A query of the routed top found why: the strap (117.58 to
117.70 um) lies west of the east strip's rows, which start at 117.936 um,
so it meets the rails only in the ten channel rows between partitions (ten
via stacks from M2 to M5, against 177 vias to M6). It was placed from the
partitions' halo, not from the rows. The figures of runs P1 and P2 came
from ``--only`` runs, whose power without the partitions' was 20.2 mW
against 155 mW, so they do not show the grids' effect either. The VSS
worst point, 8.57 mV at ``clkbuf_leaf_15_clk`` (121.8, 90.7 um), lies
between VSS straps 4.3 um apart.

Run S45: the derivative's own checks
====================================

With S44's folder in place of the stopped top run, ``make -k checks-1024``
in S42's clone passed every check (178 s): insertion 341.6 ps and skew
44.4 ps at the top at the slow corner, flat timing +28.2 ps setup and
+12.0 ps hold (+33.4 and +12.0 ps in shift), scan paths through partition
3 +56.8 ps in and +28.2 ps out, the drop sum 1.567% against 2%, idle power
3.17 and 15.03 mW, scan shift through every chain, bump sites, Vt mix,
channels, spares, gated share, the sweep bound and the four-state run.

Run S46: the derivative partition's release run alone
=====================================================

With S42's failed folder and S43's stopped one kept aside, ``signoff run
--release -j 4`` of the derivative's partition ran in S42's clone with no
other run on the machine, into the folder that the top's configuration
reads. By 00:16, 37 minutes in, it had passed 24 checks (lock, size, structure,
design, placement, lvs, parasitics, slack, electrical, corners, equiv,
grid, crossings, rtl, routing, bench, clocks, constrained, exceptions,
sdc, power, coverage, macros and ir) and was still running drc, gatesim,
mutants and the planted faults. The session had to end before it did,
which stops it, so release 1.5's partition has no whole run that passed,
and the top's ``levels`` check was not run again.

Run S47: CI
===========

``.ci/run`` with an empty ``HOME`` in a clean clone of commit cdd8bb9,
beside S43's runs, passed in 684 s, 11.4 minutes.

Run P3: the strap over the rows
===============================

On a working tree of commit eaed1fa, ``flow/top/pdn.tcl`` placed the added
VDD strap from the rows instead of from the halo: centred three sites in
from the west end of the rows that begin east of the partitions. The
flow's power grid stage logged::

   east strip strap: partitions end at 116.856 um, rows at 117.936 um, VDD strap centred at 118.098 um

The strap (118.038 to 118.158 um) takes 2,664 vias from the strip's VDD
rails, as many as each core strap, against ten via stacks for the strap by
the halo, and the core's M6 straps now begin at 118.038 um. The top was
laid out again from the power grid on (47 s with four threads), and
``signoff run --only slack,electrical,power,ir`` judged it (7.8 min, four
jobs): setup +19.3 ps at the slow corner against +35.8 ps in S44, hold
+10.6 ps at the fast corner against +12.0 ps. The worst setup path is the
byte counters' forwarded add of group 0 (``word3[5]`` to
``sum_far[63]``), in the north of the east strip; the flow's own final
report gives it +4.8 ps against +28.0 ps before.

That run gave 20.4 mW in all, and a second one with ``levels,power,ir``
(8.3 min) gave the same: its ``levels`` check failed (``no run of its own
has judged this GDS``), and the partitions' power, 4 x 33.7 mW, enters the
IR check only where that check judges a passing run of the partition on
the same stream. The power check itself was in both runs, so the cause
given for P1 and P2 above was corrected. At the same reduced power the
worst VDD drop was 0.74% (5.18 mV, at the counter bank of group 0,
127.7 and 458.1 um) against 1.16% with the strap by the halo, and the
worst VSS drop 1.06% (7.4 mV at ``clkbuf_leaf_18_clk``, 121.6 and
333.2 um) against 1.01%. The figure with the whole power comes from the
clean run of the release commit.

Run L2: the release commit's derivative top
===========================================

In the working build at LAYOUT_THREADS = 8, the derivative's top was laid
out again from the power grid on; its final DEF equals P3's, made with four
threads. ``make check-rebuilt`` showed release 1.4's six layouts equal to
run S33's (release 1.4's top reran its power grid stage, whose script had
changed in a branch that it does not take), and ``make rebuilt-digests
REBUILT_TABLE=checks/release_1_5.digests REBUILT_RUN=L2 REBUILT_LAYOUTS=...``
wrote the derivative's two layouts (commit e381870). The partition's
digest is unchanged from L1. The picture ``doc/meter_top_1024_routed.png``
was drawn again from L2's stream by ``make d1024-doc-pictures``.

Run S48: a clean run stopped
============================

``make signoff --record`` from a clean checkout of cdd8bb9 ran from 00:29
to 00:51 (release 1.4's partition had passed) and was stopped once P3 had
shown the gain, so that the clean run is made of commit e381870 instead.

Run S49: make signoff from a clean checkout of e381870
======================================================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in a clean clone
of commit e381870 (00:55 to 02:58, 123 min, exit 2) rebuilt every level,
revision and the derivative, and all eight sign-off runs ended in SIGNOFF
PASS::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS meter_partition_1024: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_partition_a2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top_a2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS meter_top_1024: 30 passed; not applicable: frozen, antenna, rebuilt, record

``--record`` left release 1.4's rows and the derivative partition's rows
of ``runs/signoff.csv`` as they were; only the derivative top's rows
changed. Every own check of A0, A1 and A2 passed, and ``check-rebuilt``
gave 6 of 6 and 2 of 2. The derivative partition's run is the first whole
passing run of its release layout, with the bench of run B4 and all six
planted faults caught (the compile that ran out of memory in S42 passed
here, with no other run's faults stage beside it). Its figures equal
S42's: setup +50.0 ps, hold +11.4 ps, 33.70 mW, drop 0.159%, mutants 28 of
30 and control mutants 19 of 20.

The derivative's top, with the strap over the rows (run L2's layout), gave
setup +19.3 ps, hold +10.6 ps, 155.17 mW and a drop of 1.243% (8.70 mV, on
VSS; VDD 0.98%, 6.87 mV), against 1.408% on VDD in S44. The sum of both
levels' drops is 1.402% against 2%.

Of the derivative's own checks, one failed: the top's clock slew at the
slow corner, 61.6 ps at ``clkbuf_2_1_0_clk/A`` against 60 ps, in both
modes (58.9 ps at the fast corner)::

   over clkbuf_2_1_0_clk/A                                             61.6 ps
   FAIL slew clk         61.6 ps  limit  60.0 ps  2286 pins, 1 over, worst clkbuf_2_1_0_clk/A

The others passed: insertion 342.5 ps and skew 42.8 ps across the
hierarchy at the slow corner, flat timing +4.3 ps setup (``scan_out[31]``
through partition 3) and +0.7 ps hold at the fast corner
(``g_group[0].u_counter.sum_far[61]`` at its scan input), the scan paths,
idle and partial power, bump sites, Vt mix, channels, spares, gated share,
the sweep bound and the four-state run. The flat margins of S45 on the
strap by the halo were +28.2 ps and +12.0 ps.

Runs K1 and K2: the top's clock slew
====================================

The failing pin is the second level of the top's register tree. The tree
builder put its first level 97 um from the second with one wire each, and
the router took one of the two (``clknet_1_1_0_clk``) round by the strip's
east edge on M6 and M7, about 150 um in all, with a jog to x = 117.4 um at
the channel at y = 359 um. The builder times such a wire as straight.

K1, the builder's slew target lowered from 60 to 54 ps for the
derivative's top in the working build, gave a byte-equal tree and the same
61.6 ps, since the builder's own estimate of that wire was well below 54 ps.
It was not kept.

K2 puts a repeater of its driver's kind halfway on each tree net that
carries the clock to a single buffer over more than
``CLOCK_REPEAT_DISTANCE`` (90 um for the derivative's top; unset for
release 1.4), ahead of the trunk and the balance step
(``flow/top/cts.tcl``). It took the two first-level nets::

   Clock repeater 0 on clknet_1_0_0_clk, 97.6 um from clkbuf_1_0_0_clk to clkbuf_2_0_0_clk
   Clock repeater 1 on clknet_1_1_0_clk, 97.9 um from clkbuf_1_1_0_clk to clkbuf_2_1_0_clk
   Balance: partitions' registers at 289.8 ps, the top's at 307.1 ps
   Balance: 0 delay buffers, the top's registers at 307.1 ps against 289.8

The worst clock slew at the top fell to 58.7 ps at the slow corner
(``clkbuf_3_0__f_clk/A``, a 101 um net with three loads), and a partial
sign-off run (``--only slack,electrical,clocks``) gave setup +14.1 ps and
hold +13.1 ps. The top's registers now come 17 ps after the partitions',
which the balance step can't undo, since it can only delay the top's tree.

Run L3: the layouts of commit 7ac750f
=====================================

In the working build at LAYOUT_THREADS = 8, ``make views a1 a2 d1024
d1024-views`` reran release 1.4's top from the tree on (its tree script
had changed in a branch that it does not take) and the derivative's top
from the tree on. ``check-rebuilt`` gave 6 of 6 against run S33, and
``make rebuilt-digests ... REBUILT_RUN=L3`` wrote the derivative's two
layouts (commit 7ac750f). The picture was drawn again from L3's stream. A
clean clone of 7ac750f rebuilt every level to the same layouts in 278 s
(``check-rebuilt`` 6 of 6 and 2 of 2).

Run S51: CI
===========

``.ci/run`` with ``HOME`` set to a new empty folder, in a clean clone of
commit e381870 beside the first minutes of S49, passed in 724 s, 12.1
minutes. The commits after it change the derivative top's tree script, its
digest table and records; CI was not run again on them.

Run S53: a top run whose partition was not its own
==================================================

In a clean clone of 7ac750f with its own build folder, ``signoff run
--record --only ...`` of the derivative's top was given S49's partition
run through a link. Its ``levels`` check failed (``no run of its own has
judged this GDS``): the partition's stream, rebuilt in that clone, equals
S49's but for its dates, and the check ties the run to the stream's bytes.
Without it the power check took 20.4 mW in all, and the figures it wrote
were thrown away. The clone's build link was then pointed at S49's build
folder, where ``make d1024 d1024-views`` rebuilt only the derivative's top
(tree, route and final stages, 47 s) and ``check-rebuilt`` gave 6 of 6 and
2 of 2; S53b, S55 and S56 ran there. S49's own top folder was kept aside.

Run S50: release runs of release 1.4
====================================

In S49's checkout, ``signoff run --release -j 4`` ran on each of release
1.4's six configurations as soon as make signoff's own run of it had ended
(01:14 to 03:59), beside S49 and, from 03:01, S52. All six passed, and the
record check passed in each against ``runs/signoff.csv`` (whose release
1.4 rows S49 had left unchanged)::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meter_top_a1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS meter_partition_a2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meter_top_a2: 32 passed; not applicable: antenna, rebuilt

These runs are of commit e381870. The release commit differs from it only
in the derivative top's tree script (a branch that release 1.4 does not
take, whose six layouts stayed equal to run S33's in runs L3 and S53), the
derivative's digest table and top rows of ``runs/signoff.csv``, and
records; release 1.4's release runs were not made again on it.

Run S52: the derivative partition's release run
===============================================

In S49's checkout of e381870, ``signoff run --release -j 3`` of the
derivative's partition ran from 03:01 to 04:12 (72 min), beside S50's
release runs and S53b, with the bench of run B4 and the locked bench
patch, and passed::

   PASS  faults       6 of 6 items passed, 1128 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS meter_partition_1024: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The partition's files are the same at the release commit, whose changes
touch only the derivative's top and records. The lowest free memory seen
in S49 to S52, sampled every 30 s, was 3.4 GB, while S49's derivative
partition run compiled its planted faults beside two other runs.

Run S53b: the derivative top of the release
===========================================

``signoff run --record -j 3`` of the derivative's top, in the clean clone
of 7ac750f whose build link stood at S49's build folder, ran from 03:26 to
04:24 (57 min, beside S52) and passed every check, ``levels`` with S49's
partition run among them::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 17 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meter_top_1024: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +14.1 ps, hold +13.1 ps, 155.21 mW, cell area 1,836.1 um2, wire
159,792 um, mutants 30 of 30 and control mutants 19 of 20. The drop is
1.177% (8.24 mV on VSS at (121.4, 333.2 um), between VSS straps 4.3 um
apart); VDD drops 0.98% (6.87 mV) at the counter bank of group 0. Its rows
of ``runs/signoff.csv`` were committed as commit 01b34b0, the release
commit, and the clone was moved to it (only that file changed).

The table below gives the top's drop on the three grids with the whole
power (runs S44, S49 and S53b).

=========================  =================  =================  ==================
Figure                     Strap by the halo  Strap over the     Strap over the
                           (S44)              rows (S49, L2)     rows, repeaters
                                                                 (S53b, L3)
=========================  =================  =================  ==================
Worst drop                 1.408%, VDD        1.243%, VSS        1.177%, VSS
VDD                        1.408% (9.86 mV)   0.98% (6.87 mV)    0.98% (6.87 mV)
VSS                        1.22% (8.57 mV)    1.24% (8.70 mV)    1.18% (8.24 mV)
Sum with the partition     1.567%             1.402%             1.336%
=========================  =================  =================  ==================

Run S56: the derivative's own checks on the release layout
==========================================================

``make -k checks-1024`` in the same checkout after S53b passed every check
(exit 0): insertion 363.0 ps and skew 67.5 ps across the hierarchy at the
slow corner (arrivals 295.5 to 363.0 ps; 42.8 ps in S49), the top's port
registers 12.8 ps from their mean, clock slew 58.7 ps at the top
(``clkbuf_3_0__f_clk/A``) and 53.7 ps in the partition, flat timing
+12.6 ps setup (``scan_out[25]`` through partition 3) and +4.1 ps hold at
the fast corner, the scan paths through partition 3 +46.6 ps in and
+12.6 ps out, the drop sum 1.336% against 2%, idle power 3.17 and
15.19 mW, partial power of the top 47.49 mW, ``scan_en`` slew 82.5 ps,
SLVT 15.4% and 11.2%, spares 1.88% and 1.80%, gated share 97.4% and
96.6%, the sweep bound, bump sites, channels, scan shift of every chain and
the four-state run.
