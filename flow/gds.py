# =============================================================================
# gds.py : final DEF streamed to GDS with the cells' layouts
# =============================================================================
import fnmatch
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]
lef_files = os.environ["GDS_LEF"].split()
cell_gds = os.environ["GDS_CELLS"].split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

# Layer map and reader settings of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Cell layouts, handed to the DEF reader so that every placed cell becomes
# an instance of the library's own layout
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF has no cell {design}")

# -----------------------------------------------------------------------------
# Cells brought twice
# -----------------------------------------------------------------------------
# A merged block brings its own copy of the kit's cells, which the reader
# names NAME$1. Each parent's instances are written anew onto the one
# library cell, since an instance edited in place moves the others. Via
# cells keep their copies, because two DEFs can give one name to vias of
# different sizes.
twins = {}
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if match and "_ASAP7_75t_" in match[1] and layout.has_cell(match[1]):
        twins[cell.cell_index()] = layout.cell(match[1]).cell_index()
parents = {parent for twin in twins for parent in layout.cell(twin).each_parent_cell()}
for index in parents:
    parent = layout.cell(index)
    placed = [(instance.cell_inst, instance.prop_id) for instance in parent.each_inst()]
    parent.clear_insts()
    for array, properties in placed:
        array.cell_index = twins.get(array.cell_index, array.cell_index)
        parent.insert(array, properties)
for twin in twins:
    layout.delete_cell(twin)

# Outlines of the memories inside merged blocks, from their LEF sizes
sizes = {}
for path in lef_files:
    with open(path) as view:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", view.read(), re.M | re.S):
            sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
memories = []
walker = top.begin_instances_rec()
while not walker.at_end():
    name = walker.inst_cell().name
    if walker.cell().cell_index() != top.cell_index() and name in sizes \
            and any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty):
        memories.append(sizes[name].transformed(walker.trans() * walker.inst_trans()))
    walker.next()

# -----------------------------------------------------------------------------
# Cells without a layout
# -----------------------------------------------------------------------------
# The memory models ship without a layout, so they are streamed as empty
# cells, which sign-off takes as black boxes drawn by their LEF pins. Any
# other cell that the libraries lack stops the merge.
known = {cell.name for library in libraries for cell in library.each_cell()}
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in known:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        cell.clear()
        continue
    if cell.name.startswith("VIA") or "_via" in cell.name.lower():
        continue
    missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# -----------------------------------------------------------------------------
# Supply vias on empty memories
# -----------------------------------------------------------------------------
# The grid's vias onto a memory's M4 supply bars leave M4 pads of the bar's
# 0.096 um height, an even multiple of the minimum width, which the deck
# forbids. Sign-off draws a memory of this level as its LEF pins, whose bars
# cover the pads, but not one inside a merged block. Each such pad gets
# 12 nm more M4 above and below, in this design's own cell, so that the
# block's stream stays as it was signed off.
m4 = layout.find_layer(40, 0)
if m4 is not None and memories:
    even = {round(n * 0.048 / layout.dbu) for n in range(1, 11)}
    grown = db.Region()
    for box in memories:
        pads = db.Region(top.begin_shapes_rec_overlapping(m4, box)).merged() & db.Region(box)
        for pad in pads.each():
            if pad.bbox().height() in even:
                grown.insert(pad.bbox().enlarged(0, round(0.012 / layout.dbu)))
    top.shapes(m4).insert(grown)
    print(f"grew {grown.count()} M4 via pads on {len(memories)} memories inside blocks")

# Only the design and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, {layout.cells()} cells")
