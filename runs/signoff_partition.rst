..
   ==========================================================================
   signoff_partition.rst : first whole sign-off run of the partition
   ==========================================================================

==========================================
Run S10: sign-off of the meter partition
==========================================

``signoff run signoff/meter_partition.toml -j 6 --record`` ran on the final
partition of run F1 (commit 6d45199) in 7 minutes 53 seconds. Every check of
the design passed. The run ended in SIGNOFF FAIL on ``faults`` alone:

::

   ERROR faults       0 of 6 items passed, 10 s
           error all_slvt: the command fails without the fault: ...
           error slow_clock_leaf: the command fails without the fault: [ERROR STA-1640]
                 cannot read build/checks/faults/slow_clock_leaf/final.spef ...
   SIGNOFF FAIL meter_partition (not signed off): 27 passed; failed: faults

The planted faults of the project's own checks named damaged copies of the
check inputs in their commands, so the clean run, which signoff makes on a
copy of the project without the fault, found no input. Their commands must
read the standard inputs and their builds damage those in place. This is a
fault of the entries, not of the design.

The main figures, from ``report.json``, are in the table below.

================================  ===================
Figure                            Value
================================  ===================
Setup slack, func, SS             +34.2 ps
Hold slack, func, FF              +13.5 ps
Clock latency, SS (mean)          138.8 ps
Clock skew                        20.9 ps
Port register skew                12.2 ps
Clock-pin slew                    28.0 ps (limit 60)
Static drop                       0.378% (2.65 mV)
Power (workload)                  50.6 mW, 44.1 in macros
Lines and branches covered        100%
Mutants caught                    30 of 30, 20 of 20
DRC violations                    0 (37,817 stock markers)
Router violations                 0
Placed cells                      10,396
Utilization                       55.1%
================================  ===================

The power and drop are estimates, since the macros' power is only the
specification's figure per macro and their timing views are typical only.
The DRC deck ran on 36 of the die's 90 windows.

Run S12: sign-off after the fault entries were mended
=====================================================

The same command, on the same layout, after the planted faults were made to
read the standard check inputs and damage them in place (commit 40308f6),
ended in:

::

   PASS  faults       6 of 6 items passed, 14 s
   SIGNOFF PASS meter_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Every figure of run S10 came out the same.
