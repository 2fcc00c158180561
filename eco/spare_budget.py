# =============================================================================
# spare_budget.py : spare cells by kind and threshold voltage per revision
# =============================================================================
"""Counts the spare cells of one level in each revision's final netlist.

A spare is connected once any of its outputs is on a net. The first table
gives the free spares by kind and threshold voltage in each revision, the
second the groups that have no spare of a kind left in the last one.

    spare_budget.py DEF NAME=NETLIST [NAME=NETLIST ...]
"""
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from partition_patch import OUTPUT_PINS, read_netlist, read_places  # noqa: E402

FLAVOURS = {"R": "RVT", "SL": "SLVT", "L": "LVT"}
SKIPPED = ("TIELO", "TIEHI")


def spares(path):
    found = {}
    for name, (master, pins) in read_netlist(path).items():
        match = re.match(r"spare_(\d+)_", name)
        if not match or master.startswith(SKIPPED) or name.endswith("tie_low"):
            continue
        kind = re.sub(r"x\d+$", "", master.split("_")[0])
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1], master.rsplit("_", 1)[-1])
        used = any(pin in OUTPUT_PINS for pin in pins)
        found[name] = (int(match.group(1)), kind, flavour, used)
    if not found:
        sys.exit("FAIL no spare cell in %s" % path)
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    places = read_places(sys.argv[1])
    revisions = [argument.split("=", 1) for argument in sys.argv[2:]]
    counts = {}
    last = None
    for revision, path in revisions:
        last = spares(path)
        counts[revision] = collections.Counter((kind, flavour) for group, kind, flavour, used in last.values()
                                               if not used)
        total = collections.Counter((kind, flavour) for group, kind, flavour, used in last.values())
    keys = sorted(total)

    # Free spares by kind and threshold voltage
    width = max(len("%s %s" % key) for key in keys) + 2
    rule = "=" * width + "  " + "  ".join("=" * 10 for revision in revisions)
    print(rule)
    print("Kind".ljust(width) + "  " + "  ".join(("Free, " + revision).ljust(10)[:10].ljust(10)
                                                for revision, path in revisions))
    print(rule)
    for key in keys:
        print(("%s %s" % key).ljust(width) + "  " + "  ".join(("%d of %d" % (counts[revision][key], total[key])).ljust(10)
                                                           for revision, path in revisions))
    print(("All").ljust(width) + "  " + "  ".join(("%d of %d" % (sum(counts[revision].values()), sum(total.values()))).ljust(10)
                                                  for revision, path in revisions))
    print(rule)
    print()

    # Groups with a kind used up in the last revision
    groups = collections.defaultdict(list)
    for name, (group, kind, flavour, used) in last.items():
        groups[group].append((name, kind, used))
    print("=====  ================  ==============================")
    print("Group  Centre (um)       Kinds used up")
    print("=====  ================  ==============================")
    for group in sorted(groups):
        points = [places[name] for name, kind, used in groups[group] if name in places]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        kinds = collections.defaultdict(list)
        for name, kind, used in groups[group]:
            kinds[kind].append(used)
        empty = sorted(kind for kind, uses in kinds.items() if all(uses))
        print("%-5d  %-16s  %s" % (group, "%.1f, %.1f" % centre, ", ".join(empty) if empty else "none"))
    print("=====  ================  ==============================")


if __name__ == "__main__":
    main()
