..
   ==========================================================================
   release_1_3.rst : runs of release 1.3, revision A2 in metal only
   ==========================================================================

=====================================================
Runs F8 to S32: release 1.3, revision A2, packet mode
=====================================================

Release 1.3 adds revision A2 to release 1.2: LENGTH bit 1 (``packets``)
makes every frame of a partition cost 64, by a metal-only patch on the
final layout of revision A1 (specification section 13). Revisions A0 and
A1 are release 1.2's and are not laid out again. The runs below tried the
patch three ways until it met timing, tried the sign-off configurations
on the working build, and signed the result off from a clean checkout.

Run F8: first patch, RVT gates on the keep and clear nets
=========================================================

The first version of ``eco/partition_patch_a2.py`` (in the working tree
before commit fcbe7a7) gated the clamp where the sign reaches the P2 bytes
register: an AND2 on the keep net of eight bits, a NAND2 of that net for
the five bits with a NOR2, an AND2 at the input of bits 13 and 14, and an
AO22 after bit 6's AND2, all RVT, since the plan asked for no SLVT gate on
the hold path from the ``packets`` flop. The patch passed its simulation,
the ECO route ended with 0 violations and the equivalence checker proved
the netlist equal, but the flow's extraction missed setup.

::

   u_wire_bytes.bytes[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   839.7  871.9  -32.2 (VIOLATED)
   u_wire_bytes.bytes[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  852.1  881.2  -29.1 (VIOLATED)
     8   7.4   67.5   60.7  765.2 ^ spare_8_AND2x2_4/Y (AND2x2_ASAP7_75t_R)
     1   2.1   40.0   55.0  871.4 ^ spare_7_AO22x1_7/Y (AO22x1_ASAP7_75t_R)

The RVT AND2 took 60.7 ps driving eight loads over 16 um from the nearest
free group, and the AO22 55.0 ps. Bit 13's AND2 stood 25 um away. The
first script also picked the clamp's complement from one seed of vectors,
in which the sign is almost never set; it now draws short frames in half
the vectors and checks every candidate in all four seeds.

Run F9: one SLVT OR2 on the sign, early nets for the top bits
=============================================================

The clamp's sign reaches bits 0 to 12 through one net (the AND4 output)
that six gates read. One OR2 with ``packets`` at those six loads clears
all 13 bits, and the groups' OR2 spares are SLVT only. Each round of the
search now takes the net that clears most of the remaining bits given the
ones already taken, then the earliest, so bits 13 and 14 are cleared by
AND2 gates on nets of the length register's top bits, off the sign's
path. Bit 6 took two NAND2 gates in place of its AND2.

::

   u_wire_bytes.bytes[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  827.7  839.3  -11.6 (VIOLATED)
     6   9.9   50.4   40.5  731.4 v spare_8_OR2x2_5/Y (OR2x2_ASAP7_75t_SL)
     9   6.9   47.7   37.0  768.4 ^ _13967_/Y (INVx2_ASAP7_75t_SL)
     1   5.5   69.5   25.3  793.7 v spare_7_NAND2x1_1/Y (NAND2x1_ASAP7_75t_SL)
     1   3.6   96.3   44.3  838.0 ^ spare_8_NAND2x1_1/Y (NAND2x1_ASAP7_75t_SL)

Bit 6 still passed the OR2 and the keep inverter, now with nine loads,
and its last NAND2 drove 16 um into the register (96 ps of slew, 47.6 ps
of setup time).

Run F10: bit 6 off the clamp's path
===================================

Bit 6 now reads the keep condition from a spare inverter of the sign
ahead of the OR2, since ``(keep & sum) | packets`` needs no clamped keep,
and its last NAND2 takes the spare nearest the register. The patch
connects 14 spares and moves 15 pins, and the flow's extraction keeps A1's
worst slack (commit fcbe7a7).

::

   spare cells used: 14 (AND2x2 RVT 3, INVx2 RVT 1, INVx2 SLVT 1, NAND2x1 RVT 2, NAND2x1 SLVT 3, OR2x2 SLVT 3, SDFHx1 RVT 1)
   pins reconnected: 15, of which tied: 1
   clamp net _07955_    clear by OR2x2, clears bits 0,1,2,3,4,5,6,7,8,9,10,11,12, 6 loads moved
   clamp net _07912_    keep by AND2x2, clears bits 14, 1 loads moved
   clamp net _05473_    keep by AND2x2, clears bits 13, 4 loads moved
   PATCH PASS: 4 seeds of 2048 vectors agree with the A2 RTL at 2890 register, memory and clock gate inputs
   worst slack max 26.6    (A1: 26.8)
   worst slack min 11.6    (A1: 11.6)
   ECO: no cell added, moved, resized or removed
   Verdict: EQUIVALENT (exit 0)

The three layouts differ only in the patch; each was the ECO stage on
A1's final database of release 1.2, and each took under two minutes.

Run S30: sign-off trials on the working build
=============================================

Sign-off ran on F10's layouts in the working build before the clean run.

- The top's start tried first was A1's final top layout, as the plan
  asks. It is A0's top DEF itself, and sign-off refused it: ``frozen.start
  is the final layout itself``. A1's final top netlist as the start passes
  the frozen check (4 of 4) and measures 0 cells added, removed and
  resized, but not cell movement, as for A1. The item stands in
  ``signoff/pending`` with a 'tool:' reason, and check-base-layers-top on
  A2's merged stream stands in.
- The partition's whole run failed on two items: ``bench/runs: 20 runs
  (at most 12)``, since the A2 tests had a run each, and ``record``, since
  ``runs/signoff.csv`` held no A2 row yet. Every other check passed,
  the three planted faults among them (the base layers, the ``packets`` bit
  read one stage late and a frame cost of 65 each caught). The bench now
  runs A1's revision tests and the eight packet tests as one run,
  ``test=revision_a2``, beside the eleven held runs; its design check
  then passed (14 of 14).
- ``make checks-a2`` passed every check but the drop sum, which ran before
  the partition's report existed.

Run S31: make signoff --record in a clean checkout
==================================================

Commit 65ef33e was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt every level and revision from RTL to GDS,
wrote the hand-off views of all six folders, ran the six sign-off
configurations and the own checks of the three revisions (106 min, exit
0). ``runs/signoff.csv`` is that run's record.

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN meter_top_a1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS meter_partition_a2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN meter_top_a2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=24.426 period_ns=0.769 setup_slack_ns=0.03631 hold_slack_ns=0.011434   (partition A2)
   figures: ... power_mw=123 period_ns=0.769 setup_slack_ns=0.027642 hold_slack_ns=0.011134      (top A2)

The two tops are open on ``goals:cells_moved`` alone, their 'tool:' rows.
A2's partition passes every check, its three planted faults among them
(faults 3 of 3), and its equivalence and RTL checks prove the final
netlist equal to the RTL patched by A1 and A2; the equivalence checker
proved it too (``make equiv-partition-a2`` in S31's checkout after the
run, from the reset, since ``make signoff`` did not yet depend on it; it
now does, for A1 as well). Every own check of
A0, A1 and A2 passed; those of A2:

::

   SCAN SHIFT PASS: 8 chains, 2062 flops
   SCAN SHIFT PASS: 40 chains, 10238 flops
   PASS four-state run of build/a2/rtl
   PASS flat setup slack     27.6 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack      8.7 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   BASE LAYERS PASS for meter_partition: 15 layers, 0 differences
   BASE LAYERS PASS for meter_top: 15 layers, 0 differences
   PASS insertion                    309.1 ps  limit 595.0 ps  from the top's clk pin, 10288 sinks, slow
   PASS skew                          29.8 ps  limit 100.0 ps  across the hierarchy, 279.3 to 309.1 ps, slow
   PASS slew clk         53.4 ps  limit  60.0 ps  2468 pins, 0 over, worst clkbuf_leaf_25_clk/A
   PASS gated share of meter_partition: 2009 of 2062 flops behind a gate (97.4%, limit 95.0%), 53 on the free clock (limit 53)
   PASS IR drop sum 1.141%  limit 2.0%
   PASS idle power 2.2952 mW  limit 7.6545 mW
   PASS idle power 11.4781 mW  limit 36.6323 mW

The clock tree is A1's: sign-off's frozen check keeps the clock tree, and
the extracted insertion and skew of A2 differ from A1's by at most 0.2 ps,
from the coupling of the rerouted nets beside the clock wires (partition
157.8 and 157.6 ps, skew 22.2 ps in both, flat 309.1 ps in both). The
partition's mutants are 28 of 30 and 19 of 20, and the top's 30 of 30 and
18 of 20; coverage is 100% of lines and branches. check-rebuilt was
written after S31's commit and ran on S31's build folder by hand (below).

Run S32: release runs of release 1.3
====================================

Release 1.3 is made from commit 643802c. In S31's checkout, moved to that
commit, make found nothing to rebuild and ``check-rebuilt`` passed, and
``signoff run --release -j 10`` ran on each of the six configurations in
turn (04:48 to 06:16).

::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL meter_top_a1 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
   SIGNOFF PASS meter_partition_a2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL meter_top_a2 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
           error cells_moved: this run measured no figure cells_moved; ...

The two tops fail on ``goals:cells_moved`` alone, their 'tool:' rows,
since a release admits no open item. The record check passed in every
run against S31's ``runs/signoff.csv``. ``make ci`` passed in a clean
clone of 643802c with a fresh HOME beside the release runs, in 18.1 min.

Revisions A0 and A1 rebuilt
===========================

Make rebuilt A0 and A1 in S31 from the committed files. Their final DEFs
have the SHA-256 of run S28's, and their streams differ from S28's only
in the dates that the stream writer stamps into the library and structure
headers (214 such records in a partition stream, 292 in a top stream).
``check-rebuilt`` compares both with the digests recorded from S28
(``checks/release_1_2.digests``), without those dates.

::

   PASS meter_partition      DEF equal, stream equal but for dates
   PASS meter_partition_a1   DEF equal, stream equal but for dates
   PASS meter_top            DEF equal, stream equal but for dates
   PASS meter_top_a1         DEF equal, stream equal but for dates
   REBUILT PASS: 4 of 4 layouts as recorded

The check fails on release 1.1's build (``REBUILT FAIL: 0 of 4 layouts as
recorded``). A1's net patch is written again by the shared proof and
writer of the two patch scripts, and is byte-equal to S28's.

The patch and its endpoints
===========================

The patch's cells by kind and threshold voltage, from its report:

======  ========  =====  ===================================================
Kind    Vt        Count  Use
======  ========  =====  ===================================================
SDFH    RVT       1      the ``packets`` flop
OR2     SLVT      3      the clamp, the flop's hold term, the read-back term
NAND2   SLVT      3      bit 6 (two), the read data bit 1
NAND2   RVT       2      the flop's next value
AND2    RVT       3      bits 13 and 14, the flop's reset
INV     SLVT      1      the keep condition for bit 6
INV     RVT       1      ``packets`` from the flop's inverted output
======  ========  =====  ===================================================

15 pins moved: six loads of the sign onto the OR2, bits 13 and 14's early
nets (five loads), bit 6's register input, bit 1 of the read data register,
the read multiplexer's last inverter tied off, and the scan input of
``tick_count[4]``. The flop joins the chain ahead of ``tick_count[4]``.

The table below gives the slack of the endpoints that the patch changes,
setup at the slow corner and hold at the fast one, in sign-off of A1 (run
S28) and of A2 (run S31), each on the worst path into the endpoint
(``eco/endpoint_table.py``). Bits 1, 2, 4, 5, 7, 8, 9, 11 and 12 of the P2
bytes register follow bits 0, 3 and 10 (losses of 52 to 53 ps).

========================================  ==========  ==========  ==========  ==========  ==========  ==========
Endpoint                                  Setup       Setup       Change      Hold        Hold        Change    
                                          before      after                   before      after                 
========================================  ==========  ==========  ==========  ==========  ==========  ==========
``spare_7_SDFHx1_14/D``                   --          +260.8      --          --          +28.8       --        
``spare_7_SDFHx1_15/D``                   +328.4      +291.5      -36.8       +16.8       +21.0       +4.2      
``u_control.cfg_rdata[1]/D``              +117.8      +90.6       -27.1       +57.7       +69.6       +11.9     
``u_control.tick_count[4]/SI``            +619.2      +463.5      -155.7      +24.4       +76.2       +51.9     
``u_wire_bytes.bytes[0]/D``               +97.9       +45.5       -52.4       +24.4       +24.4       +0.1      
``u_wire_bytes.bytes[10]/D``              +126.2      +73.8       -52.4       +48.3       +52.0       +3.6      
``u_wire_bytes.bytes[13]/D``              +85.3       +84.4       -0.9        +44.5       +44.8       +0.4      
``u_wire_bytes.bytes[14]/D``              +113.7      +112.8      -0.9        +42.4       +47.5       +5.1      
``u_wire_bytes.bytes[3]/D``               +95.9       +42.7       -53.3       +42.5       +42.5       +0.1      
``u_wire_bytes.bytes[6]/D``               +96.4       +54.5       -41.8       +52.5       +64.1       +11.6     
========================================  ==========  ==========  ==========  ==========  ==========  ==========

The bits of the P2 bytes register lose 52 ps to the OR2 on the sign and
its wires (16 um to the nearest free OR2), bit 6 loses 42 ps through its
two NAND2 gates, bits 13 and 14 under 1 ps, and ``cfg_rdata[1]`` 27 ps.
A1's LENGTH flop loses 37 ps, since the LENGTH write now has two more
loads, and ``tick_count[4]`` 156 ps on its scan input, which now comes
through the new flop. The hold path from the ``packets`` flop into the
gated P2 leaf passes one SLVT NAND2 into bit 6, and bit 6 keeps +64.1 ps
of hold.

Findings of the review of release 1.2
=====================================

1. The byte counters' forwarded add was not split; accepted by the
   review, and it keeps +27.6 ps in S31 as in S28.
2. The slew failure of 77 scan enable pins of the top on a trial layout of
   release 1.2 has no preventing step. Release 1.3 keeps A0 as it is, so it
   stays a listed weakness, and the README says that the next A0 layout
   needs a step for it.
3. The README carried four release columns. It now gives A0 and A1 of
   release 1.2 and A2 of release 1.3, and release 1.1's figures stand in
   ``runs/release_1_1.rst``.

Not run or not met
==================

- The top's cell movement is not measured for A1 or A2 ('tool:' rows);
  the base-layer comparison of the merged streams stands in.
- The flop's hold margin at the fast corner is read from sign-off's worst
  path into each endpoint; the path from the flop itself was not listed
  apart.
- The A2 bench was written by another author from the specification; its
  own weaknesses are listed in the release notes, section 6.1 (one run
  for A1's and A2's tests, refreshes invisible at the pins).
- A0 was not laid out again, so the slew risk on the top's scan enable
  pins stays without a preventing step.
- The patch was judged on one layout, A1's final one, as a metal-only
  change must be.

Targets and results of release 1.3
===================================

The table below is the README's table of release 1.3, moved here when
release 1.4 laid the top out again. It gives each target against
revisions A0 and A1 of release 1.2 (run S28, ``make signoff --record`` in a
clean checkout of commit 622bc47, and run S31, the same of commit 65ef33e,
which rebuilt the same layouts and gave the same figures) and revision A2
of release 1.3 (run S31). Release 1.3 rebuilds from commit 643802c.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - A0 (S28, S31)
     - A1 (S28, S31)
     - A2 (S31)
   * - Clock period in function
     - 0.769 ns
     - 0.769 ns
     - 0.769 ns
     - 0.769 ns
   * - Setup, func, SS, extracted
     - no violation
     - partition +36.3 ps, top +27.6 ps
     - partition +36.3 ps, top +27.6 ps
     - partition +36.3 ps, top +27.6 ps
   * - Hold, every corner
     - no violation
     - partition +11.4 ps, top +11.1 ps
     - partition +11.4 ps, top +11.1 ps
     - partition +11.4 ps, top +11.1 ps
   * - Flat timing across the hierarchy (own check)
     - no violation
     - setup +27.6 ps, hold +8.7 ps
     - setup +27.6 ps, hold +8.7 ps
     - setup +27.6 ps, hold +8.7 ps
   * - Patched endpoints
     - A1: 10 ps in the flow's extraction, A0 keeps each loss + 15 ps (own check ``check-a1-margins``); A2: no violation
     - --
     - +26.8 / +11.6 ps in the flow; margins kept, least by 42.4 ps
     - least +42.7 ps setup (P2 bytes register), hold at least +24.4 ps (specification section 13.3)
   * - Insertion, top pin to any sink (flat, own check)
     - at most 595 ps
     - 309.1 ps
     - 309.1 ps
     - 309.1 ps
   * - Insertion inside a partition (own check)
     - at most 350 ps
     - 157.6 ps
     - 157.8 ps
     - 157.6 ps
   * - Skew across the hierarchy, inside a partition (own check)
     - 100 ps, 80 ps
     - 29.9 ps, 22.1 ps
     - 29.8 ps, 22.2 ps
     - 29.8 ps, 22.2 ps
   * - Port registers from the mean (own check)
     - within 30 ps
     - partition 9.0 ps, top 6.5 ps
     - partition 9.0 ps, top 6.5 ps
     - partition 8.9 ps, top 6.5 ps
   * - Clock-path slew, every tree pin, slow (own check)
     - at most 60 ps
     - partition 53.5 ps, top 52.9 ps
     - partition 53.3 ps, top 52.6 ps
     - partition 53.4 ps, top 52.6 ps
   * - Clock-pin slew at typical
     - at most 60 ps
     - partition 29.9 ps, top 19.9 ps
     - partition 29.9 ps, top 19.9 ps
     - partition 29.9 ps, top 19.9 ps
   * - SLVT share of cells (own check)
     - at most 35%
     - partition 28.6%, top 6.8%
     - same cells
     - same cells
   * - Starting utilization of the partition (own check)
     - 53%
     - 52.67% (outline of 1.1 kept)
     - --
     - --
   * - Plain channels (own check)
     - at most 12 um
     - 10.242 um
     - same
     - same
   * - Idle power, own stimulus, no fixed macro figures (own check)
     - at most 7.65 mW and 36.63 mW
     - 2.29 mW, 11.47 mW
     - 2.29 mW, 11.48 mW
     - 2.30 mW, 11.48 mW
   * - Partial load, ``test=idle``, no fixed macro figures
     - none, reported
     - 7.48 mW, 42.52 mW
     - 7.67 mW, 43.25 mW
     - 7.67 mW, 43.25 mW
   * - Full-load power, sign-off's workload
     - at most 41.0 mW and 192.1 mW
     - 24.32 mW, 122.58 mW
     - 24.42 mW, 122.99 mW
     - 24.43 mW, 123.00 mW
   * - Flops behind a clock gate (own check)
     - at least 95%, no flop free beyond those listed
     - 97.5%, 96.6%
     - 97.5%, 96.6% (the spare flop listed)
     - 97.4%, 96.6% (both spare flops listed)
   * - Static IR drop
     - 0.5%, 1.5%, 2% in all
     - 0.198%, 0.942%, 1.140%
     - 0.198%, 0.943%, 1.141%
     - 0.198%, 0.943%, 1.141%
   * - Refresh bound of the sweep
     - a quarter of the wrap (131,072 cycles planned)
     - 131,199 cycles, 262,271 with RATE holds (own check ``check-sweep-bound``)
     - same
     - same
   * - Spare cells
     - about 2%, flop within 25 um
     - partition 2.07%, top 2.16%
     - 32 connected, reach kept
     - 46 connected, reach kept (specification section 13.5)
   * - Cells added, removed, resized, moved
     - 0 each
     - --
     - partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured
     - partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured
   * - Base layers against A0 (own check)
     - no difference
     - --
     - 0 differences on 15 layers at both levels
     - 0 differences on 15 layers at both levels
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
     - 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 (S31)
     - 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20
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
     - 7,853 and 56,720 um2
     - 7,808.6 and 56,449.5 um2
     - same
     - same
   * - Cell count (sign-off's synthesized cells)
     - about 102,000 planned
     - 4 x 8,110 + 6,639 = 39,079
     - --
     - --

The reports of S31 were overwritten by S32's release runs in the same
checkout. In S32 every top kills 18 of its 20 control mutants, since an
extra bench does not count at a release: 92 (``sweep_slot && !pace_end``
inverted, which only the extra bench's ``test=sweep_window3`` kills) and
``pace_end`` inverted (106 in A0, 108 in A1 and A2) survive. The
partitions' survivors are 7, 15 and 102 in A0 (101 in A1 and A2); every one
only moves or speeds the sweep, which no result shows.
