# Ozamiz-MTR ingress byte meter

The ingress byte meter colors every frame of a 3.2 Tb/s access aggregation
switch against a two-rate meter (RFC 2698, color-blind) and counts the
colored bytes per port. It is built in ASAP7 from four hardened meter
partitions, one per 800 Gb/s port group, and a top. Each partition takes
one descriptor per cycle at 1.3 GHz and holds 512 meters in four 128x64
register files and their rates in two 256x64 RAMs. The top holds the
register port on a 200 MHz register clock, the configuration fan-out, the
reset synchronizers and four byte counter units. Release 1.4 is the
released design at revisions A0, A1 and A2. A1 adds an overdraw rule and
FCS removal and A2 packet-mode metering (a fixed cost of 64 a frame), each
by a metal-only patch on the revision before. The derivative, released as
1.5 and again as 1.6 with its top's register tree built anew, is a new
tape-out with 1,024 meters a partition in twice the memories and revision
A2's function in its RTL (specification section 15).

![Routed top of the derivative](doc/meter_top_1024_routed.png)

The picture shows the derivative's routed top with its four partitions,
north to the left and the partition column at the bottom, drawn by `make
d1024-doc-pictures` from the merged stream of run L4's layout (commit
d2dce8a), which a clean checkout of that commit rebuilt byte for byte.

## Targets and results

The table gives the main targets of the specification against every
configuration of both designs, each row with the run that measured it. The
clock is 0.769 ns in function throughout. Release 1.4's rows are from run
S33 (`make signoff --record` in a clean checkout of commit 95baafd); run
S49, a clean checkout of commit e381870, gave the same figures. The
derivative's rows are release 1.6's, from the whole sign-off runs S59
(partition) and S61 (top) and the own checks of run S62, all in one build
folder; the partition's sign-off figures equal S49's. Setup is read at the slow corner on extracted
parasitics and hold at every corner. Flat timing, insertion and skew are
own checks, read across the hierarchy at a top and inside a partition at a
partition. The second die limit of each level is the derivative's outline
goal. All targets are in the release notes, sections 3 and 4.

| Design | Level | Run | Setup (ps) | Hold (ps) | Flat setup, hold (ps) | Insertion, skew (ps) | Full load (mW) | Static drop | Die (um2) | Sign-off |
|---|---|---|---|---|---|---|---|---|---|---|
| Limit | partition | -- | no violation | no violation | -- | 350, 80 | 41.0 | 0.5% | 7,853; 12,762.0 | SIGNOFF PASS |
| Limit | top | -- | no violation | no violation | no violation | 595, 100 | 192.1 | 1.5%, 2% in all | 46,000; 64,039.0 | SIGNOFF PASS |
| 1.4 A0 | partition | S33 | +36.3 | +11.4 | -- | 157.6, 22.1 | 24.32 | 0.198% | 7,808.6 | PASS |
| 1.4 A0 | top | S33 | +43.3 | +9.9 | +36.1, +9.9 | 306.2, 26.2 | 122.65 | 1.079%, 1.278% | 43,104.1 | PASS |
| 1.4 A1 | partition | S33 | +36.3 | +11.4 | -- | 157.8, 22.2 | 24.42 | 0.198% | 7,808.6 | PASS |
| 1.4 A1 | top | S33 | +43.3 | +9.9 | +33.6, +9.9 | 306.4, 26.2 | 123.06 | 1.080%, 1.278% | 43,104.1 | PASS |
| 1.4 A2 | partition | S33 | +36.3 | +11.4 | -- | 157.6, 22.2 | 24.43 | 0.198% | 7,808.6 | PASS |
| 1.4 A2 | top | S33 | +43.3 | +9.9 | +33.4, +9.9 | 306.3, 26.2 | 123.08 | 1.080%, 1.278% | 43,104.1 | PASS |
| 1.6 derivative | partition | S59, S62 | +50.0 | +11.4 | -- | 165.2, 20.2 | 33.70 | 0.159% | 12,761.6 | PASS |
| 1.6 derivative | top | S61, S62 | +25.8 | +13.2 | +6.6, +12.5 | 331.3, 33.8 | 155.02 | 0.981%, 1.139% | 64,038.4 | PASS |

## Status

Release 1.4 is the released design of 512 meters, at revisions A0, A1 and
A2. Release 1.6, the derivative of 1,024 meters with its top's register
tree built anew, is made from commit b963dda; both its levels are signed
off. It replaces release 1.5 (commit 01b34b0), whose top misses the SDC's
60 ps clock path limit at one pin on sign-off's extraction.

Closed:

- Release 1.5's derivative top reaches 63.4 ps at `clkbuf_3_0__f_clk/A`
  at the slow corner on sign-off's extraction, in both modes (run S58),
  which the own clock slew check had passed at 58.7 ps on the flow's
  extraction. The derivative's own clock checks now read sign-off's
  extraction (commit 179a61c), and the top's tree builder is given a
  bound of 80 um between two tree cells and an aim of 50 ps (commit
  d2dce8a, trials W1 to W6). Release 1.6's worst clock-path slew is
  55.7 ps.
- Release 1.6's top and partition ended in SIGNOFF PASS in whole runs
  (S61, S59), every own check of the derivative passed (S62), and its
  top's release run (S63) passed. A clean clone rebuilt both layouts byte
  for byte, and `check-rebuilt` holds them to release 1.6's table (run
  L4).
- `make signoff --record` in a clean checkout of commit e381870 (run S49)
  rebuilt every level, revision and the derivative and ended in SIGNOFF
  PASS for all eight configurations. Release 1.4's six final layouts equal
  run S33's (`check-rebuilt`, last in L4), and their release runs (S50)
  pass.

Open:

- No single `make signoff` ran on release 1.6's commit: its two derivative
  levels were judged in one build folder on commits whose files for them
  equal the release commit's, and release 1.4's last whole runs (S49, S50)
  are of commit e381870.
- Thin margins of the derivative's top: flat setup +6.6 ps on the scan
  path out of partition 3, and clock slew 55.7 ps against 60 ps.
- The own clock checks of A1 and A2 still read the flow's extraction.
- `make signoff`'s two lanes ran out of memory once in S42; in S49, with
  release runs beside it, free memory fell to 3.4 GB.

Every open item, miss and known weakness is listed in the release notes,
sections 5 and 6.

## Building and testing

The project needs the implementation tools named in `tools/README.rst` and
the `signoff` command, which is the project's sign-off. A level counts as
signed off only when its run ends in SIGNOFF PASS. `make` builds every
result from the committed files into `build/`: both levels of revision A0,
revision A1 from A0's final databases (`make a1`) and revision A2 from
A1's (`make a2`). `make d1024` lays out both levels of the derivative.
`make views` writes the hand-off views of each level, revision and the
derivative into `build/handoff/` (integration notes, sections 6 and 8.5).
`make signoff` builds every revision and the derivative, runs the whole
sign-off of all eight configurations in two lanes (release 1.4's and the
derivative's), then the own checks of each revision and of the
derivative, and fails at the end if any of them failed. An item on `signoff/pending`
leaves its run open (SIGNOFF OPEN) without failing it.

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
A1 and A2, run in `make signoff`. `make ci` took 10.8 minutes in a clean
clone of commit 4eb4f84 (run S57), and 19.9 minutes in a clean clone of
commit 42b1316 with nothing beside it (run S64), where the derivative's
bench streams took about twice as long as in S57 for a reason not
traced.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/`, `tb/` | RTL, reference model, testbench |
| `tests/` | extra bench (`tests/bench/`), planted faults (`tests/faults/`) |
| `checks/` | own checks |
| `constraints/`, `flow/` | SDC, layout to GDS and views (OpenROAD Tcl) |
| `tools/` | synthesis script, tool wiring, versions |
| `signoff/` | sign-off configurations, locked limits |
| `eco/`, `derivative/` | revisions A1 and A2, the derivative |
| `doc/`, `runs/` | documents, run records |

## Documents

- [Release notes](doc/release_notes.rst): releases 1.0 to 1.6 with their
  commits and runs, every target and figure, open items and known
  weaknesses.
- [Specification](doc/specification.rst), [interface](doc/interface.rst),
  [integration notes](doc/integration.rst) and
  [design review](doc/design_review.rst).
- [Tools of the project](tools/README.rst): the implementation tools, their
  versions and the step each one runs.
- [Runs](runs/runs.rst): the run table, with a record for every run.
