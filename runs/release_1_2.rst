..
   ==========================================================================
   release_1_2.rst : runs of release 1.2, the 1.3 GHz speed grade
   ==========================================================================

=====================================================
Runs S26 to S29: release 1.2, the 1.3 GHz speed grade
=====================================================

Release 1.2 closes release 1.1's design at 1.3 GHz (``clk`` at 0.769 ns in
function) at both levels and in both revisions, with the same function,
latency, outline and pins. The runs below measured release 1.1 at the new
period, laid the design out at it, closed revision A1's margins, found and
mended a moved outline, and signed the result off from a clean checkout.

Run S26: release 1.1 timed at 0.769 ns
======================================

The final layouts of run S24 (commit 927c5a6) were timed by sign-off's
timing checks (``--only slack``) under that commit's constraints with the
period set to 769 ps, and the flat timing check read the resulting
parasitics. Every level falls short by 64 ps less its slack at 0.833 ns.

::

   figures: period_ns=0.769 setup_slack_ns=-0.018973 hold_slack_ns=0.012877   (partition A0)
   figures: period_ns=0.769 setup_slack_ns=-0.043114 hold_slack_ns=0.009176   (partition A1)
   figures: period_ns=0.769 setup_slack_ns=-0.006671 hold_slack_ns=0.011556   (top)
   FAIL flat setup slack    -51.9 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers

The worst endpoints are ``p5_full_tc[16]`` from ``p4_hit`` and
``p4_committed_credit[22]`` in the partition, ``adjust_p1[2]`` in A1, the
byte counter's ``sum3[63]`` at the top, and ``scan_out[23]`` from partition
2's ``scan_out[7]`` flat. The loop stage keeps -1.2 ps (``loop_tc[18]``).
The flat path is a scan chain in function: the partition drove its last
chain output through X1 cells against a 250 ps budget that left it 200 ps
of slack, and the top's wire to its north edge took the rest.

Run F5: both levels synthesized and laid out at 0.769 ns
========================================================

Commit f4d6cd0 with the net patch's first fix (b03887c) was synthesized and
laid out at the new period with no change of RTL. Synthesis met 769 ps by
its estimate with 8,420 cells and 3,741.5 um2 (8,341 and 3,732.1 um2 at
0.833 ns). Sign-off timing of the layouts gave the partition +48.8/+13.0 ps
and the top +37.1/+12.1 ps, and flat timing +9.3 ps, on ``scan_out[31]``
from partition 3's chain 7. The top's forwarded add kept +81.3 ps.

Two things failed. The net patch of A1 first failed its own proof
(``p5_near_peak_less_bytes[12] differs from the patched RTL``): a full
adder of a threshold subtractor also drove a debit operand, and moving its
inputs changed that register. Once a cell counted as the subtractor's own
only if all its loaded outputs were, the patch passed, and A1 missed setup
in the flow's extraction:

::

   u_datapath.p5_full_tp[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  833.7  842.1   -8.4 (VIOLATED)

A0 kept +49.3 ps there; the patch's RVT AO22 of the sign bit took 51.1 ps.
The top's sign-off also failed ``electrical``: 77 scan enable pins in group
3 at 344 ps against the 320 ps limit. That failure did not come back on the
later layouts, and an electrical repair of ``scan_en`` after routing repair
that was tried against it rebuffered the top's scan inputs into 15 X2
stages (-236.9 ps), so it was taken back; the weakness is listed.

Layout trials to the candidate
==============================

Each step below was a full layout of both levels and both revisions on
working changes that then became the commits named.

=================================================  ============  ============  ============  ================================
Change                                             A0 (flow)     A1 (flow)     Top (flow)    Outcome
=================================================  ============  ============  ============  ================================
endpoint margins, SLVT spares (d552193, a03857d)   --            --            --            patch failed: the compare of
                                                                                             path S was rebuilt by repair
repair without pin swaps or cone rebuilds          +50.4/+13.1   +39.0/+9.2    +17.6/+11.5   A1 hold 9.2 ps, ``rst_n``
                                                                                             through an SLVT AND2 to the
                                                                                             LENGTH flop
RVT write and hold gates of the LENGTH flop        +35.5/+12.8   +26.1/+12.4   +8.3/+10.3    top on ``scan_out[31]``: 405 ps
                                                                                             to the partition's pin
scan budget of 450 ps in function (04fe199)        +32.7/+12.4   +32.7/+12.3   +38.5/+11.9   candidate
=================================================  ============  ============  ============  ================================

The last row is the candidate, run F6 (commit 0c1589e). Its sign-off
timing gave the partition +36.9/+12.1 ps, A1
+36.9/+12.0 ps, the top +46.7/+12.0 ps and flat timing +36.8 ps, and every
margin of ``eco/a1_margins.tsv`` held, the least by 53.5 ps beyond it.

Run S27: make signoff on the candidate, stopped
===============================================

``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``
started in a fresh clone of commit 0c1589e. The partition of A0 ended in
SIGNOFF PASS (+36.9/+12.1 ps, bench, gate-level runs, power, drop, DRC and
LVS included). While the top ran, a review of the new specification
sections found that the partition's outline had moved: synthesized for
0.769 ns with 5% beyond the derates, its cells had grown from 1,255.4 to
1,264.8 um2, so the derived core gained four sites, the die became
81.000 x 96.660 um (80.784 x 96.660 um in release 1.1), the top grew to
125.334 um, and every east pin of both levels moved by 0.216 um. Sign-off
did not fail on it, since both outlines are inside the locked outline
goals, but release 1.2 keeps release 1.1's outline and pins, so the run was
stopped and is not a release run.

Run F7: the outline of release 1.1 kept
=======================================

The floorplan now keeps 350 rows of 1,456 sites and reports the derived
outline beside it, and the partition is synthesized at 3% beyond the
derates. Synthesis then gives 1,235.0 um2 of cells (1,264.8 at 5%, 1,243.7
at 2% and 1,244.5 at 0% in single trial runs), and the starting
utilization on the kept core is 52.67%. At 5% the kept core would have
been at 53.07%, over the utilization check's bound of 53.05%.

::

   Outline kept at 350 rows and 1456 sites, where 350 rows and 1448 sites were derived
   PASS starting utilization 52.67% (asked 53.0%)  limit 53.0% within 1.0 point

Sign-off timing of this layout gave the partition +36.3/+11.4 ps, A1
+36.3/+11.4 ps and the top +27.6/+11.1 ps, flat timing +27.6/+8.7 ps, and
A1 kept +26.8/+11.6 ps in the flow's extraction. ``check-a1-margins``
passed, and failed as it should on release 1.1's pair (run S24):

::

   MARGINS PASS 611 margins, least kept 42.4 ps beyond its margin at u_datapath.p5_full_tp[17]
   FAIL A1 setup in the flow's extraction 6.6 ps  limit 10 ps          (release 1.1)
   FAIL A1 hold in the flow's extraction 9.5 ps  limit 10 ps           (release 1.1)

The partition's final DEF has the same SHA-256 whether laid out with 4 or
8 threads, and the same as in run S28.

Run S28: make signoff --record in a clean checkout
==================================================

``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``
ran in a fresh clone of commit 622bc47 with an empty build folder. It
exited 0 after 59 minutes 44 seconds, layouts of both levels and both
revisions included. ``make ci`` ran beside it in another clone and passed
in 17 minutes 47 seconds. The final DEFs of A0's partition and of A1's
partition have the SHA-256 of those of the working build (run F7).

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN meter_top_a1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The bench gives 1,290 Mpps at a latency of 9 cycles at both levels. Every
own check of both revisions passed, among them these lines.

::

   PASS starting utilization 52.67% (asked 53.0%)  limit 53.0% within 1.0 point
   PASS SLVT share 28.6%  limit 35.0%                         (partition)
   PASS flat setup slack     27.6 ps  limit 0.0 ps  mode func, slow, 0 unannotated drivers
   PASS flat hold  slack      8.7 ps  limit 0.0 ps  mode func, fast, 0 unannotated drivers
   PASS idle power 2.2939 mW  limit 7.6545 mW
   PASS idle power 11.4729 mW  limit 36.6323 mW
   PASS IR drop sum 1.140%  limit 2.0%
   MARGINS PASS 611 margins, least kept 42.4 ps beyond its margin at u_datapath.p5_full_tp[17]
   BASE LAYERS PASS for meter_top: 15 layers, 0 differences  (A1)

The open item of A1's top is the one row of ``signoff/pending``, tried
again with signoff 1.6d in this run. Its configured start, A0's final
netlist, again carries no places:

::

   error cells_moved: this run measured no figure cells_moved

The record of this run is ``runs/signoff.csv``.

Run S29: release runs of release 1.2
====================================

``signoff run signoff/NAME.toml --release -j 12`` ran for the four
configurations, one after another, in the clean clone of run S28 after it
was brought to commit 0447d0e, which adds only records and documents to
622bc47. The build was S28's, and each run's ``record`` check found S28's
figures in ``runs/signoff.csv``.

::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL meter_top_a1 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
           error cells_moved: this run measured no figure cells_moved

A release admits no open item, so the top of A1 fails on its 'tool:' row
alone; it is the one item not signed off. Release 1.2 is made from commit
0447d0e.

Release 1.2 against release 1.1
===============================

The table below compares the final layouts of release 1.1 at 0.833 ns (run
S24) with those of release 1.2 at 0.769 ns (run S28). Slacks are
sign-off's, setup at SS and hold at FF in mode func; the A1 endpoints are
A1's setup slack there.

====================================  =======================  =======================
Figure                                Release 1.1 (S24)        Release 1.2 (S28)
====================================  =======================  =======================
Setup, partition A0                   +45.0 ps                 +36.3 ps
Setup, partition A1                   +20.9 ps                 +36.3 ps
Setup, top                            +57.3 ps                 +27.6 ps
Setup, flat                           +12.1 ps                 +27.6 ps
Hold, partition A0 and A1             +12.9 and +9.2 ps        +11.4 and +11.4 ps
Hold, top, flat                       +11.6 ps, +9.2 ps        +11.1 ps, +8.7 ps
A1 flow extraction, setup and hold    +6.6 and +9.5 ps         +26.8 and +11.6 ps
A1 ``adjust_p1[2]``                   +20.9 ps                 +155.5 ps
A1 ``cfg_rdata[0]``                   +24.1 ps                 +126.8 ps
A1 ``p5_full_tc[23]``                 +29.7 ps                 +46.5 ps
A1 ``p5_full_tp[23]``                 +59.1 ps                 +39.0 ps
SLVT share, partition and top         11.5%, 8.2%              28.6%, 6.8%
Cell area, partition and top          1,632.6 and 1,769.5 um2  1,671.3 and 1,795.5 um2
Starting utilization                  52.94%                   52.67%
Insertion, partition and flat         156.5 and 323.0 ps       157.6 and 309.1 ps
Skew, partition and flat              17.6 and 38.6 ps         22.1 and 29.9 ps
Idle power, partition and top         2.11 and 10.60 mW        2.29 and 11.47 mW
Partial load, partition and top       6.78 and 38.91 mW        7.48 and 42.52 mW
Full load, partition and top          23.27 and 117.15 mW      24.32 and 122.58 mW
Gated share, partition and top        97.5% and 96.6%          97.5% and 96.6%
Throughput, latency                   1,191 Mpps, 9 cycles     1,290 Mpps, 9 cycles
====================================  =======================  =======================

Power grows about 8% with the clock, as the plan expected, and stays within
release 1.1's targets.

Pacing mutants
==============

The mutants that survived release 1.1's benches change only the refresh
pacing or the sweep pointer's clock edge. Each was followed through the
slot rules by an exhaustive search at small sizes, checked at the full
pacing period with two and three meters and scaled to 512 meters, and by
running the extra bench on RTL copies of each. The table below gives the
longest refresh interval of one meter that each allows, against the bound
of 131,199 cycles (262,271 with RATE holds).

=========================================  ====================  ==========================================
Survivor                                   Longest interval      Verdict
=========================================  ====================  ==========================================
``pace_end`` inverted                      131,073; 261,889      within the bound, the sweep only faster;
(partition 15, top 106)                    with holds            listed
``pace_count[1]`` stuck at 1               131,135; 261,951      within the bound, a refresh due every 64
(partition 102)                                                  cycles; listed
pointer gate's clock inverted              131,199; 262,016      within the bound, the pointer half a cycle
(partition 7)                                                    early; listed
``'sweep_slot && !pace_end'`` inverted     unbounded             over the bound: killed by ``test=sweep_window3``
(top 92)
=========================================  ====================  ==========================================

With the decrement condition inverted the 3-bit due count steps down in
every cycle without a refresh and wraps through 7. With the one free cycle
in 128 at a slot 3 modulo 8 it reads zero in every free cycle, so the sweep
stops after at most five refreshes. The extra bench's ``test=sweep_window3``
runs ``test=sweep_window0``'s window with those phases; on the design it
passes, and the model's longest gap between two refreshes of one meter is
65,659 edges. Under the mutant:

::

   BENCH FAIL group 0 result of edge 535720 (meter 300 port 13 length 64): observed red 84 bytes, model green 84 bytes

The extra bench's four runs now take about 26 s of simulation together
(12 s each for the two windows, which must pass the timestamp wrap of
524,288 cycles at a tick of 8), more than the 15 s aimed at.

Findings of the review of release 1.1
=====================================

1. ``runs/worst_paths.rst`` now describes run S28's sign-off runs, the flat
   path included. Release 1.1's flat path at 0.833 ns, +12.1 ps, was the
   scan chain out of partition 2 in function, which run S26 shows at
   -51.9 ps at 0.769 ns.
2. The README's table gives the SLVT share, the starting utilization, the
   channel width and the insertion inside a partition for both releases.
3. Each pacing survivor's longest refresh interval is given above; the one
   that passes the bound is killed by a new run of the extra bench, and the
   three that only keep or speed the sweep stay listed.

Not run or not met
==================

- The top of A1 is not signed off (its 'tool:' row).
- The extra bench takes about 26 s against the 15 s aimed at.
- An electrical repair of ``scan_en`` after routing repair was tried and
  taken back (run F5); the scan enable slew failure that it answered did
  not come back on later layouts, but no step of the flow prevents it.
- Each layout setting was judged on one layout; run-to-run spread was not
  measured.
