# Ozamiz-MTR ingress byte meter

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against a two-rate meter (RFC 2698, color-blind) and counts the
colored bytes per port. Four hardened meter partitions, one per 800 Gb/s
port group, each take one descriptor per cycle at 1.2 GHz and hold 512
meters in four 128x64 register files and their rates in two 256x64 RAMs. The
top level holds the register port on a 200 MHz register clock, the
configuration fan-out, the reset synchronizers and four byte counter units.
The design is in ASAP7.

![Routed top level](doc/meter_top_routed.png)

The picture shows the routed top of release 1.1, revision A0, with the four
partitions in place (drawn by `make top-final-picture` from the merged
stream, commit 927c5a6), turned a quarter counterclockwise: north to the
left, the partitions along the west edge at the bottom. The placed
partition is in `doc/meter_partition_placed.png`.

## Status

Release 1.1 recovers idle power. The sweep refreshes one meter every 128
slots instead of in every free cycle, every stage carries its operation's
valid bit so that an empty slot loads nothing, and every register group of
four or more flops and every macro clock pin is behind a clock gate
(specification sections 3.5, 3.6 and 8.2). The function at the pins is
release 1.0's, judged by release 1.0's bench, held unchanged, with an extra
bench for the paced sweep (`tests/bench/`).

In run S24, `make signoff --record` in a clean checkout of commit 927c5a6
rebuilt both levels of both revisions from RTL to GDS and ended in SIGNOFF
PASS for the partition and the top of revision A0 and for the partition of
revision A1, with every own check of both revisions passing, the idle
power check and the gated-share check among them. The top of revision A1
ends in SIGNOFF OPEN on its one item in `signoff/pending`, whose reason
starts with "tool:": it is A0's top layout unchanged, and no start that
sign-off's frozen check accepts measures cell movement on it (A0's DEF is
refused as identical, A0's netlist carries no places, A0's database cannot
be read by the command). The base-layer comparison of the merged streams
stands in. Both power targets are met: idle power is 5.5% of release 1.0's
in the partition and 5.8% at the top, and full-load power falls from 51.2 to
23.3 mW and from 240.1 to 117.1 mW. Revision A1 is made again by the
metal-only patch on the new A0 partition: 45 spare cells and 159
reconnected pins, no cell added, moved, resized or removed.

Release 1.1 is made from commit 2127bc2. Its release runs (`signoff run
--release`, run S25) pass for the partition and the top of A0 and for the
partition of A1. The top of A1 fails its release run on the open item
alone (`goals:cells_moved`, not measured), since a release admits no open
item; it is the one item not signed off.

Release 1.0 is made from commit 9a4224c and rebuilds from commit 48a4dad
with `make signoff` (its figures below are those of runs S20, S21 and S22).

## Targets and results

The table gives each target of the specification against release 1.0 and
release 1.1. Release 1.1's figures are those of run S24 (`make signoff
--record` in a clean checkout of commit 927c5a6) unless another run is
named. Runs are described in `runs/`. Own checks are the project's scripts
in `checks/`, run by `make signoff` (`make checks` for A0, `make checks-a1`
for A1).

| Target | Limit | Release 1.0 (S20, S21, S22) | Release 1.1, A0 | Release 1.1, A1 |
|---|---|---|---|---|
| Setup, func, SS, extracted | no violation at 0.833 ns | partition +27.1 ps, top +59.0 ps | partition +45.0 ps, top +57.3 ps | partition +20.9 ps, top +57.3 ps |
| Hold, every corner | no violation | partition +13.9 ps, top +6.6 ps | partition +12.9 ps, top +11.6 ps | partition +9.2 ps, top +11.6 ps |
| Flat timing across the hierarchy (own check) | no violation | setup +27.0 ps, hold +6.6 ps | setup +12.1 ps, hold +9.2 ps | setup +12.0 ps, hold +9.1 ps |
| Insertion, top pin to any sink (flat, own check) | at most 595 ps | 311.4 ps | 323.0 ps | same trees |
| Skew across the hierarchy, inside a partition (own check) | 100 ps, 80 ps | 41.9 ps, 31.4 ps | 38.6 ps, 17.6 ps | same trees |
| Port registers from the mean (own check) | within 30 ps | partition 8.1 ps, top 10.0 ps | partition 7.7 ps, top 8.0 ps | same trees |
| Clock-path slew, every tree pin, slow (own check) | at most 60 ps | partition 58.2 ps, top 59.1 ps | partition 53.6 ps, top 53.1 ps | same trees |
| Clock-pin slew at typical | at most 60 ps | partition 21.7 ps, top 15.5 ps | partition 29.7 ps, top 23.3 ps | partition 29.7 ps, top 23.3 ps |
| Idle power, own stimulus, no fixed macro figures (own check) | at most 7.65 mW and 36.63 mW | 38.27 mW, 183.16 mW (S22) | 2.11 mW, 10.60 mW | 2.11 mW, 10.60 mW |
| Partial load, `test=idle`, no fixed macro figures | none, reported | 39.16 mW, 188.11 mW (S22) | 6.78 mW, 38.91 mW | 6.94 mW, 39.55 mW |
| Full-load power, sign-off's workload | at most 41.0 mW and 192.1 mW | 51.20 mW, 240.09 mW | 23.27 mW, 117.15 mW | 23.36 mW, 117.48 mW |
| Flops behind a clock gate (own check) | at least 95%, no flop free beyond those listed | 3.2%, 39.6% (S22) | 97.5%, 96.6% | same netlists but the spare flop |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.378%, 1.318%, 1.696% | 0.160%, 0.807%, 0.967% | 0.160%, 0.807%, 0.967% |
| Refresh bound of the sweep | a quarter of the wrap (131,072 cycles planned) | 131,072 cycles | 131,199 cycles, 262,271 with RATE holds (derived, own check `check-sweep-bound`) | same |
| Spare cells | about 2%, flop within 25 um | partition 2.18%, top 1.91% | partition 1.98%, top 1.98% | reach kept |
| Cells added, removed, resized, moved | 0 each | -- | -- | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured |
| Base layers of A1 against A0 (own check) | no difference | -- | -- | 0 differences on 15 layers at both levels |
| Scan chains (own check) | every chain shifts | 8 and 40 chains | 8 and 40 chains | 8 and 40 chains, 2,061 flops in the partition |
| Throughput, latency | 1,190 Mpps, 12 cycles | 1,191 Mpps, 9 cycles | 1,191 Mpps, 9 cycles | 1,191 Mpps, 9 cycles |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%, 30 of 30 and 20 of 20 | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | 100%; partition 28 of 30 and 19 of 20 |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass at both levels | pass at both levels |
| Outline | 7,853 and 56,720 um2 | 7,852.2 and 56,720 um2 | 7,808.6 and 56,449.5 um2 | same |
| Cell count | about 102,000 planned | 41,524 synthesized | 40,092 synthesized | -- |

The cell count is well below the plan's estimate, and no logic was added to
reach it (specification section 6). The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates. The three SPEF files of each hand-off folder come from one
extraction, since the kit has one set of extraction rules.

## Known weaknesses

- The refresh pacing cannot be seen at the pins, since a refresh never
  changes a result. Mutants that change only the pacing (its compare
  inverted, a count bit stuck, the due count's decrement condition) or
  move the sweep pointer half a cycle early (its gate's clock inverted)
  survive every bench; the bars are met with them (partition 28 of 30 and
  19 of 20, top 30 of 30 and 18 of 20).
- The locked bench predicts the sweep pointer as release 1.0 moved it, so
  its `test=sweep_hold` no longer meets the pointer. The extra bench's
  `test=paced_hold` aims at the paced pointer, and its `test=sweep_window0`
  runs the refresh window in partition 0 too, but an extra bench does not
  count at a release.
- The equivalence checker proves the partition from a two-cycle reset with
  its control rule off, since copies of one clock gate may power up apart;
  sign-off's own equivalence and structure checks run unchanged.
- A1's partition keeps +20.9 ps of setup in sign-off (+6.6 ps in the
  flow's own extraction) and +9.2 ps of hold, the thinnest margins of
  the design.
- In revision A1 the first frame on a meter without rates is green, since
  meters are zero after reset (specification section 11.1).
- The DRC deck runs on a sample of windows.
- Layout stamps hold the scripts, settings and inputs, not the router's
  version.
- The clock tree's settings (skew bound 25 ps, setup margins of 30 and
  20 ps) were each judged on one layout; run-to-run spread was not measured.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, partition, top, wrappers, macro models |
| `model/` | cycle-exact reference model used by the bench |
| `tb/` | self-checking top-level testbench and the four-state check |
| `tests/` | the extra bench of the paced sweep (`tests/bench/`) and the planted faults of the own checks (`tests/faults/`) |
| `checks/` | the project's own checks: clocks, slew, spares, scan, flat timing, drop, gated share, idle power, refresh bound |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement clock trees, routing, GDS and views (OpenROAD Tcl) |
| `tools/` | the synthesis script, tool wiring and tool notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `eco/` | revision A1: RTL, model and bench patches, the net patch, its make rules |
| `runs/` | run table and run records |

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`: both levels of revision A0,
and revision A1 from A0's final databases (`make a1`). `make views` writes
the hand-off views of each level and revision into `build/handoff/`
(`doc/integration.rst`). `make signoff` builds both revisions, runs the
whole sign-off of all four configurations and the own checks of each
revision, and fails at the end if any of them failed; an item on
`signoff/pending` leaves its run open (SIGNOFF OPEN) without failing it.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels of A0 (mutants and coverage with the extra bench) and `--only
lock,design,bench` on both levels of A1, the
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and `signoff run
--early` on both levels.
