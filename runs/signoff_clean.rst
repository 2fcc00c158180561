..
   ==========================================================================
   signoff_clean.rst : make signoff from a clean checkout
   ==========================================================================

===========================================
Run S14: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of commit aad7551 with
an empty build folder. It built both levels from the RTL to GDS and views,
ran the whole sign-off of each level and then the project's own checks, in
17 minutes 13 seconds. It exited 2, because one own check failed:

::

   SIGNOFF PASS meter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   SIGNOFF PASS meter_top: 31 passed; not applicable: frozen, antenna, rebuilt
   FAIL spare share 2.64% (360 cells, 45.2 of 1711.4 um2)  limit 1.5% to 2.5%
   SPARE CELLS FAIL for meter_top

The ``record`` check passed at both levels, so the rebuilt figures lie
within 2% of those in ``runs/signoff.csv`` (runs S12 and S13). Every other
own check passed with the figures of the README: insertion and skew, clock
slew (no limit set), Vt mix, utilization, channels, the partition's spares,
flat timing (func setup +25.6 ps slow), scan shift through all 8 and 40
chains, and the drop sum of 1.680%.

The failing check reads the specification's "about 2%" as 1.5 to 2.5%. The
top needs 20 spare groups so that every flop of its 30 um strips lies within
25 um of one, which makes 2.64%. The item stands in ``signoff/pending``.
