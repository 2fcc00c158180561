..
   ==========================================================================
   release_1_1.rst : runs of release 1.1, idle power and clock gating
   ==========================================================================

===================================================
Runs S22 to S25: release 1.1, paced sweep and gates
===================================================

Release 1.0 drew about as much power with no traffic as under full load,
because the sweep refreshed a meter in every free cycle and the macro views
charge every edge at every macro clock pin. Release 1.1 paces the sweep to
one refresh in 128 slots, carries a valid bit in every stage, and clocks
every register group of four or more flops and every macro clock pin
through a gate. The runs below measured release 1.0 as the baseline, laid
the new RTL out, found what sign-off and the own checks failed, and signed
the result off from a clean checkout.

Run S22: release 1.0 measured as the baseline
=============================================

Commit 48a4dad was checked out beside the project with a build folder of
its own and laid out with its own ``make`` targets. Its final DEFs and
synthesized partition netlist have the SHA-256 of the inputs of release
1.0's release runs (S21). The project's new idle and partial-load power
checks and the gated-share check then ran on that build.

::

   FAIL idle power 38.2723 mW  limit 7.6545 mW          (partition)
   FAIL idle power 183.1613 mW  limit 36.6323 mW        (top)
   FAIL gated share of meter_partition: 66 of 2050 flops behind a gate (3.2%, limit 95.0%)
   FAIL gated share of meter_top: 789 of 1990 flops behind a gate (39.6%, limit 95.0%)

The macros are 33.07 mW of the partition's 38.27 mW at idle, the clock
pins of ten macros charged on both edges of every cycle. The partial-load
figures of ``test=idle`` are 39.16 mW and 188.11 mW. Sign-off's workload
power of release 1.0 is 51.20 mW and 240.09 mW (S21's reports). The idle
limits of the checks are one fifth of these idle figures.

Layout of release 1.1
=====================

The first layout of the gated partition clocked each wide stage gate's
few hundred flops through one gate, behind which the tree builder hung a
tree of its own. The layout now copies every gate whose sinks spread wider
than one clock cluster into one copy per cluster, after global placement,
so that each copy stands where a leaf buffer would (53 gates became 144 in
the partition, 40 became 109 at the top). The memory gates stand beside
their memory's clock pin as leaves of the tree. With the builder's skew
bound at 40 ps the ungated port registers came a gate's delay early, 25 ps
from the mean; at 25 ps they stay within 8 ps. Paths between two gates'
leaves share only the top of the tree, so setup is repaired to 30 ps behind
the tree and 20 ps at routing. The equivalence jobs of the placed partition
ended without an answer once gates were copied, since two copies' latches
can power up apart; they now start from a two-cycle reset.

The A1 net patch was written for release 1.0's netlist by synthesized net
names. It now finds every net by its function, and its first run on the new
A0 left A1 at -21.3 ps, on two paths:

::

   u_control.cfg_rdata[0]$_DFF_P_/D                  907.5  928.8  -21.3 (VIOLATED)
   u_datapath.u_peak_product.partial[18]$_DFF_P_/D   899.0  900.1   -1.1 (VIOLATED)

The second path is A0's, slowed by 57 ps because a threshold pin of the
patch was moved to the first net by name that carried its value, a net in
the middle of the peak product. The patch now takes the net of that value
with the fewest gates behind it. The first path is the read multiplexer's,
to which the LENGTH read-back added an OR behind the last inverter; a NAND
beside that inverter now takes its place, and the inverter is tied off.
A1 then met timing in the flow's extraction at +6.6 ps.

Run S23: make signoff on the working build
==========================================

``make signoff`` ran on the working build of commit 9270531. Every
sign-off check of the four configurations passed but these.

::

   FAIL  faults       8 of 9 items passed
         fail slow_clock_leaf: the command exited with 0 and did not print 'FAIL port_offset'
   FAIL  record       11 of 16 items passed       (every configuration: the figures of release 1.0)
   FAIL  levels       0 of 1 items passed         (both tops: the partition's run said FAIL)

The planted slow clock leaf took ``clknet_leaf_0_clk``, which now feeds
gate copies and no port register, and four times its wire moved no port
register out of the 30 ps window. The fault now slows the clock net that
reaches most P0 header registers tenfold (port offset 38.2 ps, clock-pin
slew 126 ps, both caught).

Of A1's own checks, the scan shift failed chain 1 of every partition
(``the pattern does not come out of scan_out[1] within 1000 flops``). A
hold buffer on the scan link out of ``request_control`` had counted as a
functional load of that register, so the patch moved it behind the new OR
of the CONTROL select. Buffers that lead only to scan inputs now stay on
their net, and A1's chains shift (8 chains, 2,061 flops). The patch's own
proof compares function inputs with scan held off, so it could not see
this; the scan-shift check did. A1's partial-load figure ran A0's bench on
A1 and failed; it now runs A1's patched bench and model. The rest of the
own checks passed on both revisions.

Run S24: make signoff --record in a clean checkout
==================================================

``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``
ran in a fresh clone of commit 927c5a6 with an empty build folder. It
exited 0 after 59 minutes 34 seconds, layouts of both levels and both
revisions included; ``make ci`` ran beside it in another clone and passed
in 16 minutes 28 seconds. The final DEFs of both A0 levels and of A1's
partition have the SHA-256 of those of run S23's working build.

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN meter_top_a1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every own check of both revisions passed, among them these lines.

::

   PASS idle power 2.1071 mW  limit 7.6545 mW
   PASS idle power 10.5920 mW  limit 36.6323 mW
   PASS gated share of meter_partition: 2009 of 2060 flops behind a gate (97.5%, limit 95.0%), 51 on the free clock (limit 51)
   PASS gated share of meter_top: 1923 of 1990 flops behind a gate (96.6%, limit 95.0%), 67 on the free clock (limit 67)
   SWEEP BOUND PASS: the formula is the worst case in every case
   PASS flat setup slack     12.1 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack      9.2 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   SCAN SHIFT PASS: 8 chains, 2061 flops                    (A1)
   BASE LAYERS PASS for meter_top: 15 layers, 0 differences  (A1)

The open item of A1's top is the one row of ``signoff/pending``: its
reason names the three starts tried for ``[frozen]``, each seen on this
machine, and the base-layer comparison stands in. The record of this run
is ``runs/signoff.csv``.

Run S25: release runs
=====================

``signoff run signoff/NAME.toml --release -j 10`` ran for each of the four
configurations in the same clone, brought to commit 2127bc2, whose changes
over 927c5a6 are documents and the record alone; ``make views a1`` there
rebuilt nothing. The four runs took 51 minutes.

::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL meter_top_a1 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
   ERROR goals        6 of 7 items passed
         cells_moved: this run measured no figure cells_moved

The release bars admit no open item, so the A1 top's release run fails on
the one item that ``signoff/pending`` holds as a fault of the command
itself, and on nothing else. Release 1.1 is made from commit 2127bc2.

Before and after
================

The table below gives release 1.0 (S20, S21 and S22) against release 1.1
(S24). Power is at the typical corner, idle and partial load without the
fixed macro figures, full load as sign-off measures it with them. Slacks
are sign-off's, at the slow corner for setup and the worst corner for hold.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
Idle power, partition                  38.27 mW                2.11 mW
Idle power, top with partitions        183.16 mW               10.60 mW
Partial load (``test=idle``),          39.16 mW                6.78 mW
partition
Partial load, top with partitions      188.11 mW               38.91 mW
Full load (sign-off), partition        51.20 mW                23.27 mW
Full load (sign-off), top              240.09 mW               117.15 mW
Flops behind a gate, partition         66 of 2,050 (3.2%)      2,009 of 2,060 (97.5%)
Flops behind a gate, top               789 of 1,990 (39.6%)    1,923 of 1,990 (96.6%)
Setup, partition and top               +27.1 ps, +59.0 ps      +45.0 ps, +57.3 ps
Hold, partition and top                +13.9 ps, +6.6 ps       +12.9 ps, +11.6 ps
A1 partition setup and hold            +16.5 ps, +12.5 ps      +20.9 ps, +9.2 ps
Insertion, top pin to any sink         311.4 ps                323.0 ps
Skew across the hierarchy, partition   41.9 ps, 31.4 ps        38.6 ps, 17.6 ps
Port registers from the mean           8.1 ps, 10.0 ps         7.7 ps, 8.0 ps
Clock-path slew, partition and top     58.2 ps, 59.1 ps        53.6 ps, 53.1 ps
Static drop, partition, top, sum       0.378%, 1.318%, 1.696%  0.160%, 0.807%, 0.967%
A1 spare cells, reconnected pins       37, 176                 45, 159
=====================================  ======================  ======================

Release 1.1 draws 5.5% of release 1.0's idle power in the partition and
5.8% at the top, against the target of 20%, and full load falls by more
than half at both levels, against the target of a fifth. Most of the
saving is the macro clocks: at full load an operation now clocks one state
bank for its read, one for its write-back and one rate table, three of ten
macro clock pins.

Not checked or weak
===================

- The pacing is invisible at the pins, since a refresh never changes a
  result. Three mutants of the partition (the pacing compare inverted, a
  pacing count bit stuck at 1, the sweep pointer gate's clock inverted)
  and two of the top's draw (the pacing compare, the due count's decrement
  condition) survive every bench, the extra bench included; the bars are
  met with them.
- The equivalence checker proves the partition from a two-cycle reset with
  its control rule off, since copied gates' latches may power up apart.
- The power figures rest on typical-only macro views and the
  specification's fixed macro power, so they are estimates.
- The settings of the tree (skew bound 25 ps, setup margins 30 and 20 ps)
  were judged on one layout each; run-to-run spread was not measured.

Results of release 1.1
======================

The table below gives each target of the specification against release
1.1 at 0.833 ns, from run S24 (``make signoff --record`` in a clean
checkout of commit 927c5a6) unless another run is named. It stood in the
README until release 1.3. Release 1.1 is made from commit 2127bc2 and
rebuilds from it with ``make``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Target
     - Limit
     - Release 1.1, A0 (S24)
     - Release 1.1, A1 (S24)
   * - Clock period in function
     - 0.833 ns
     - 0.833 ns
     - 0.833 ns
   * - Setup, func, SS, extracted
     - no violation
     - partition +45.0 ps, top +57.3 ps
     - partition +20.9 ps, top +57.3 ps
   * - Hold, every corner
     - no violation
     - partition +12.9 ps, top +11.6 ps
     - partition +9.2 ps, top +11.6 ps
   * - Flat timing across the hierarchy (own check)
     - no violation
     - setup +12.1 ps, hold +9.2 ps
     - setup +12.0 ps, hold +9.1 ps
   * - A1 in the flow's extraction, A0 margins (own check ``check-a1-margins``)
     - 10 ps; A0 keeps each loss + 15 ps
     - --
     - +6.6 / +9.5 ps (fails)
   * - Insertion, top pin to any sink (flat, own check)
     - at most 595 ps
     - 323.0 ps
     - same trees
   * - Insertion inside a partition (own check)
     - at most 350 ps
     - 156.5 ps
     - same trees
   * - Skew across the hierarchy, inside a partition (own check)
     - 100 ps, 80 ps
     - 38.6 ps, 17.6 ps
     - same trees
   * - Port registers from the mean (own check)
     - within 30 ps
     - partition 7.7 ps, top 8.0 ps
     - same trees
   * - Clock-path slew, every tree pin, slow (own check)
     - at most 60 ps
     - partition 53.6 ps, top 53.1 ps
     - same trees
   * - Clock-pin slew at typical
     - at most 60 ps
     - partition 29.7 ps, top 23.3 ps
     - partition 29.7 ps, top 23.3 ps
   * - SLVT share of cells (own check)
     - at most 35%
     - partition 11.5%, top 8.2%
     - same cells
   * - Starting utilization of the partition (own check)
     - 53%
     - 52.94%
     - --
   * - Plain channels (own check)
     - at most 12 um
     - 10.242 um
     - same
   * - Idle power, own stimulus, no fixed macro figures (own check)
     - at most 7.65 mW and 36.63 mW
     - 2.11 mW, 10.60 mW
     - 2.11 mW, 10.60 mW
   * - Partial load, ``test=idle``, no fixed macro figures
     - none, reported
     - 6.78 mW, 38.91 mW
     - 6.94 mW, 39.55 mW
   * - Full-load power, sign-off's workload
     - at most 41.0 mW and 192.1 mW
     - 23.27 mW, 117.15 mW
     - 23.36 mW, 117.48 mW
   * - Flops behind a clock gate (own check)
     - at least 95%, no flop free beyond those listed
     - 97.5%, 96.6%
     - same but the spare flop
   * - Static IR drop
     - 0.5%, 1.5%, 2% in all
     - 0.160%, 0.807%, 0.967%
     - same
   * - Refresh bound of the sweep
     - a quarter of the wrap (131,072 cycles planned)
     - 131,199 cycles, 262,271 with RATE holds (own check ``check-sweep-bound``)
     - same
   * - Spare cells
     - about 2%, flop within 25 um
     - partition 1.98%, top 1.98%
     - reach kept
   * - Cells added, removed, resized, moved
     - 0 each
     - --
     - partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured
   * - Base layers of A1 against A0 (own check)
     - no difference
     - --
     - 0 differences on 15 layers at both levels
   * - Scan chains (own check)
     - every chain shifts
     - 8 and 40 chains
     - 8 and 40 chains
   * - Throughput, latency
     - 1,190 Mpps; 12 cycles
     - 1,191 Mpps, 9 cycles
     - 1,191 Mpps, 9 cycles
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20
     - --
   * - DRC and LVS
     - no marker beyond a stock block's
     - pass at both levels
     - pass at both levels
   * - Outline
     - 7,853 and 56,720 um2
     - 7,808.6 and 56,449.5 um2
     - same
   * - Cell count (sign-off's synthesized cells)
     - about 102,000 planned
     - 4 x 8,335 + 6,595 = 39,935
     - --
