# =============================================================================
# stream_digest.py : GDS digest without the writer's date stamps
# =============================================================================
"""Prints a SHA-256 of a GDS stream with the dates of its library and
structure headers left out, since the stream writer stamps the time of
writing there. With two streams, passes only if the digests are equal.
With --check, compares the final DEF and stream of each layout in a table
(build name, DEF SHA-256, stream digest) with those in a build folder, and
with --write, writes that table from the named layouts of a run's build.

    stream_digest.py GDS [GDS]
    stream_digest.py --check TABLE BUILD_DIR
    stream_digest.py --write TABLE BUILD_DIR RUN NAME...
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    try:
        data = open(path, "rb").read()
    except OSError:
        sys.exit("FAIL stream %s is missing" % path)
    found = hashlib.sha256()
    dated = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit("FAIL %s ends inside a record header" % path)
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break

        # The two header records carry nothing but dates after their type
        if kind in DATED_RECORDS:
            found.update(data[offset + 2:offset + 4])
            dated += 1
        else:
            found.update(data[offset:offset + length])
        offset += length
    if dated == 0:
        sys.exit("FAIL %s holds no library header: not a GDS stream" % path)
    return found.hexdigest(), dated


def final_digests(build, name):
    try:
        found_def = hashlib.sha256(open("%s/%s/final/final.def" % (build, name), "rb").read()).hexdigest()
    except OSError:
        sys.exit("FAIL %s/%s/final/final.def is missing" % (build, name))
    return found_def, digest("%s/%s/final/final.gds" % (build, name))[0]


def write(table, build, run, names):
    rows = ["%s %s %s\n" % ((name,) + final_digests(build, name)) for name in names]
    with open(table, "w") as stream:
        stream.write("# Final layouts of run %s: build name, DEF SHA-256, stream digest without\n" % run)
        stream.write("# dates. Generated from run %s's build folder by\n" % run)
        stream.write("# checks/stream_digest.py --write; do not edit.\n")
        stream.writelines(rows)
    print("wrote %d layouts of run %s to %s" % (len(rows), run, table))


def check(table, build):
    failed = 0
    rows = [line.split() for line in open(table) if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit("FAIL no layout listed in %s" % table)
    for row in rows:
        if len(row) != 3:
            sys.exit("FAIL %s has a row that is not name, DEF digest and stream digest: %s" % (table, " ".join(row)))
        name, def_digest, stream = row
        found_def, found_stream = final_digests(build, name)
        same = found_def == def_digest and found_stream == stream
        failed += not same
        print("%s %-20s DEF %s, stream %s" % ("PASS" if same else "FAIL", name,
                                               "equal" if found_def == def_digest else "differs",
                                               "equal but for dates" if found_stream == stream else "differs"))
    print("REBUILT %s: %d of %d layouts as recorded" % ("FAIL" if failed else "PASS", len(rows) - failed, len(rows)))
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--check":
        check(sys.argv[2], sys.argv[3])
    if len(sys.argv) > 5 and sys.argv[1] == "--write":
        write(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        return
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    results = [digest(path) for path in sys.argv[1:]]
    for path, (value, dated) in zip(sys.argv[1:], results):
        print("%s  %s  (%d dated headers left out)" % (value, path, dated))
    if len(results) == 2:
        if results[0][0] != results[1][0]:
            print("STREAM DIGEST FAIL: the streams differ beyond their dates")
            sys.exit(1)
        print("STREAM DIGEST PASS: the streams are equal but for their dates")


if __name__ == "__main__":
    main()
