..
   ==========================================================================
   signoff_revisions.rst : sign-off of revisions A0 and A1
   ==========================================================================

==========================================
Runs S15 to S21: sign-off of A0 and A1
==========================================

Revision A0 was rebuilt with clock trees for the 60 ps clock-path slew
limit and smaller spare groups at the top, and revision A1 was made from
A0's final partition by the net patch of ``eco/``. The runs below judged
them, first one configuration at a time and then by ``make signoff`` in a
clean checkout.

Single runs
===========

The table below gives the runs made while the layouts were closed, each on
the layouts of the commit named.

=====  ========  ====================  ======================  ============================================
Run    Commit    Configuration         Verdict                 What it showed
=====  ========  ====================  ======================  ============================================
S15    871e607   meter_partition       PASS                    setup +27.1 ps, hold +13.9 ps
S16    3bdb90e   meter_partition_a1    FAIL                    bench (A0's bench on A1's RTL), equiv on
                                                               ``cfg_rdata[0]``, power and ir (the same
                                                               bench)
S17    577b34e   meter_top             FAIL, record only       setup +59.0 ps against the recorded +29.0
S18    369e81f   meter_partition_a1    FAIL, record only       setup +16.5 ps, hold +12.5 ps, no A1 record
S19    d9b1047   meter_top_a1          FAIL                    frozen refused A0's DEF as the start; levels
                                                               looked for A0's partition report; record
=====  ========  ====================  ======================  ============================================

The causes were mended as follows. The LENGTH read-back of the patch now
gives the PORT select priority, as the RTL's read multiplexer does (S16).
The patch takes its constant ones from spare inverters on the tie-low nets,
since sign-off counted the connected TIEHI cells, which A0's netlist leaves
out, as added. The A1 top's ``[frozen]`` starts from A0's top netlist and
its partition macro names A1's own report (S19). The figures that moved
were recorded in run S20.

Run S20: make signoff --record in a clean checkout
==================================================

``make signoff SIGNOFF_JOBS=10 LAYOUT_THREADS=4`` ran in a fresh clone of
commit f9b4bc9 with an empty build folder. The layouts of both levels and
both revisions with their views took 5 minutes 26 seconds. A first call
with ``--release --record`` stopped, since sign-off writes the record only
in a run of its own; ``SIGNOFF_FLAGS=--record`` then ran the four
configurations and the own checks of both revisions on that build in 41
minutes 12 seconds and exited 0.

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS meter_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN meter_top_a1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open item of the A1 top is ``goals:cells_moved``: the top of A1 is A0's
top DEF unchanged, which the frozen check refuses as its start, so its
start is A0's netlist and no movement is measured. The base-layer
comparison of the merged streams stands in for it. The main figures are in
the table below.

=======================  ==========  ==========  ==========  ==========
Figure                   Partition   Top         Part. A1    Top A1
=======================  ==========  ==========  ==========  ==========
Setup slack, SS (ps)     +27.1       +59.0       +16.5       +59.0
Hold slack, FF (ps)      +13.9       +6.6        +12.5       +6.6
Static drop (%)          0.378       1.318       0.378       1.320
Power (mW)               51.2        240.1       51.3        240.4
Clock-pin slew, TT (ps)  21.7        15.5        21.7        15.5
Coverage, mutants (%)    100, 100    100, 100    100, 100    100, 100
Cells added, removed,    --          --          0, 0, 0, 0  0, 0, 0,
resized, moved                                               not measured
=======================  ==========  ==========  ==========  ==========

Every own check passed on both revisions: insertion and skew flat
(297.2 ps, 42.1 ps across the hierarchy at the slow corner), clock-path
slew (partition 58.8 ps, top 59.1 ps at the slow corner), Vt mix, starting
utilization, channels, spare share and reach (2.18% and 1.91%), flat timing
in both modes (setup +22.6 ps, hold +7.0 ps), scan shift through 8 and 40
chains (2,051 flops in A1's partition), the drop sum and the base layers of
A1 against A0 (0 differences on 15 layers at both levels).

Run S21: make signoff --release
===============================

The clone was brought to commit 8bf0c85, which holds S20's record, and
``make signoff SIGNOFF_FLAGS=--release`` ran on the same build. The
partition of A0 and the partition of A1 passed. The top of A0 failed on
one planted fault alone: the drop sum's fault read the top's own report,
which the top's run removes as it starts, so its clean command failed. The
fault moved to A1's top configuration (commit 9a4224c), whose run follows
both of A0's, and the two tops ran again with ``--release`` on that
commit.

::

   SIGNOFF PASS meter_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS meter_partition_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL meter_top_a1 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

A release admits no open item, so the top of A1 fails on ``goals``, whose
``cells_moved`` is the row of ``signoff/pending`` that starts with
"tool:". Every other check of it passes, its planted fault included.

The own checks of both revisions then ran again on that build with the
A1 checks reading A1's sign-off parasitics for flat timing (commit
dda3754), and all passed. A1's flat timing gives setup +15.8 ps and hold
+6.6 ps, against +27.0 and +6.6 ps for A0, and its top insertion and skew
across the hierarchy are 311.4 and 41.9 ps at the slow corner.
