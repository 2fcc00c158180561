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

The design is not signed off. Both levels are synthesized at full size and
placed at the target clock. The testbench passes at both levels. Clock
trees, routing, GDS and the full sign-off run are the next work, and the
targets that only they measure are open in the table below.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are described
in `runs/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock `clk` at the slow corner, placed | 0.833 ns, WNS within -42 ps before the tree | partition +24.9 ps, top +49.4 ps, TNS 0 | 268448f, P1 and P2 |
| Throughput, lowest group | at least 1,190 Mpps | 1,191 Mpps | 34a3640, sign-off bench `test=workload` |
| Latency, west pins to east pins | at most 12 cycles | 9 cycles | 34a3640, sign-off bench `test=workload` |
| Bench runs | all pass | 10 of 10 at both levels | 34a3640, `signoff run --only lock,design,bench` |
| Coverage, lines and branches | 90% | passes at the top | 34a3640, `signoff run --only coverage` |
| SLVT share of cells | at most 35% | partition 18.6%, top 8.7% | 268448f, synthesis S1 |
| Partition starting utilization | 53% | 53% derivation, 54.3% placed | 268448f, P1 |
| Channels between partitions | at most 12 um | 10 um | 268448f, P2 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.32% (estimate on the placed grid), top not run | 268448f, G1 |
| Spare cells | about 2% of cell area, flop within 25 um | top 3.4%, 20.5 um; partition 234 cells, 15.5 um | 268448f, P1 and P2 |
| Insertion delay | 350 ps partition, 595 ps top | not built yet | |
| Clock skew | 80 ps partition, 100 ps hierarchy | not built yet | |
| Hold, SS and FF | no violation | not timed yet (no clock tree) | |
| Cell count | about 102,000 planned | 41,524 synthesized (8,744 per partition, 6,548 top) | 268448f, S1 |

The cell count is well below the plan's estimate, and no logic was added to
reach it. The specification (section 6) gives the breakdown and the reason
`METERS` stays at 512.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, partition, top, wrappers, macro models |
| `model/` | cycle-exact reference model used by the bench |
| `tb/` | self-checking top-level testbench and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and later stages (OpenROAD Tcl) |
| `tools/` | the synthesis script, tool wiring and tool notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and `signoff run
--early` on both levels.
