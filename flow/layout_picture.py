# =============================================================================
# layout_picture.py : small picture of a streamed layout
# =============================================================================
import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]
gds_file = os.environ["PICTURE_GDS"]
picture_file = os.environ["PICTURE_FILE"]
width = int(os.environ["PICTURE_WIDTH"])
turn = db.Trans(int(os.environ.get("PICTURE_ROTATION", "0")) // 90, False, 0, 0)
blocks = os.environ.get("PICTURE_BLOCKS", "").split()

# Layers drawn, each over the ones before
colors = {
    "BOUNDARY drawing": 0x404040,
    "M4 drawing":       0xd04040,
    "M3 drawing":       0x30b050,
}

# Layer numbers from the platform's own layer properties
sources = {}
for node in tree.parse(os.path.join(platform, "KLayout", "asap7.lyp")).getroot().iter("properties"):
    name = " ".join(node.findtext("name", "").split()[3:])
    if name in colors:
        sources[name] = node.findtext("source")
missing = sorted(set(colors) - set(sources))
if missing:
    sys.exit(f"the platform's layer properties lack {', '.join(missing)}")

view = lay.LayoutView()
for key, value in {"background-color": "#000000", "grid-visible": "false", "text-visible": "false",
                   "inst-visible": "false", "ghost-cells-visible": "false"}.items():
    view.set_config(key, value)
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()
top = layout.cell(design)
if top is None:
    sys.exit(f"{gds_file} has no cell {design}")

# The design is placed turned inside a cell of the picture's own, which
# also holds the outlines of the merged blocks
frame = layout.create_cell("PICTURE")
frame.insert(db.CellInstArray(top.cell_index(), turn))
outline = layout.layer(db.LayerInfo("PICTURE_BLOCKS"))
placed = [instance.bbox() for instance in top.each_inst() if instance.cell.name in blocks]
if blocks and not placed:
    sys.exit(f"{design} places none of {', '.join(blocks)}")

# A block streamed without its own layout would show as an empty frame
metals = [layout.find_layer(db.LayerInfo.from_string(sources[name].split("@")[0]))
          for name in colors if name.startswith("M")]
for name in blocks:
    cell = layout.cell(name)
    if cell is not None and not any(metal is not None and not cell.begin_shapes_rec(metal).at_end() for metal in metals):
        sys.exit(f"{name} holds no routing in {gds_file}")
for box in placed:
    frame.shapes(outline).insert(box.transformed(turn))
view.select_cell(frame.cell_index(), index)
view.max_hier()

view.clear_layers()
for source, color, stipple, line in [(sources[name], color, 0, 0) for name, color in colors.items()] \
        + [("PICTURE_BLOCKS@1", 0xffffff, 1, 2)]:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = stipple
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

box = frame.dbbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(picture_file, width, height, 0, 3, 0, box, False)
print(f"wrote {picture_file}: {width} x {height} px of {box.width():.3f} x {box.height():.3f} um, "
      f"{len(placed)} blocks outlined")
