# =============================================================================
# layout_tie.py : parasitics and netlists tied to the layout judged
# =============================================================================
"""Passes only if each file was made from the layout whose DEF is given.
A file of the flow must lie in the DEF's own stage folder, whose tie record
(final.tie.sha256, written by the final stage with the DEF, netlist and
parasitics) must give the SHA-256 of the DEF judged and of the file itself.
Dates are not read, so a copy that loses them ties as before. A file of
sign-off (SIGNOFF/parasitics/*.spef, SIGNOFF/layout/final.v) is tied
through its run: the DEF that the layout export read must have the SHA-256
that report.json records for it, equal to the given DEF's.

    layout_tie.py DEF FILE...
"""
import hashlib
import json
import os
import re
import sys


def sha256(path):
    found = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            found.update(block)
    return found.hexdigest()


def signoff_digest(folder):
    """SHA-256 and path of the DEF that sign-off's run in folder read"""
    export = os.path.join(folder, "layout", "export.tcl")
    report = os.path.join(folder, "report.json")
    try:
        script = open(export).read()
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, "sign-off's record in %s can't be read (%s)" % (folder, error)

    # The export names the DEF by its absolute path in the project that
    # sign-off ran in, and report.json by its path from that project's root.
    match = re.search(r'^set ::so::def "([^"]+)"$', script, re.MULTILINE)
    if not match:
        return None, "%s names no DEF that sign-off read" % export
    read = match.group(1)
    keys = [key for key in inputs if read == key or read.endswith("/" + key)]
    if len(keys) != 1:
        return None, "%s records no single digest of %s" % (report, read)
    return inputs[keys[0]], keys[0]


TIE_RECORD = "final.tie.sha256"


def tie_record(folder):
    """Digests by file name from the stage's tie record, or an error"""
    path = os.path.join(folder, TIE_RECORD)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, "its stage folder holds no tie record %s (%s)" % (TIE_RECORD, error)
    digests = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            return None, "%s holds a line that can't be read: %r" % (path, line)
        digests[match.group(2)] = match.group(1)
    return digests, path


def flow_tie(layout, path, layout_digest):
    digests, record = tie_record(os.path.dirname(os.path.abspath(path)))
    if digests is None:
        return "FAIL %s can't be tied to %s: %s" % (path, layout, record)
    name, written = os.path.basename(layout), os.path.basename(path)
    if name not in digests or written not in digests:
        return "FAIL %s can't be tied to %s: %s names no digest of %s" % (
            path, layout, record, name if name not in digests else written)
    if digests[name] != layout_digest:
        return ("FAIL %s is not of the layout judged: it was written with a DEF of SHA-256 %s (%s), and %s has %s"
                % (path, digests[name][:16], record, layout, layout_digest[:16]))
    if sha256(path) != digests[written]:
        return ("FAIL %s is not of the layout judged: it is not the file that the stage wrote with %s (%s)"
                % (path, layout, record))
    return "PASS %s was written with %s in one stage (SHA-256 %s, %s)" % (path, layout, layout_digest[:16], record)


def tie(layout, path, layout_digest):
    if not os.path.isfile(path):
        return "FAIL %s is missing" % path
    folder = os.path.dirname(os.path.abspath(path))
    if folder == os.path.dirname(os.path.abspath(layout)):
        return flow_tie(layout, path, layout_digest)

    signoff = os.path.relpath(os.path.dirname(folder))
    if not os.path.isfile(os.path.join(signoff, "report.json")):
        return ("FAIL %s lies neither beside %s nor in a sign-off folder with its report.json, so it can't be"
                " tied to that layout" % (path, layout))
    recorded, source = signoff_digest(signoff)
    if recorded is None:
        return "FAIL %s can't be tied to %s: %s" % (path, layout, source)
    if recorded != layout_digest:
        return ("FAIL %s is not of the layout judged: sign-off read %s at SHA-256 %s, and %s has %s"
                % (path, source, recorded[:16], layout, layout_digest[:16]))
    return "PASS %s was made by sign-off from a DEF equal to %s (SHA-256 %s)" % (path, layout, recorded[:16])


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    layout, files = sys.argv[1], sys.argv[2:]
    if not files:
        print("FAIL no parasitics or netlist given to tie to %s" % layout)
        sys.exit(1)
    if not os.path.isfile(layout):
        print("FAIL DEF %s of the layout judged is missing, so %s can't be tied to it" % (layout, " ".join(files)))
        sys.exit(1)
    layout_digest = sha256(layout)
    lines = [tie(layout, path, layout_digest) for path in files]
    print("\n".join(lines))
    sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)


if __name__ == "__main__":
    main()
