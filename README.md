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
patch on the revision before. A derivative of release 1.5 holds 1,024
meters a partition in twice the memories, with revision A2's function in
its RTL. The design is in ASAP7.

![Routed top level](doc/meter_top_routed.png)

The picture shows the routed top of release 1.4, revision A0, with the four
partitions in place (drawn by `make top-final-picture` from the merged
stream of run S33, commit 95baafd), turned a quarter counterclockwise: north
to the left, the partitions along the west edge at the bottom. The placed
partition is in `doc/meter_partition_placed.png`.

## Status

Release 1.4 is the released design. Release 1.5's derivative of 1,024
meters is at its RTL freeze, with a first full pass of both levels signed
off (section "Derivative of 1,024 meters" below); its closure and release
follow.

Release 1.4 lays the top level out again in a smaller outline around
release 1.3's partitions, for a chip floorplan that gives the meter less
area (specification section 14). Each channel and strip is derived from
what it holds: channels of 5.4 um (two halos and a pair of M6 straps), an
east strip of 17.28 um and a north strip of 9.438 um, both sized for their
cells at 30% density. The die is 103.464 x 416.610 um, 43,104.1 um2, 23.6%
below release 1.3's 56,449.5 um2 and 6.3% under the goal of 46,000 um2.
`clk` and `rst_n` stand at the partition column's mid-height, so the trunk
reaches 153.6 um north and 152.6 um south. A flow step of its own buffers
`scan_en` to 240 ps at the slow corner before the clock tree and again after
repair on global routes. The bump sites are redrawn for the new die and
given to all three top configurations. The partitions, their RTL, layouts,
views and configurations are release 1.3's, and their final DEFs rebuild
with run S31's SHA-256 (`check-rebuilt`). The tops of A1 and A2 are the new
A0 top with their partitions in place.

In run S33, `make signoff --record` in a clean checkout of commit 95baafd
rebuilt every level and revision from the committed files (101 min, exit
0). It ended in SIGNOFF PASS for all six configurations, the partitions and
tops of revisions A0, A1 and A2, and every own check of the three revisions
passed. Sign-off's frozen check now measures the movement of every cell in
the tops of A1 and A2 (0), from A0's routed DEF before fill, so
`signoff/pending` is empty.

Release 1.4 is made from commit f730ae7. Its release runs (`signoff run
--release`, run S34) pass for all six configurations, and `make ci` passed
in a clean clone of that commit in 19.4 min, beside the release runs.

Release 1.3 is made from commit 643802c and rebuilds from it; its figures
are in `runs/release_1_3.rst`. Release 1.2 is made from commit 0447d0e and
rebuilds from it; its release runs are S29. Release 1.1 is made from commit
2127bc2 and rebuilds from it at 0.833 ns; its results are in
`runs/release_1_1.rst`. Release 1.0 is made from commit 9a4224c and
rebuilds from commit 48a4dad.

## Targets and results

The table gives each target of the specification against revisions A0, A1
and A2 of release 1.4 (run S33, `make signoff --record` in a clean checkout
of commit 95baafd), unless another run is named. Runs are described in
`runs/`. Own checks are the project's scripts in `checks/`, run by `make
signoff` (`make checks` for A0, `make checks-a1` for A1, `make checks-a2`
for A2).

| Target | Limit | A0 (S33) | A1 (S33) | A2 (S33) |
|---|---|---|---|---|
| Clock period in function | 0.769 ns | 0.769 ns | 0.769 ns | 0.769 ns |
| Setup, func, SS, extracted | no violation | partition +36.3 ps, top +43.3 ps | partition +36.3 ps, top +43.3 ps | partition +36.3 ps, top +43.3 ps |
| Hold, every corner | no violation | partition +11.4 ps, top +9.9 ps | partition +11.4 ps, top +9.9 ps | partition +11.4 ps, top +9.9 ps |
| Flat timing across the hierarchy (own check) | no violation | setup +36.1 ps, hold +9.9 ps | setup +33.6 ps, hold +9.9 ps | setup +33.4 ps, hold +9.9 ps |
| Flat hold, descriptor pins into partitions 0 to 3, fast (own check) | no violation | +13.5, +14.5, +12.5, +11.4 ps | the same | the same |
| Patched endpoints | A1: 10 ps in the flow's extraction, A0 keeps each loss + 15 ps (own check `check-a1-margins`); A2: no violation | -- | +26.8 / +11.6 ps in the flow; margins kept, least by 42.4 ps | least +42.7 ps setup (P2 bytes register), hold at least +24.4 ps (specification section 13.3) |
| Insertion, top pin to any sink (flat, own check) | at most 595 ps | 306.2 ps | 306.4 ps | 306.3 ps |
| Insertion inside a partition (own check) | at most 350 ps | 157.6 ps | 157.8 ps | 157.6 ps |
| Skew across the hierarchy, inside a partition (own check) | 100 ps, 80 ps | 26.2 ps, 22.1 ps | 26.2 ps, 22.2 ps | 26.2 ps, 22.2 ps |
| Port registers from the mean (own check) | within 30 ps | partition 9.0 ps, top 7.5 ps | partition 9.0 ps, top 7.5 ps | partition 8.9 ps, top 7.5 ps |
| Clock-path slew, every tree pin, slow (own check) | at most 60 ps | partition 53.5 ps, top 53.4 ps | partition 53.3 ps, top 53.1 ps | partition 53.4 ps, top 53.1 ps |
| Clock-pin slew at typical | at most 60 ps | partition 29.9 ps, top 22.5 ps | partition 29.9 ps, top 22.5 ps | partition 29.9 ps, top 22.5 ps |
| `scan_en` slew at the top, slow (own check `check-scan-enable`) | the flow's 240 ps, inside the kit's 320 ps | 62.3 ps | 63.2 ps | 63.2 ps |
| SLVT share of cells (own check) | at most 35% | partition 28.6%, top 10.3% | same cells | same cells |
| Starting utilization of the partition (own check) | 53% | 52.67% (outline of 1.1 kept) | -- | -- |
| Plain channels (own check) | at most 12 um | 5.436 um | same | same |
| Idle power, own stimulus, no fixed macro figures (own check) | at most 7.65 mW and 36.63 mW | 2.29 mW, 11.49 mW | 2.29 mW, 11.49 mW | 2.30 mW, 11.50 mW |
| Partial load, `test=idle`, no fixed macro figures | none, reported | 7.48 mW, 42.59 mW | 7.67 mW, 43.32 mW | 7.67 mW, 43.32 mW |
| Full-load power, sign-off's workload | at most 41.0 mW and 192.1 mW | 24.32 mW, 122.65 mW | 24.42 mW, 123.06 mW | 24.43 mW, 123.08 mW |
| Flops behind a clock gate (own check) | at least 95%, no flop free beyond those listed | 97.5%, 96.6% | 97.5%, 96.6% (the spare flop listed) | 97.4%, 96.6% (both spare flops listed) |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.198%, 1.079%, 1.278% | 0.198%, 1.080%, 1.278% | 0.198%, 1.080%, 1.278% |
| Refresh bound of the sweep | a quarter of the wrap (131,072 cycles planned) | 131,199 cycles, 262,271 with RATE holds (own check `check-sweep-bound`) | same | same |
| Spare cells | about 2%, flop within 25 um | partition 2.07%, top 1.82% (18 groups) | 32 connected, reach kept | 46 connected, reach kept (specification section 13.5) |
| Cells added, removed, resized, moved | 0 each | -- | partition 0, 0, 0, 0; top 0, 0, 0, 0 | partition 0, 0, 0, 0; top 0, 0, 0, 0 |
| Base layers against A0 (own check) | no difference | -- | 0 differences on 15 layers at both levels | 0 differences on 15 layers at both levels |
| Partitions as release 1.3 (own check `check-rebuilt`) | final DEF of run S31 | equal | equal | equal |
| Scan chains (own check) | every chain shifts | 8 and 40 chains, 2,060 flops in the partition | 2,061 flops | 2,062 flops |
| Four-state run of the RTL (own check) | no control output unknown after reset | pass | pass | pass |
| Throughput, latency | 1,289 Mpps; 12 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | the same | the same |
| A2 bench's planted faults | each caught | -- | -- | `packets` read one stage late, frame cost 65: both caught |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass at both levels | pass at both levels |
| Outline | 7,853 and 46,000 um2 | 7,808.6 and 43,104.1 um2 | same | same |
| Cell count (sign-off's synthesized cells) | about 102,000 planned | 4 x 8,110 + 6,639 = 39,079 | -- | -- |

The cell count is well below the plan's estimate, and no logic was added to
reach it (specification section 6). The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates. The three SPEF files of each hand-off folder come from one
extraction, since the kit has one set of extraction rules. The control
mutants of the tops count the extra bench in S33; at a release, where an
extra bench does not count, they are 18 of 20 (run S34). Release 1.3's
figures are in `runs/release_1_3.rst`, release 1.1's in
`runs/release_1_1.rst`, and release 1.0's in `runs/signoff_revisions.rst`.

## Derivative of 1,024 meters

Release 1.5 adds a derivative for line cards that meter more subscribers
(specification section 15). Each partition holds 1,024 meters in eight
128x64 state banks and four 256x64 rate tables, 12 macros, and the design
52. The derivative is a new tape-out with revision A2's function in its
RTL, which make builds from release 1.4's RTL with A1's, A2's and the
derivative's own patches (`derivative/`). STATE moves to `0x0800 + m` and
RATE to `0x0C00 + m`, the shortest tick is 16 cycles, and the meter index
has 10 bits at both levels' ports (interface section 7). Its levels are
`meter_partition_1024` and `meter_top_1024`, built by `make d1024` and
checked by `make checks-1024`.

![Placed derivative partition](doc/meter_partition_1024_placed.png)

The picture shows the derivative's placed partition (drawn by `make
d1024-partition-picture` from the layout of commit 7673537, which run S35
rebuilt byte for byte): the rate tables in pairs in the west half, the
state banks in two rows of four flush with the east edge, the northern row
mirrored. The routed top is in `doc/meter_top_1024_routed.png`.

The partition's outline is derived at 53% starting utilization from its
first synthesis (112.536 x 113.400 um, 12,761.6 um2), and the top's from
its strips by release 1.4's derivation (132.948 x 481.680 um,
64,038.4 um2). The RTL is frozen at the commit that declares it in the
specification (section 15.14). Both levels were built by make in a clean
checkout of commit 2e8b3eb and each judged by a whole sign-off run (run
S35). Both passed, and so did every own check of the derivative, so
`signoff/pending` holds nothing for it. The table gives the derivative's
figures from S35 unless another run is named.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup, func, SS, extracted | no violation | +50.0 ps | +30.6 ps |
| Hold, every corner | no violation | +11.4 ps | +11.9 ps |
| Flat timing across the hierarchy (own check) | no violation | -- | setup +27.3 ps, hold +7.9 ps |
| Flat hold, descriptor pins into partitions 0 to 3, fast (own check) | no violation | -- | +11.0, +9.2, +13.4, +15.3 ps |
| Flat setup of the scan paths through partition 3, func (own check) | no violation | -- | in +63.7 ps, out +28.1 ps |
| Insertion (own check) | 350 ps, 595 ps | 164.8 ps | 342.3 ps |
| Skew (own check) | 80 ps, 100 ps | 19.7 ps | 42.2 ps across the hierarchy |
| Port registers from the mean (own check) | within 30 ps | 9.1 ps | 9.5 ps |
| Clock-path slew, every tree pin (own check) | at most 60 ps | 53.7 ps | 56.7 ps |
| `scan_en` slew at the top, slow (own check) | 240 ps | -- | 76.5 ps |
| SLVT share (own check) | at most 35% | 15.4% | 10.5% |
| Starting utilization (own check) | 53% | 52.94% | -- |
| Plain channels (own check) | at most 12 um | -- | 5.400 um |
| Full-load power, sign-off's workload | 41.0 mW, 192.1 mW | 33.70 mW | 155.03 mW |
| Idle power, own stimulus (own check) | 7.65 mW, 36.63 mW | 3.17 mW | 15.06 mW |
| Partial load, `test=idle` | none, reported | 8.63 mW | 47.29 mW |
| Flops behind a clock gate (own check) | at least 95% | 97.4% (54 free) | 96.6% |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.159% | 1.417%, sum 1.575% |
| Spare cells (own check) | about 2%, flop within 25 um | 1.88% | 1.97% |
| Scan chains (own check) | every chain shifts | 8 chains, 2,073 flops | 40 chains, 10,286 flops |
| Four-state run (own check) | no control output unknown | pass | pass |
| Throughput, latency | 1,289 Mpps; 12 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles |
| Coverage, mutants | 90%; 85% and 70% | 100%; 28 of 30, 19 of 20 | 100%; 30 of 30, 19 of 20 |
| Planted faults of the bench (run B4) | each caught | 5 of 5 | -- |
| DRC and LVS | no marker beyond a stock block's | pass | pass |
| Outline | goals at the RTL freeze | 12,761.6 um2 | 64,038.4 um2 |
| Cells (sign-off's synthesized cells) | 44,000 and 28,000 | 8,615 | 6,659 (41,119 in all) |

The top's drop reads 1.417% against its share of 1.5%, above the estimate
of 1.26% to 1.30% (specification section 15.10), at a clock leaf buffer in
the north-east corner of the east strip; the grid was not changed, since
the figure is within the share. The figures rest on typical-only memory
views and the specification's macro power, so power and drop are
estimates. Runs are in `runs/release_1_5.rst`.

## Open items

- The plan splits the byte counters' forwarded add. Synthesized for
  0.769 ns it kept +27.6 ps in release 1.3 and keeps more in the smaller
  top, so it was not split (specification section 12.2).
- The derivative is not released: its release runs, hand-off folders and
  release notes follow with its closure. Its outline goals stand in its
  sign-off configurations and are not yet in the locked limits.
- The derivative's mutants run in `make signoff`, not in CI (run S36).

## Known weaknesses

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
- The extra bench's four runs take about 26 s of simulation in A0 and 34 s
  in A1 and A2, which now run it too, over the 15 s aimed at, since two of them must pass the timestamp wrap of 524,288
  cycles. The locked bench predicts the sweep pointer as release 1.0 moved
  it, so its `test=sweep_hold` no longer meets the pointer; the extra
  bench's `test=paced_hold` does, but an extra bench does not count at a
  release.
- The equivalence checker proves the partition from a reset with its
  control rule off, since copies of one clock gate may power up apart, and
  A1's and A2's netlists keep two cover-flag registers that the patched RTL
  drops; sign-off's own equivalence and structure checks run unchanged.
- The thinnest margins are the partition's P3 partial product (+36.3 ps,
  setup, +36.1 ps flat), the top's far sum of the byte counters (+43.3 ps)
  and the flat hold into the scan input of a fan-out register (+9.9 ps);
  the descriptor pins keep +11.4 ps of hold into partition 3. A2's
  thinnest new margin is the P2 bytes register (+42.7 ps).
- A0's margins at A1's patched endpoints come from release 1.1's losses;
  the patch of release 1.2 is checked against them, not derived from them.
- In revisions A1 and A2 the first frame on a meter without rates is green,
  since meters are zero after reset (specification section 11.1).
- The DRC deck runs on a sample of windows.
- Layout stamps hold the scripts, settings and inputs, not the router's
  version.
- Each layout setting (skew bound, setup margins, synthesis derate, scan
  budget) was judged on one layout; run-to-run spread was not measured.
- One outline was laid out, the one that the strips' contents give, and
  corrected once for rounding; it met every target at its first routed
  trial, so no other outline was tried and no smaller one was sought.
- The band of the east strip beside partition 2 holds 431.0 um2, 5% more
  than the worst band of release 1.3 that sized the strip, and is placed at
  31.3% (specification section 14.2).
- The scan enable fault (the step's second pass left out) reads 244.0 ps
  against the 240 ps target in this layout, so it is caught by 4 ps; the
  tree stage's repair removes part of the first pass's buffers, and only the
  second pass keeps the tree well inside the kit's limit.
- `check-scan-enable` reads the final loads, not the inputs of the tree's
  own buffers. It now fails on any cell of the tree that it cannot walk
  through.
- The own checks tie the flow's extraction to its layout by folder and file
  date, since the flow records no digest of its DEF; a copy of the build
  that does not keep dates fails them (sign-off's extraction is tied by the
  DEF digest in its report).
- The derivative's top drop (1.417%) leaves 0.08 points of its 1.5% share,
  at the north-east corner of the east strip, 11.5 to 25.4 um east of the
  nearest bump column; a die of 136 um would take a fourth column.
- The derivative's bench runs sum 35 to 43 s against the design's 40 s,
  mostly its doubled sweep window; sign-off noted it once.
- The derivative's flat hold inside the partitions is +7.9 ps at the fast
  corner, and its descriptor pins keep +9.2 ps into partition 1.
- The derivative's floorplan script repeats about 24 lines of release
  1.4's partition script (pin and memory placement procedures), which stays
  as it is so that release 1.4 rebuilds unchanged.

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
| `derivative/` | the 1,024-meter derivative: its RTL, model and bench patches and their make rules |
| `runs/` | run table and run records |

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`: both levels of revision A0,
revision A1 from A0's final databases (`make a1`) and revision A2 from
A1's (`make a2`). `make d1024` lays out
both levels of the derivative. `make views` writes
the hand-off views of each level and revision into `build/handoff/`
(`doc/integration.rst`). `make signoff` builds every revision and the
derivative, runs the whole sign-off of all eight configurations and the
own checks of each revision and of the derivative, and fails at the end if
any of them failed; an item on
`signoff/pending` leaves its run open (SIGNOFF OPEN) without failing it.

The test command, which CI runs, is

    make ci

It runs five streams side by side: `signoff run --only
lock,design,bench,mutants,coverage` on both levels of release 1.4's A0
(mutants and coverage with the extra bench), `--only
lock,design,bench,coverage` on both levels of the derivative, and each
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL and `signoff run
--early` on all four levels (the partitions placed, the tops on their
synthesized netlists). The derivative's mutants, and the function runs of
A1 and A2, run in `make signoff`, since CI with the derivative's mutants
took 23.7 minutes in a clean clone (run S36). `make ci` took 11.2 minutes in
a clean clone of commit fd3569a (run S37), and 11.0 minutes on commit
219092d with the bench's final cases (run S38).
