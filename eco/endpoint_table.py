# =============================================================================
# endpoint_table.py : slack of chosen endpoints in two sign-off runs
# =============================================================================
"""Prints the setup slack at the slow corner and the hold slack at the fast
corner, in mode func, of the endpoints whose pin matches a pattern, in two
sign-off runs (a revision and the one it patches), and their difference.

    endpoint_table.py BEFORE_RUN_DIR AFTER_RUN_DIR PATTERN [PATTERN ...]
"""
import re
import sys


def slacks(run, corner, kind):
    found = {}
    path = "%s/timing/func/%s/sta.tsv" % (run, corner)
    try:
        lines = open(path).read().splitlines()
    except OSError:
        sys.exit("FAIL no endpoint list %s" % path)
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] != "slack" or fields[2] != kind:
            continue
        pin = re.sub(r"\$[^/]*", "", fields[5])
        slack = float(fields[4]) * 1000.0
        found[pin] = min(slack, found.get(pin, slack))
    if not found:
        sys.exit("FAIL no %s slack read from %s" % (kind, path))
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    before_run, after_run = sys.argv[1:3]
    patterns = [re.compile(pattern) for pattern in sys.argv[3:]]
    columns = []
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        columns.append((kind, slacks(before_run, corner, kind), slacks(after_run, corner, kind)))
    pins = sorted({pin for kind, before, after in columns for pin in after if any(p.search(pin) for p in patterns)})
    if not pins:
        sys.exit("FAIL no endpoint matches %s" % " ".join(sys.argv[3:]))
    rule = "%s  %s" % ("=" * 40, "  ".join(["=" * 10] * 6))
    print(rule)
    print("%-40s  %-10s  %-10s  %-10s  %-10s  %-10s  %-10s" % ("Endpoint", "Setup", "Setup", "Change", "Hold",
                                                                 "Hold", "Change"))
    print("%-40s  %-10s  %-10s  %-10s  %-10s  %-10s  %-10s" % ("", "before", "after", "", "before", "after", ""))
    print(rule)

    def cell(value):
        return "--" if value is None else "%+.1f" % value

    for pin in pins:
        row = []
        for kind, before, after in columns:
            old, new = before.get(pin), after.get(pin)
            row += [cell(old), cell(new), cell(new - old if old is not None and new is not None else None)]
        print("%-40s  %-10s  %-10s  %-10s  %-10s  %-10s  %-10s" % (("``%s``" % pin)[:40], *row))
    print(rule)


if __name__ == "__main__":
    main()
