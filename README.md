# Ozamiz-MTR ingress byte meter

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against a two-rate meter (RFC 2698, color-blind) and counts the
colored bytes per port. Four hardened meter partitions, one per 800 Gb/s
port group, each take one descriptor per cycle at 1.2 GHz and hold 512
meters in four 128x64 register files and their rates in two 256x64 RAMs. The
top level holds the register port on a 200 MHz register clock, the
configuration fan-out, the reset synchronizers and four byte counter units.
The design is in ASAP7.

![Placed meter partition](doc/meter_partition_placed.png)

The picture shows the placed partition (run P1, drawn by `make partition-picture`): rate tables on the west,
state banks on the east, descriptor pins on the west edge.

## Status

`make signoff` from a clean checkout (run S14, commit aad7551) rebuilt both
levels to GDS and ended in SIGNOFF PASS at the partition and at the top. The
design is not signed off, because one of the project's own checks fails: the
top's spare cells take 2.64% of its cell area, outside the check's reading
of "about 2%" (1.5 to 2.5%). The item stands in `signoff/pending`. Revision
A1 is not started.

RTL freeze is declared at commit a78fdef. The final outlines are 80.784 x
97.2 um for the partition (52.9% starting utilization, 55.1% placed) and
125.118 x 453.33 um for the top (61.7% placed, partitions counted as
macros). Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are described
in `runs/`. Own checks are the project's scripts in `checks/`, run by
`make signoff`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, func, SS, extracted | no violation at 0.833 ns | partition +34.2 ps, top +29.0 ps | 40308f6 S12; ec3dbbe S13 |
| Hold, every corner | no violation | partition +13.5 ps, top +10.8 ps | S12; S13 |
| Flat timing across the hierarchy | no violation | func setup +25.6 ps (slow), hold +10.9 ps (fast) | ec3dbbe, own check `check-flat-timing` |
| Throughput, lowest group | at least 1,190 Mpps | 1,191 Mpps | S12, bench `test=workload` |
| Latency, west pins to east pins | at most 12 cycles | 9 cycles | S12, bench `test=workload` |
| Insertion, partition | at most 350 ps | 172.1 ps (slow) | ec3dbbe, own check `check-insertion` |
| Insertion, top pin to any sink | at most 595 ps | 323.9 ps (slow, partition spread added) | ec3dbbe, own check `check-insertion` |
| Skew, partition and hierarchy | 80 ps and 100 ps | 35.0 ps and 44.2 ps | ec3dbbe, own check `check-insertion` |
| Port registers from the mean | within 30 ps | partition 14.4 ps, top 10.8 ps | ec3dbbe, own check `check-insertion` |
| Clock-pin slew at typical | at most 60 ps | partition 28.0 ps, top 24.3 ps | S12; S13 |
| SLVT share of cells | at most 35% | partition 7.7%, top 4.7% | ec3dbbe, own check `check-vt` |
| Partition starting utilization | 53% | 52.87% | ec3dbbe, own check `check-utilization` |
| Channels between partitions | at most 12 um | 10.23 um | ec3dbbe, own check `check-channels` |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | partition 0.378%, top 1.30%, 1.68% in all | S12; S13; own check `check-ir` |
| Spare cells | about 2% of cell area, flop within 25 um | partition 2.21%; top 2.64% (fails the check's 1.5 to 2.5%); reach within 25 um at both | ec3dbbe, own check `check-spares` |
| Scan chains | every chain shifts | partition 8 chains, 2,050 flops; top 40 chains, 10,190 flops | ec3dbbe, own check `check-scan` |
| DRC and LVS | no marker beyond a stock block's | 0 and pass at both levels | S12; S13 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%, 30 of 30 and 20 of 20 at both levels | S12; S13 |
| Cell count | about 102,000 planned | 41,524 synthesized (8,744 per partition, 6,548 top) | 268448f, S1 |

The cell count is well below the plan's estimate, and no logic was added to
reach it. The specification (section 6) gives the breakdown and the reason
`METERS` stays at 512. The power and drop figures rest on the
specification's macro power and on typical-only macro timing views, so they
are estimates.

## Known weaknesses

- The sweep's hold of a meter between the two operations of a RATE write is
  reached by the bench only by chance. A mutant that breaks it survived a
  second draw of mutants (`--seed 2`); the default draw catches all.
- The insertion and skew of the top add the partition's spread, measured on
  the partition alone, to the arrival at each partition pin, instead of
  timing every sink flat.
- No SDC sets a clock-path slew limit, so the clock-slew script has nothing
  to measure and passes for that reason alone.
- The DRC deck runs on a sample of windows (36 of 90 in the partition).
- The layout stages up to detailed placement follow their inputs' dates;
  only synthesis and the later stages follow content stamps, so touching an
  input without changing it reruns those stages.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`, and `make views` the hand-off
views (GDS, LEF, Liberty, netlist, SPEF and SDC of each level). `make
signoff` builds both levels, runs the whole sign-off of each and the
project's own checks, and fails if any of them fails.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and `signoff run
--early` on both levels.
