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

The picture shows the routed top of revision A0 with the four partitions in
place (drawn by `make top-final-picture` from the merged stream, commit
577b34e), turned a quarter counterclockwise: north to the left, the
partitions along the west edge at the bottom. The placed partition is in
`doc/meter_partition_placed.png`.

## Status

Revision A0 is signed off at commit f9b4bc9: `make signoff` in a clean
checkout (run S20) rebuilt both levels and both revisions and ended in
SIGNOFF PASS for the partition and the top of A0, with every own check
passing. Revision A1 (the overdraw rule and the FCS removal) is a
metal-only patch on A0's final partition: 37 spare cells and 176
reconnected pins, no cell added, moved, resized or removed, A1's netlist
proved equal to the patched RTL by sign-off and by the equivalence
checker, and every layer below M1 equal to A0's at both levels. A1's
partition ended in SIGNOFF PASS. A1's top ended in SIGNOFF OPEN on one
item that `signoff/pending` holds with the reason "tool:": the top of A1 is
A0's top DEF unchanged, which the frozen check refuses as its own start, so
cell movement at the top is not measured there, and the base-layer
comparison stands in.

Release 1.0 is made from commit 9a4224c with the figures of runs S20 and
S21. The release runs (`signoff run --release`, run S21) pass for the
partition and the top of A0 and for the partition of A1. The top of A1
does not pass its release run, on the same open item alone, since a
release admits no open item; the requirements let a "tool:" row stand and
the release go on, and it is the one item not signed off.

## Targets and results

The table gives each target of the specification against the figure of
run S20 (`make signoff --record` in a clean checkout of commit f9b4bc9)
unless another run is named. Runs are described in `runs/`. Own checks
are the project's scripts in `checks/`, run by `make signoff` (`make
checks` for A0, `make checks-a1` for A1).

| Target | Limit | A0 | A1 | Run |
|---|---|---|---|---|
| Setup, func, SS, extracted | no violation at 0.833 ns | partition +27.1 ps, top +59.0 ps | partition +16.5 ps, top +59.0 ps | S20 |
| Hold, every corner | no violation | partition +13.9 ps, top +6.6 ps | partition +12.5 ps, top +6.6 ps | S20 |
| Flat timing across the hierarchy | no violation | setup +27.0 ps, hold +6.6 ps | setup +15.8 ps, hold +6.6 ps | S20; A1 after S21, own check `check-flat-timing` |
| Insertion, top pin to any sink (flat) | at most 595 ps | 311.4 ps (slow) | 311.4 ps (slow) | S20; A1 after S21, own check `check-insertion` |
| Skew across the hierarchy, inside a partition | 100 ps, 80 ps | 41.9 ps, 31.4 ps | 41.9 ps, 31.6 ps | S20; A1 after S21, own check `check-insertion` |
| Port registers from the mean | within 30 ps | partition 8.1 ps, top 10.0 ps | same | S20, own check `check-insertion` |
| Clock-path slew, every tree pin, slow | at most 60 ps | partition 58.2 ps, top 59.1 ps | partition 58.8 ps, top 58.9 ps | S20, own check `check-clock-slew` |
| Clock-pin slew at typical | at most 60 ps | partition 21.7 ps, top 15.5 ps | partition 21.7 ps, top 15.5 ps | S20 |
| Static IR drop | 0.5%, 1.5%, 2% in all | 0.378%, 1.318%, 1.696% | 0.378%, 1.320%, 1.698% | S20, own check `check-ir` |
| Spare cells | about 2%, flop within 25 um | partition 2.18%, top 1.91% | reach kept | S20, own check `check-spares` |
| Cells added, removed, resized, moved | 0 each | -- | partition 0, 0, 0, 0; top 0, 0, 0 and moved not measured | S20 |
| Base layers of A1 against A0 | no difference | -- | 0 differences on 15 layers at both levels | S20, own check `check-base-layers` |
| Scan chains | every chain shifts | 8 and 40 chains | 8 and 40 chains, 2,051 flops in the partition | S20, own check `check-scan` |
| Throughput, latency | 1,190 Mpps, 12 cycles | 1,191 Mpps, 9 cycles | 1,191 Mpps, 9 cycles | S20, bench `test=workload` |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%, 30 of 30 and 20 of 20 | 100%, 30 of 30 and 20 of 20 | S20 |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass at both levels | S20 |
| Outline | 7,853 and 56,720 um2 | 7,852.2 and 56,720 um2 | same | S20 |
| Cell count | about 102,000 planned | 41,524 synthesized | -- | 268448f, S1 |

The cell count is well below the plan's estimate, and no logic was added to
reach it (specification section 6). The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates. The three SPEF files of each hand-off folder come from one
extraction, since the kit has one set of extraction rules.

## Known weaknesses

- The bench brings the sweep pointer to a RATE write's meter by counting
  free cycles from the specification, since the pointer cannot be seen at
  the pins. The sweep test's window with one free cycle in 128 runs in
  partitions 1 to 3 only, so a pointer fault of partition 0 alone would
  pass it.
- A1's paths into the three wire-byte adjustment registers keep the least
  slack of the partition: +3.3 ps in the flow's own extraction, within the
  +16.5 ps that sign-off gives the partition.
- The top's hold margin (+6.6 ps, on scan links) is the thinnest of the
  design.
- In revision A1 the first frame on a meter without rates is green, since
  meters are zero after reset (specification section 11.1).
- The DRC deck runs on a sample of windows (36 of 90 in the partition).
- Layout stamps hold the scripts, settings and inputs, not the router's
  version.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, partition, top, wrappers, macro models |
| `model/` | cycle-exact reference model used by the bench |
| `tb/` | self-checking top-level testbench and the four-state check |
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
levels of A0 and `--only lock,design,bench` on both levels of A1, the
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and `signoff run
--early` on both levels.
