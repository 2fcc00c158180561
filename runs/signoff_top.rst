..
   ==========================================================================
   signoff_top.rst : first whole sign-off run of the top level
   ==========================================================================

==========================================
Run S11: sign-off of the meter top
==========================================

``signoff run signoff/meter_top.toml -j 8 --record`` ran on the final top
of run F2 (commit 6d45199 with the layout of commit 56a6352) in 13 minutes
10 seconds and ended in SIGNOFF FAIL with 26 checks passed:

::

   FAIL  crossings    1 of 2 items passed, 61 s
           fail unlisted/func: 149 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) ...
   FAIL  ir           0 of 2 items passed, 564 s
           fail drop/VDD: 2.9327 % (at most 1.5), 20.5 mV at g_group[2].u_counter.u_bank.u_macro (119.858, 192.624)
           fail drop/VSS: 3.4941 % (at most 1.5), 24.5 mV at g_group[0].u_counter.u_bank.u_macro (119.858, 407.04)
           note: static, with ideal supplies: VDD over its 3 pin shapes on M9; VSS over its 3 pin shapes on M9
   FAIL  levels       0 of 1 items passed, 0 s
           fail meter_partition: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR faults       0 of 2 items passed, 3 s

The causes and fixes are these.

- ``crossings``: the configuration listed no crossing. The request and
  acknowledge synchronizers, the two reset synchronizers and the qualified
  access and read data are now listed, and ``--only crossings`` passes
  (7 of 7).
- ``ir``: the grid was fed only over three M9 straps per net, and the drop
  collects at the counter banks in the east strip. The fix is a bump pattern
  on M9 given to sign-off as supply sources, with the grid under it.
- ``levels``: the partition's own run had not passed (its planted faults
  failed their clean run, run S10). The entries were mended, and the
  partition's run is repeated.
- ``faults``: the same fault of the entries as in run S10.

The main figures are in the table below.

================================  ===================
Figure                            Value
================================  ===================
Setup slack, SS                   +24.9 ps
Hold slack                        +10.5 ps
Clock latency, SS (mean)          260.7 ps
Clock skew                        28.8 ps
Port register skew                16.4 ps
Clock-pin slew                    23.9 ps (limit 60)
Static drop                       3.49% (limit 1.5)
Power (workload, own cells)       34.7 mW
Placed cells                      14,114
Utilization                       61.7%
DRC and router violations         0 and 0
Lines, branches, mutants          100%, 100%, 30 of 30
================================  ===================

The top is timed on the partition's Liberty views, so its slack leaves out
paths inside the partitions. Flat timing across the hierarchy is the
project's own check (``make check-flat-timing``).

Run S13: sign-off with the bump-fed grid
========================================

The same command (``-j 10``), after the crossings were listed (commit
4aecd73), the partition had signed off (run S12) and the grid was fed at
bump sites (commit ec3dbbe, run G2), ended in 8 minutes 46 seconds:

::

   PASS  ir           2 of 2 items passed, 358 s
           note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 144 points of power.sources
   SIGNOFF PASS meter_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

================================  ======================  ===================
Figure                            S11                     S13
================================  ======================  ===================
Setup slack, SS                   +24.9 ps                +29.0 ps
Hold slack                        +10.5 ps                +10.8 ps
Clock latency, SS (mean)          260.7 ps                267.6 ps
Clock skew                        28.8 ps                 27.9 ps
Port register skew                16.4 ps                 15.7 ps
Static drop                       3.49%                   1.30%
Power (partitions included)       34.7 mW (blocks at 0)   237.0 mW
Cells over all levels             --                      41,474
================================  ======================  ===================
