# ============================================================================
# spares_picture.py : partition picture with its spare cells marked
# ============================================================================

import argparse
import gzip
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--used", help="the ECO's table of spares taken")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

# Cell sizes from the kit's LEFs, in um
sizes = {}
for path in args.lef:
    opener = gzip.open if path.endswith(".gz") else open
    macro = None
    with opener(path, "rt") as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Cells and their places from the DEF, fill and taps left out
cells = []
spares = {}
unit = 1000.0
die = None
with open(args.def_file) as def_file:
    for line in def_file:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            unit = float(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = db.DBox(*(float(value) / unit for value in match.groups()))
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name, master, x, y = match.groups()
        if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        width, height = sizes[master]
        box = db.DBox(float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height)
        cells.append(box)
        spare = re.match(r"spare_([a-z0-9]+)_\d+$", name)
        if spare:
            spares[name] = (spare.group(1), box)
if not spares:
    raise SystemExit("no spare cell in " + args.def_file)

used = set()
if args.used:
    with open(args.used) as table:
        for line in list(table)[1:]:
            words = line.split()
            if len(words) >= 3:
                used.add(words[2])
    missing = used - set(spares)
    if missing:
        raise SystemExit("spares taken by the ECO but not in the DEF: " + ", ".join(sorted(missing)))

# Cells in grey, group outlines with labels, taken cells filled
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cell_layer = layout.layer(999, 0)
outline_layer = layout.layer(1000, 0)
used_layer = layout.layer(1001, 0)
for box in cells:
    top.shapes(cell_layer).insert(box)
if die is None:
    raise SystemExit("no DIEAREA in " + args.def_file)
top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                           db.DPoint(die.left, die.top), die.p1], 0.3))

groups = {}
for name, (group, box) in spares.items():
    groups[group] = groups[group] + box if group in groups else box
    if name in used:
        top.shapes(used_layer).insert(box)
for group, box in groups.items():
    frame = box.enlarged(0.4, 0.4)
    inner = frame.enlarged(-0.25, -0.25)
    top.shapes(outline_layer).insert(db.Region(frame.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
    text = db.DText(group, db.DTrans(frame.left, frame.top + 0.6))
    top.shapes(outline_layer).insert(text)

# Cells in grey, the marks on top
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3.0")
view.show_layout(layout, False)
view.max_hier()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if index == outline_layer:
        properties.fill_color = properties.frame_color = 0xFFD700
        properties.dither_pattern = 0
    elif index == used_layer:
        properties.fill_color = properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
    else:
        properties.fill_color = properties.frame_color = 0x606060
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(1.0, 3.0))
height = int(args.width * (die.height() + 6.0) / (die.width() + 2.0))
view.save_image(args.image, args.width, height)
