# Ozamiz-MTR ingress byte meter

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against a two-rate meter (RFC 2698, color-blind) and counts the
colored bytes per port. Four hardened meter partitions, one per 800 Gb/s
port group, each take one descriptor per cycle at 1.3 GHz (release 1.2;
1.2 GHz in release 1.1) and hold 512 meters in four 128x64 register files
and their rates in two 256x64 RAMs. The top level holds the register port on
a 200 MHz register clock, the configuration fan-out, the reset
synchronizers and four byte counter units. The design is in ASAP7.

![Routed top level](doc/meter_top_routed.png)

The picture shows the routed top of release 1.2, revision A0, with the four
partitions in place (drawn by `make top-final-picture` from the merged
stream, commit 622bc47), turned a quarter counterclockwise: north to the
left, the partitions along the west edge at the bottom. The placed
partition is in `doc/meter_partition_placed.png`.

## Status

Release 1.2 closes release 1.1's design at 1.3 GHz, with `clk` at 0.769 ns
in function, at both levels and in both revisions. Function at the pins,
latency, outline, pins and every other target are release 1.1's. No RTL
changed: synthesis and repair at the new period found the time
(specification section 12). The layout changed in four ways. Repair keeps
revision A0 the loss of release 1.1's A1 patch plus 15 ps at each patched
endpoint, and swaps no pins and rebuilds no logic, so that the patch finds
its nets. Five of the 17 cells of each partition spare group are SLVT.
The partition gives its scan chains 450 ps outside it in function, since
the chains cross the top to its north edge. The partition keeps release 1.1's outline, synthesized at
3% beyond the derates.

In run S28, `make signoff --record` in a clean checkout of commit 622bc47
rebuilt both levels of both revisions from RTL to GDS at 0.769 ns and ended
in SIGNOFF PASS for the partition and the top of revision A0 and for the
partition of revision A1, with every own check of both revisions passing.
The top of revision A1 ends in SIGNOFF OPEN on its one item in
`signoff/pending`, whose reason starts with "tool:": it is A0's top layout
unchanged, and no start that sign-off's frozen check accepts measures cell
movement on it. S28 tried the configured start again with signoff 1.6d, with
the same result. The base-layer comparison of the merged streams stands
in. Revision A1 is made again by the metal-only patch on the new A0
partition (32 spare cells, 17 of them SLVT, and 199 reconnected pins) and
keeps +26.8 ps of setup and +11.6 ps of hold in the flow's extraction.

Release 1.2 is made from commit 0447d0e. Its release runs (`signoff run
--release`, run S29) pass for the partition and the top of A0 and for the
partition of A1; the top of A1 fails its release run on the open item
alone (`goals:cells_moved`, not measured), since a release admits no open
item.

Release 1.1 is made from commit 2127bc2 and rebuilds from it with `make`
at 0.833 ns. Its sign-off stands in its own run records (S24, S25), since
the locked limits now give 0.769 ns. Release 1.0 is made from commit
9a4224c and rebuilds from commit 48a4dad.

## Targets and results

The table gives each target of the specification against release 1.1 at
0.833 ns (run S24, `make signoff --record` in a clean checkout of commit
927c5a6) and release 1.2 at 0.769 ns (run S28, the same in a clean checkout
of commit 622bc47), unless another run is named. Runs are described in
`runs/`. Own checks are the project's scripts in `checks/`, run by `make
signoff` (`make checks` for A0, `make checks-a1` for A1).

| Target | Limit | Release 1.1, A0 (S24) | Release 1.1, A1 (S24) | Release 1.2, A0 (S28) | Release 1.2, A1 (S28) |
|---|---|---|---|---|---|
| Clock period in function | 0.833 ns, then 0.769 ns | 0.833 ns | 0.833 ns | 0.769 ns | 0.769 ns |
| Setup, func, SS, extracted | no violation | partition +45.0 ps, top +57.3 ps | partition +20.9 ps, top +57.3 ps | partition +36.3 ps, top +27.6 ps | partition +36.3 ps, top +27.6 ps |
| Hold, every corner | no violation | partition +12.9 ps, top +11.6 ps | partition +9.2 ps, top +11.6 ps | partition +11.4 ps, top +11.1 ps | partition +11.4 ps, top +11.1 ps |
| Flat timing across the hierarchy (own check) | no violation | setup +12.1 ps, hold +9.2 ps | setup +12.0 ps, hold +9.1 ps | setup +27.6 ps, hold +8.7 ps | setup +27.6 ps, hold +8.7 ps |
| A1 in the flow's extraction, A0 margins (own check `check-a1-margins`) | 10 ps; A0 keeps each loss + 15 ps | -- | +6.6 / +9.5 ps (fails) | -- | +26.8 / +11.6 ps; margins kept, least by 42.4 ps |
| Insertion, top pin to any sink (flat, own check) | at most 595 ps | 323.0 ps | same trees | 309.1 ps | same trees |
| Insertion inside a partition (own check) | at most 350 ps | 156.5 ps | same trees | 157.6 ps | same trees |
| Skew across the hierarchy, inside a partition (own check) | 100 ps, 80 ps | 38.6 ps, 17.6 ps | same trees | 29.9 ps, 22.1 ps | same trees |
| Port registers from the mean (own check) | within 30 ps | partition 7.7 ps, top 8.0 ps | same trees | partition 9.0 ps, top 6.5 ps | same trees |
| Clock-path slew, every tree pin, slow (own check) | at most 60 ps | partition 53.6 ps, top 53.1 ps | same trees | partition 53.5 ps, top 52.9 ps | partition 53.3 ps, top 52.6 ps |
| Clock-pin slew at typical | at most 60 ps | partition 29.7 ps, top 23.3 ps | partition 29.7 ps, top 23.3 ps | partition 29.9 ps, top 19.9 ps | partition 29.9 ps, top 19.9 ps |
| SLVT share of cells (own check) | at most 35% | partition 11.5%, top 8.2% | same cells | partition 28.6%, top 6.8% | same cells |
| Starting utilization of the partition (own check) | 53% | 52.94% | -- | 52.67% (outline of 1.1 kept) | -- |
| Plain channels (own check) | at most 12 um | 10.242 um | same | 10.242 um | same |
| Idle power, own stimulus, no fixed macro figures (own check) | at most 7.65 mW and 36.63 mW | 2.11 mW, 10.60 mW | 2.11 mW, 10.60 mW | 2.29 mW, 11.47 mW | 2.29 mW, 11.48 mW |
| Partial load, `test=idle`, no fixed macro figures | none, reported | 6.78 mW, 38.91 mW | 6.94 mW, 39.55 mW | 7.48 mW, 42.52 mW | 7.67 mW, 43.25 mW |
| Full-load power, sign-off's workload | at most 41.0 mW and 192.1 mW | 23.27 mW, 117.15 mW | 23.36 mW, 117.48 mW | 24.32 mW, 122.58 mW | 24.42 mW, 122.99 mW |
| Flops behind a clock gate (own check) | at least 95%, no flop free beyond those listed | 97.5%, 96.6% | same but the spare flop | 97.5%, 96.6% | same but the spare flop |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.160%, 0.807%, 0.967% | same | 0.198%, 0.942%, 1.140% | 0.198%, 0.942%, 1.141% |
| Refresh bound of the sweep | a quarter of the wrap (131,072 cycles planned) | 131,199 cycles, 262,271 with RATE holds (own check `check-sweep-bound`) | same | same | same |
| Spare cells | about 2%, flop within 25 um | partition 1.98%, top 1.98% | reach kept | partition 2.07%, top 2.16% | reach kept |
| Cells added, removed, resized, moved | 0 each | -- | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured | -- | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured |
| Base layers of A1 against A0 (own check) | no difference | -- | 0 differences on 15 layers at both levels | -- | 0 differences on 15 layers at both levels |
| Scan chains (own check) | every chain shifts | 8 and 40 chains | 8 and 40 chains | 8 and 40 chains | 8 and 40 chains, 2,061 flops in the partition |
| Throughput, latency | 1,190 Mpps then 1,289 Mpps; 12 cycles | 1,191 Mpps, 9 cycles | 1,191 Mpps, 9 cycles | 1,290 Mpps, 9 cycles | 1,290 Mpps, 9 cycles |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | -- | 100%; partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | -- |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass at both levels | pass at both levels | pass at both levels |
| Outline | 7,853 and 56,720 um2 | 7,808.6 and 56,449.5 um2 | same | 7,808.6 and 56,449.5 um2 | same |
| Cell count (sign-off's synthesized cells) | about 102,000 planned | 4 x 8,335 + 6,595 = 39,935 | -- | 4 x 8,110 + 6,639 = 39,079 | -- |

The cell count is well below the plan's estimate, and no logic was added to
reach it (specification section 6). The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates. The three SPEF files of each hand-off folder come from one
extraction, since the kit has one set of extraction rules. Release 1.0's
figures are in `runs/signoff_revisions.rst` and `runs/release_1_1.rst`.

## Open items

- The top of revision A1 is not signed off: SIGNOFF OPEN on its 'tool:' row
  in `signoff/pending` (`goals:cells_moved`, not measured), with the
  base-layer comparison standing in. Its release run fails on that item
  alone.
- The plan splits the byte counters' forwarded add. Synthesized for
  0.769 ns it keeps +27.6 ps, the top's worst path, so it was not split
  (specification section 12.2).

## Known weaknesses

- The refresh pacing cannot be seen at the pins, since a refresh never
  changes a result. Three mutants that keep or speed the sweep survive
  every bench: the pacing compare inverted (longest refresh interval
  131,073 cycles), a count bit stuck (131,135) and the pointer gate's clock
  inverted (131,199), all within the bound of 131,199 cycles. The one
  survivor of release 1.1 that slows the sweep past the bound, the due
  count's decrement condition inverted, is killed by the extra bench's
  `test=sweep_window3` (`runs/release_1_2.rst`).
- The extra bench's four runs take about 26 s of simulation, over the 15 s
  aimed at, since two of them must pass the timestamp wrap of 524,288
  cycles. The locked bench predicts the sweep pointer as release 1.0 moved
  it, so its `test=sweep_hold` no longer meets the pointer; the extra
  bench's `test=paced_hold` does, but an extra bench does not count at a
  release.
- The equivalence checker proves the partition from a two-cycle reset with
  its control rule off, since copies of one clock gate may power up apart;
  sign-off's own equivalence and structure checks run unchanged.
- The thinnest margins of release 1.2 are the top's forwarded add of the
  byte counters (+27.6 ps, setup) and the flat hold from the top's
  descriptor pins into partition 2's input register (+8.7 ps).
- A0's margins at A1's patched endpoints come from release 1.1's losses;
  the patch of release 1.2 is checked against them, not derived from them.
- One trial layout at 0.769 ns failed sign-off's slew limit on 77 scan
  enable pins of the top (344 ps against 320 ps); later layouts passed, but
  no step of the flow prevents it.
- In revision A1 the first frame on a meter without rates is green, since
  meters are zero after reset (specification section 11.1).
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
