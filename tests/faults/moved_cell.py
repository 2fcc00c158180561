# =============================================================================
# moved_cell.py : GDS copy with one standard cell a site east
# =============================================================================
# deliberate test bug: the first logic cell of the top cell, by master name
# and then position, is moved one placement site (0.054 um) east. Its base
# layers and M1 pins move with it, and the routed wiring stays in place.
# Usage: moved_cell.py IN_GDS OUT_GDS (OUT_GDS may be IN_GDS)
import sys

import klayout.db as db

SITE_UM = 0.054

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        box = instance.dbbox()
        candidates.append((name, box.left, box.bottom, instance))
if not candidates:
    sys.exit(f"no standard cell placed in {top.name} of {source}")
name, left, bottom, instance = min(candidates, key=lambda candidate: candidate[:3])

instance.transform(db.DTrans(SITE_UM, 0.0))
layout.write(target)
print(f"moved {name} at ({left:.3f}, {bottom:.3f}) in {top.name} by {SITE_UM} um east, wrote {target}")
