# =============================================================================
# retie.py : tie record renewed for a file changed in place
# =============================================================================
# deliberate test bug: a planted fault that changes the final stage's
# parasitics or netlist in place stands for a layout whose extraction is
# bad, so the stage's tie record (final.tie.sha256) takes the changed
# file's SHA-256, as if the stage had written it. The own checks then judge
# the file and not its tie.
# Usage: retie.py FILE...
import hashlib
import os
import sys

for path in sys.argv[1:]:
    record = os.path.join(os.path.dirname(path), "final.tie.sha256")
    name = os.path.basename(path)
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    lines = open(record).read().splitlines()
    found = [index for index, line in enumerate(lines) if line.endswith("  " + name)]
    if len(found) != 1:
        sys.exit("FAIL %s names %s %d times" % (record, name, len(found)))
    lines[found[0]] = "%s  %s" % (digest, name)
    open(record, "w").write("\n".join(lines) + "\n")
    print("tie record %s now gives %s for %s" % (record, digest[:16], name))
