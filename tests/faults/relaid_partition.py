# =============================================================================
# relaid_partition.py : partition DEF changed after sign-off's extraction
# =============================================================================
# deliberate test bug: the first logic cell of the DEF, by name, is moved one
# placement site (0.054 um) east in place, as a layout run after sign-off
# would leave it. Sign-off's parasitics in the build folder are then of an
# older layout.
# Usage: relaid_partition.py DEF
import re
import sys

SITE_UM = 0.054

path = sys.argv[1]
text = open(path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
placed = re.compile(r"^( *- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+ \) \S+ ;)$", re.MULTILINE)
cells = [match for match in placed.finditer(text)
         if "_ASAP7_75t_" in match.group(3) and not match.group(3).startswith(("TAPCELL", "FILLER", "DECAP"))]
if not units or not cells:
    sys.exit("FAIL %s holds no units or no placed logic cell" % path)
cell = min(cells, key=lambda match: match.group(2))

step = round(SITE_UM * int(units.group(1)))
moved = "%s%d %s" % (cell.group(1), int(cell.group(4)) + step, cell.group(5))
open(path, "w").write(text[:cell.start()] + moved + text[cell.end():])
print("moved %s (%s) %d DEF units east in %s" % (cell.group(2), cell.group(3), step, path))
