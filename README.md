# Ozamiz-MTR ingress byte meter

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against a two-rate meter (RFC 2698, color-blind) and counts the
colored bytes per port. Four hardened meter partitions, one per 800 Gb/s
port group, each take one descriptor per cycle at 1.3 GHz and hold 512
meters in four 128x64 register files and their rates in two 256x64 RAMs.
The top level holds the register port on a 200 MHz register clock, the
configuration fan-out, the reset synchronizers and four byte counter
units. Revision A1 adds an overdraw rule and FCS removal, and revision A2
packet-mode metering (a fixed cost of 64 a frame), each by a metal-only
patch on the revision before. The design is in ASAP7.

![Routed top level](doc/meter_top_routed.png)

The picture shows the routed top of release 1.2, revision A0, with the four
partitions in place (drawn by `make top-final-picture` from the merged
stream, commit 622bc47), turned a quarter counterclockwise: north to the
left, the partitions along the west edge at the bottom. The placed
partition is in `doc/meter_partition_placed.png`.

## Status

Release 1.3 adds revision A2 to release 1.2. LENGTH bit 1 (`packets`)
makes every frame of a partition cost 64, read where the P2 bytes register
loads, one stage after `fcs`, so that a LENGTH write governs exactly the
frames of later slots (specification section 13). A2 is a metal-only patch
on A1's final partition layout: 14 spare cells (7 of them SLVT) and 15
reconnected pins, no cell added, moved, resized or removed, every layer
below M1 equal to A0's. A2's top is A0's top layout with A2's partition in
place. Revisions A0 and A1 are release 1.2's and were not laid out again.

In run S31, `make signoff --record` in a clean checkout of commit 65ef33e
rebuilt every level and revision from the committed files (106 min, exit
0). It ended in SIGNOFF PASS for the partition and the top of revision A0
and for the partitions of revisions A1 and A2, and every own check of the
three revisions passed. The tops of A1 and A2 end in SIGNOFF OPEN on their
one item each in `signoff/pending`, whose reasons start with "tool:": each
is A0's top layout unchanged, and no start that sign-off's frozen check
accepts measures cell movement on it (A1's top DEF, tried first for A2, is
refused as the final layout itself). The base-layer comparison of the
merged streams stands in. A0's and A1's final DEFs in S31 have the SHA-256
of run S28's, and their streams differ from S28's only in the dates that
the stream writer stamps into them (`check-rebuilt`).

Release 1.3 is made from commit 643802c. Its release runs (`signoff run
--release`, run S32) pass for the partition and the top of A0 and for the
partitions of A1 and A2; the tops of A1 and A2 fail their release runs on
the open item alone (`goals:cells_moved`, not measured), since a release
admits no open item. `make ci` passed in a clean clone of that commit in
18.1 min.

Release 1.2 is made from commit 0447d0e and rebuilds from it; its release
runs are S29. Release 1.1 is made from commit 2127bc2 and rebuilds from it
at 0.833 ns; its results are in `runs/release_1_1.rst`. Release 1.0 is made
from commit 9a4224c and rebuilds from commit 48a4dad.

## Targets and results

The table gives each target of the specification against revisions A0 and
A1 of release 1.2 (run S28, `make signoff --record` in a clean checkout of
commit 622bc47, and run S31, the same of commit 65ef33e, which rebuilt the
same layouts and gave the same figures) and revision A2 of release 1.3
(run S31), unless another run is named. Runs are described in `runs/`.
Own checks are the project's scripts in `checks/`, run by `make signoff`
(`make checks` for A0, `make checks-a1` for A1, `make checks-a2` for A2).

| Target | Limit | A0 (S28, S31) | A1 (S28, S31) | A2 (S31) |
|---|---|---|---|---|
| Clock period in function | 0.769 ns | 0.769 ns | 0.769 ns | 0.769 ns |
| Setup, func, SS, extracted | no violation | partition +36.3 ps, top +27.6 ps | partition +36.3 ps, top +27.6 ps | partition +36.3 ps, top +27.6 ps |
| Hold, every corner | no violation | partition +11.4 ps, top +11.1 ps | partition +11.4 ps, top +11.1 ps | partition +11.4 ps, top +11.1 ps |
| Flat timing across the hierarchy (own check) | no violation | setup +27.6 ps, hold +8.7 ps | setup +27.6 ps, hold +8.7 ps | setup +27.6 ps, hold +8.7 ps |
| Patched endpoints | A1: 10 ps in the flow's extraction, A0 keeps each loss + 15 ps (own check `check-a1-margins`); A2: no violation | -- | +26.8 / +11.6 ps in the flow; margins kept, least by 42.4 ps | least +42.7 ps setup (P2 bytes register), hold at least +24.4 ps (specification section 13.3) |
| Insertion, top pin to any sink (flat, own check) | at most 595 ps | 309.1 ps | 309.1 ps | 309.1 ps |
| Insertion inside a partition (own check) | at most 350 ps | 157.6 ps | 157.8 ps | 157.6 ps |
| Skew across the hierarchy, inside a partition (own check) | 100 ps, 80 ps | 29.9 ps, 22.1 ps | 29.8 ps, 22.2 ps | 29.8 ps, 22.2 ps |
| Port registers from the mean (own check) | within 30 ps | partition 9.0 ps, top 6.5 ps | partition 9.0 ps, top 6.5 ps | partition 8.9 ps, top 6.5 ps |
| Clock-path slew, every tree pin, slow (own check) | at most 60 ps | partition 53.5 ps, top 52.9 ps | partition 53.3 ps, top 52.6 ps | partition 53.4 ps, top 52.6 ps |
| Clock-pin slew at typical | at most 60 ps | partition 29.9 ps, top 19.9 ps | partition 29.9 ps, top 19.9 ps | partition 29.9 ps, top 19.9 ps |
| SLVT share of cells (own check) | at most 35% | partition 28.6%, top 6.8% | same cells | same cells |
| Starting utilization of the partition (own check) | 53% | 52.67% (outline of 1.1 kept) | -- | -- |
| Plain channels (own check) | at most 12 um | 10.242 um | same | same |
| Idle power, own stimulus, no fixed macro figures (own check) | at most 7.65 mW and 36.63 mW | 2.29 mW, 11.47 mW | 2.29 mW, 11.48 mW | 2.30 mW, 11.48 mW |
| Partial load, `test=idle`, no fixed macro figures | none, reported | 7.48 mW, 42.52 mW | 7.67 mW, 43.25 mW | 7.67 mW, 43.25 mW |
| Full-load power, sign-off's workload | at most 41.0 mW and 192.1 mW | 24.32 mW, 122.58 mW | 24.42 mW, 122.99 mW | 24.43 mW, 123.00 mW |
| Flops behind a clock gate (own check) | at least 95%, no flop free beyond those listed | 97.5%, 96.6% | 97.5%, 96.6% (the spare flop listed) | 97.4%, 96.6% (both spare flops listed) |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.198%, 0.942%, 1.140% | 0.198%, 0.943%, 1.141% | 0.198%, 0.943%, 1.141% |
| Refresh bound of the sweep | a quarter of the wrap (131,072 cycles planned) | 131,199 cycles, 262,271 with RATE holds (own check `check-sweep-bound`) | same | same |
| Spare cells | about 2%, flop within 25 um | partition 2.07%, top 2.16% | 32 connected, reach kept | 46 connected, reach kept (specification section 13.5) |
| Cells added, removed, resized, moved | 0 each | -- | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured |
| Base layers against A0 (own check) | no difference | -- | 0 differences on 15 layers at both levels | 0 differences on 15 layers at both levels |
| Scan chains (own check) | every chain shifts | 8 and 40 chains, 2,060 flops in the partition | 2,061 flops | 2,062 flops |
| Four-state run of the RTL (own check) | no control output unknown after reset | pass | pass | pass |
| Throughput, latency | 1,289 Mpps; 12 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 (S31) | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 |
| A2 bench's planted faults | each caught | -- | -- | `packets` read one stage late, frame cost 65: both caught |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass at both levels | pass at both levels |
| Outline | 7,853 and 56,720 um2 | 7,808.6 and 56,449.5 um2 | same | same |
| Cell count (sign-off's synthesized cells) | about 102,000 planned | 4 x 8,110 + 6,639 = 39,079 | -- | -- |

The cell count is well below the plan's estimate, and no logic was added to
reach it (specification section 6). The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates. The three SPEF files of each hand-off folder come from one
extraction, since the kit has one set of extraction rules. Release 1.1's
figures are in `runs/release_1_1.rst`, and release 1.0's in
`runs/signoff_revisions.rst`.

## Open items

- The tops of revisions A1 and A2 are not signed off: SIGNOFF OPEN on their
  'tool:' rows in `signoff/pending` (`goals:cells_moved`, not measured),
  with the base-layer comparison standing in. Their release runs fail on
  that item alone.
- The plan splits the byte counters' forwarded add. Synthesized for
  0.769 ns it keeps +27.6 ps, the top's worst path, so it was not split
  (specification section 12.2).

## Known weaknesses

- One trial layout of release 1.2 failed sign-off's slew limit on 77 scan
  enable pins of the top (344 ps against 320 ps), and no step of the flow
  prevents it. Release 1.3 keeps A0 as it is; the next A0 layout needs a
  step for it.
- A change of `packets` rescales no rate, burst or bucket, and counters
  that span it hold a sum of bytes and frame units; software must rewrite
  the RATE and STATE words and clear the counters (interface section 4).
  Software written for A1 that writes LENGTH bit 1 as one turns packet mode
  on in A2.
- The A2 bench runs A1's revision tests and its eight packet tests as one
  run (`test=revision_a2`), since sign-off allows twelve runs, so a failure
  there names the run, not the test.
- After A2 the partition's groups near the configuration decode and the
  read data (groups 4, 5 and 7) hold no AND2, NAND2 or OR2; the next late
  change there reaches 15 to 30 um (specification section 13.5).
- The refresh pacing cannot be seen at the pins, since a refresh never
  changes a result. Three mutants that keep or speed the sweep survive
  every bench: the pacing compare inverted (longest refresh interval
  131,073 cycles), a count bit stuck (131,135) and the pointer gate's clock
  inverted (131,199), all within the bound of 131,199 cycles. The one
  survivor of release 1.1 that slows the sweep past the bound is killed by
  the extra bench's `test=sweep_window3` (`runs/release_1_2.rst`).
- The extra bench's four runs take about 26 s of simulation, over the 15 s
  aimed at, since two of them must pass the timestamp wrap of 524,288
  cycles. The locked bench predicts the sweep pointer as release 1.0 moved
  it, so its `test=sweep_hold` no longer meets the pointer; the extra
  bench's `test=paced_hold` does, but an extra bench does not count at a
  release.
- The equivalence checker proves the partition from a reset with its
  control rule off, since copies of one clock gate may power up apart, and
  A1's and A2's netlists keep two cover-flag registers that the patched RTL
  drops; sign-off's own equivalence and structure checks run unchanged.
- The thinnest margins are the top's forwarded add of the byte counters
  (+27.6 ps, setup) and the flat hold from the top's descriptor pins into
  partition 2's input register (+8.7 ps). A2's thinnest new margin is the
  P2 bytes register (+42.7 ps).
- A0's margins at A1's patched endpoints come from release 1.1's losses;
  the patch of release 1.2 is checked against them, not derived from them.
- In revisions A1 and A2 the first frame on a meter without rates is green,
  since meters are zero after reset (specification section 11.1).
- The DRC deck runs on a sample of windows.
- Layout stamps hold the scripts, settings and inputs, not the router's
  version.
- Each layout setting (skew bound, setup margins, synthesis derate, scan
  budget) was judged on one layout; run-to-run spread was not measured.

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
| `eco/` | revisions A1 and A2: RTL, model and bench patches, the net patches, the spare and endpoint tables, their make rules |
| `runs/` | run table and run records |

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`: both levels of revision A0,
revision A1 from A0's final databases (`make a1`) and revision A2 from
A1's (`make a2`). `make views` writes
the hand-off views of each level and revision into `build/handoff/`
(`doc/integration.rst`). `make signoff` builds every revision, runs the
whole sign-off of all six configurations and the own checks of each
revision, and fails at the end if any of them failed; an item on
`signoff/pending` leaves its run open (SIGNOFF OPEN) without failing it.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels of A0 (mutants and coverage with the extra bench) and `--only
lock,design,bench` on both levels of A1, the
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and `signoff run
--early` on both levels. CI leaves A2's configurations to `make signoff`,
as it was before release 1.3.
