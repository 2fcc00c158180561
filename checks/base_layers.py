# =============================================================================
# base_layers.py : flat XOR of the layers below M1
# =============================================================================
# Usage: base_layers.py A0_GDS A1_GDS TOP_CELL
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 20.0


def fail(message):
    print(f"FAIL {message}")
    print("BASE LAYERS FAIL")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: base_layers.py A0_GDS A1_GDS TOP_CELL")
a0_path, a1_path, top_name = sys.argv[1:]
threads = int(os.environ.get("BASE_THREADS", "4"))
started = time.time()

# -----------------------------------------------------------------------------
# Layer map of the platform
# -----------------------------------------------------------------------------
# The map comes from the layer properties that the platform's technology
# file names. A layer is interconnect when its name is a metal or via level
# from 1 up. Everything else in the map is compared. V0 stays on the base
# side because only the standard cells draw it, between LIG or LISD and M1.
platform = os.environ.get("PLATFORM_DIR", "")
technologies = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
if len(technologies) != 1:
    fail(f"expected one technology file in {platform}/KLayout, found {len(technologies)}")
technology = db.Technology()
technology.load(technologies[0])
properties_file = os.path.join(os.path.dirname(technologies[0]), technology.layer_properties_file)
if not os.path.isfile(properties_file):
    fail(f"layer properties {properties_file} can't be read")

names = {}
try:
    entries = ElementTree.parse(properties_file).getroot().iter("properties")
except ElementTree.ParseError as error:
    fail(f"layer properties {properties_file} don't parse: {error}")
for entry in entries:
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    if source is None:
        continue
    key = (int(source[1]), int(source[2]))
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    names[key] = label or f"{key[0]}/{key[1]}"


def interconnect(key):
    level = re.fullmatch(r"[MV](\d+)", names[key].split()[0])
    return level is not None and int(level[1]) >= 1


sides = {}
for key in names:
    sides.setdefault(key[0], set()).add(interconnect(key))
base = {key for key in names if not interconnect(key)}
levels = {}
for key in names:
    if interconnect(key):
        name = names[key].split()[0]
        levels.setdefault(name[0], set()).add(int(name[1:]))
stack = " and ".join(f"{kind}{min(levels[kind])} to {kind}{max(levels[kind])}" for kind in sorted(levels))
if not base:
    fail(f"the layer map {properties_file} gives no layer below M1")

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
layouts = []
for path in (a0_path, a1_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} can't be read: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    layouts.append(layout)
read_seconds = time.time() - started


# Flat shape and text counts of each layer under the top cell, from the
# number of times that each cell is placed
def flat_counts(layout):
    top = layout.cell(top_name)
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + placed[index] * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, times in placed.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            own_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += (cell_shapes.size() - own_texts) * times
            texts += own_texts * times
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


counts = [flat_counts(layout) for layout in layouts]

# A layer that the map lacks is judged by its layer number, and one whose
# number the map lacks too can't be judged.
unknown = []
for which, path in enumerate((a0_path, a1_path)):
    for key in counts[which]:
        if key in names:
            continue
        if sides.get(key[0]) == {False}:
            base.add(key)
            names[key] = next(names[k] for k in sorted(names) if k[0] == key[0]).split()[0]
        elif sides.get(key[0]) != {True}:
            unknown.append(f"{key[0]}/{key[1]} in {path}")
if unknown:
    fail(f"layers outside the layer map: {', '.join(sorted(unknown))}")

# -----------------------------------------------------------------------------
# Flat XOR, tile by tile
# -----------------------------------------------------------------------------
print(f"Base layers of {top_name}: {a0_path} (A0) against {a1_path} (A1)")
print(f"NOTE layer map {properties_file}: {len(base)} base layers, {stack or 'no interconnect'} left out")

a0, a1 = layouts
processor = db.TilingProcessor()
processor.dbu = a0.dbu
processor.tile_size(TILE_UM, TILE_UM)
processor.threads = threads
scale = db.ICplxTrans(a1.dbu / a0.dbu)

compared = []
missing = []
differences = {}
for key in sorted(base):
    shapes = [count.get(key, (0, 0)) for count in counts]
    if shapes[0] == (0, 0) and shapes[1] == (0, 0):
        continue
    if (shapes[0] == (0, 0)) != (shapes[1] == (0, 0)):
        missing.append(key)
        continue
    if shapes[0][0] == 0 and shapes[1][0] == 0:
        continue
    compared.append(key)
    tag = f"{key[0]}_{key[1]}"
    processor.input(f"a{tag}", a0.cell(top_name).begin_shapes_rec(a0.layer(*key)))
    processor.input(f"b{tag}", a1.cell(top_name).begin_shapes_rec(a1.layer(*key)), scale)
    differences[key] = db.Region()
    processor.output(f"o{tag}", differences[key])
    processor.queue(f"_output(o{tag}, a{tag} ^ b{tag})")
if compared:
    processor.execute("base layer XOR")
compare_seconds = time.time() - started - read_seconds

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
print(f"  {'layer':<17} {'GDS':>7} {'A0 shapes':>10} {'A1 shapes':>10} {'differences':>12} {'area um2':>10}")
failed = len(missing) > 0
texts = 0
total = 0
absent = []
for key in sorted(base):
    shapes = [count.get(key, (0, 0)) for count in counts]
    texts += shapes[0][1] + shapes[1][1]
    row = f"  {names[key]:<17} {key[0]:>3}/{key[1]:<3} {shapes[0][0]:>10} {shapes[1][0]:>10}"
    if key in missing:
        print(f"{row} {'missing':>12}")
    elif key in compared:
        merged = differences[key].merged()
        area = merged.area() * a0.dbu * a0.dbu
        total += merged.count()
        first = ""
        if not merged.is_empty():
            failed = True
            centre = merged.bbox().center().to_dtype(a0.dbu)
            first = f"  near ({centre.x:.3f}, {centre.y:.3f})"
        print(f"{row} {merged.count():>12} {area:>10.4f}{first}")
    elif shapes[0][1] or shapes[1][1]:
        print(f"{row} {'texts only':>12}")
    else:
        absent.append(f"{key[0]}/{key[1]}")

for key in missing:
    have = a0_path if counts[0].get(key) else a1_path
    print(f"FAIL {names[key]} ({key[0]}/{key[1]}) is drawn in {have} only")
if not compared:
    fail("no base layer holds shapes in either file")

print(f"NOTE absent from both: {' '.join(absent) or 'none'}")
print(f"NOTE flat comparison of {len(compared)} layers in {TILE_UM:g} um tiles on {threads} threads")
if texts:
    print(f"NOTE {texts} texts on base layers are counted apart and not compared")
print(f"NOTE read {read_seconds:.1f} s, compared {compare_seconds:.1f} s")
verdict = "FAIL" if failed else "PASS"
print(f"BASE LAYERS {verdict} for {top_name}: {len(compared)} layers, {total} differences")
sys.exit(1 if failed else 0)
