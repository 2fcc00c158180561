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
by a metal-only patch on the revision before. The derivative of release 1.5
is a new tape-out with 1,024 meters a partition in twice the memories and
revision A2's function in its RTL (specification section 15).

![Routed top of the derivative](doc/meter_top_1024_routed.png)

The picture shows the derivative's routed top with its four partitions,
north to the left and the partition column at the bottom, drawn by `make
d1024-doc-pictures` from the merged stream of run L1's layout, which the
clean checkout of run S42 rebuilt byte for byte.

## Targets and results

The table gives the main targets of the specification against every
configuration of both designs, each row with the run that measured it. The
clock is 0.769 ns in function throughout. Release 1.4's rows are from run
S33 (`make signoff --record` in a clean checkout of commit 95baafd); run
S42, a clean checkout of commit cdd8bb9, gave the same figures. The
derivative's partition row is from S42 and its top row from runs S44 and
S45 in the same checkout. Setup is read at the slow corner on extracted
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
| 1.5 derivative | partition | S42 | +50.0 | +11.4 | -- | 164.8, 19.7 | 33.70 | 0.159% | 12,761.6 | FAIL, one planted fault lost to memory (S42) |
| 1.5 derivative | top | S44, S45 | +35.8 | +12.0 | +28.2, +12.0 | 341.6, 44.4 | 154.98 | 1.408%, 1.567% | 64,038.4 | PARTIAL, every check but levels (S44) |

## Status

Release 1.4 is the released design of 512 meters, at revisions A0, A1 and
A2. Release 1.5, the derivative of 1,024 meters, is made from commit
cdd8bb9 and is not signed off.

Closed:

- All six configurations of release 1.4 ended in SIGNOFF PASS in run S42,
  `make signoff --record` in a clean checkout of commit cdd8bb9, with
  every own check of A0, A1 and A2 passing, and their six final layouts
  equal to run S33's. Their release runs (run S43) pass for all six.
- The derivative's top passed every sign-off check but `levels` (run S44)
  and every own check (run S45), in the same checkout. Its bench with the
  cases of run B4 passed in whole runs of both levels (S42 and S44).
- `make views` writes the hand-off folders of both derivative levels, and
  `check-rebuilt` holds their final layouts to release 1.5's table (2 of 2
  in S42).

Open:

- The derivative is not signed off. Its partition passed every check of
  S42 but one planted fault, whose bench compile the kernel killed for
  memory, and its release run alone (run S46) had passed 24 of its checks
  when the session ended and stopped it. The top's `levels` check
  needs a whole passing run of the partition, and the top has no release
  run.
- The top's drop is 1.408% (run S44) against its 1.5% share. The VDD strap
  added beside the partitions does not reach the strip's rows and did not
  gain (specification section 15.10).
- `make signoff`'s two lanes ran out of memory once in S42, when two
  partitions compiled their planted faults' benches at once.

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
A1 and A2, run in `make signoff`. `make ci` took 11.0 minutes in a clean
clone of commit 219092d (run S38).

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

- [Release notes](doc/release_notes.rst): releases 1.0 to 1.5 with their
  commits and runs, every target and figure, open items and known
  weaknesses.
- [Specification](doc/specification.rst), [interface](doc/interface.rst),
  [integration notes](doc/integration.rst) and
  [design review](doc/design_review.rst).
- [Tools of the project](tools/README.rst): the implementation tools, their
  versions and the step each one runs.
- [Runs](runs/runs.rst): the run table, with a record for every run.
