# ============================================================================
# scan_tree_picture.py : top-level picture with the scan_clk tree marked
# ============================================================================

import argparse
import gzip
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--partition", default="tdec_port")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Macro sizes and classes from the LEFs, in um
sizes = {}
blocks = set()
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
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
if args.partition not in blocks:
    raise SystemExit(f"partition {args.partition} is not a block in the LEFs given")


def is_tree_net(name):
    return name == "scan_clk" or name.startswith("scan_clk_") or re.match(r"clknet_.*scan_clk", name)


def is_tree_buffer(name):
    return re.match(r"clkbuf_.*scan_clk", name) or name.startswith("scan_clk_")


# Wire segments of one net, in DEF units
def segments(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    points = None
    jump = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            points = []
            index += 2
            continue
        if points is None:
            index += 1
            continue
        if token in ("+", ";"):
            points = None
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            last = points[-1] if points else (0, 0)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if points and not jump:
                found.append((points[-1], point))
            points.append(point)
            jump = False
            index = close
        elif token == "RECT":
            index = tokens.index(")", index)
        elif token == "VIRTUAL":
            jump = True
        index += 1
    return found


# Components, die and tree nets from the DEF
unit = 1000.0
die = None
cells = []
instances = {}
buffers = []
mux = None
nets = {}
section = None
net_name = None
with open(args.def_file) as def_file:
    for line in def_file:
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                unit = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = db.DBox(*(float(value) / unit for value in match.groups()))
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height)
            name = name.replace("\\", "")
            if master in blocks:
                instances[name] = (master, box)
                continue
            cells.append(box)
            if name == "u_clock_mux.u_select":
                mux = box
            elif is_tree_buffer(name):
                buffers.append(box)

        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net_name = match.group(1) if is_tree_net(match.group(1)) else None
                if net_name:
                    nets[net_name] = []
            if net_name:
                nets[net_name].append(line)
                if line.rstrip().endswith(";"):
                    net_name = None

# Refuse to draw a partial picture
if die is None:
    raise SystemExit("no DIEAREA in " + args.def_file)
if not any(master == args.partition for master, box in instances.values()):
    raise SystemExit(f"no {args.partition} partition placed in " + args.def_file)
if not nets:
    raise SystemExit("no scan_clk net in " + args.def_file)
wires = {name: segments(" ".join(lines)) for name, lines in nets.items()}
unrouted = sorted(name for name, found in wires.items() if not found)
if unrouted:
    raise SystemExit("scan_clk nets without routing: " + ", ".join(unrouted))
if not buffers:
    raise SystemExit("no scan_clk buffer in " + args.def_file)
if mux is None:
    raise SystemExit("no root mux u_clock_mux.u_select in " + args.def_file)
print(f"{len(cells)} cells, {len(instances)} blocks, {len(wires)} scan_clk nets with "
      f"{sum(len(found) for found in wires.values())} segments, {len(buffers)} buffers")

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cell_layer = layout.layer(999, 0)
outline_layer = layout.layer(1000, 0)
wire_layer = layout.layer(1001, 0)
buffer_layer = layout.layer(1002, 0)
mux_layer = layout.layer(1003, 0)

for box in cells:
    top.shapes(cell_layer).insert(box)
top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                           db.DPoint(die.left, die.top), die.p1], 0.6))

# Blocks outlined and named
for name, (master, box) in instances.items():
    inner = box.enlarged(-0.5, -0.5)
    top.shapes(outline_layer).insert(db.Region(box.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
    if master == args.partition:
        label = db.DText(name, db.DTrans(db.DVector(box.left + 2.0, box.top - 7.0)), 5.0, -1)
    else:
        short = re.sub(r"\.u_macro$", "", name)
        place = db.DTrans(db.DTrans.R90, db.DVector(box.right + 1.8, box.bottom))
        label = db.DText(short, place, 1.6, -1)
    top.shapes(outline_layer).insert(label)

for found in wires.values():
    for start, end in found:
        if start != end:
            ends = [db.DPoint(start[0] / unit, start[1] / unit), db.DPoint(end[0] / unit, end[1] / unit)]
            top.shapes(wire_layer).insert(db.DPath(ends, 1.0))

# A buffer is about one by a quarter um, a pixel or two at this scale, so
# each is drawn as a 4 um square around its own place.
for box in buffers:
    top.shapes(buffer_layer).insert(db.DBox(box.center(), box.center()).enlarged(2.0, 2.0))
top.shapes(mux_layer).insert(db.DBox(mux.center(), mux.center()).enlarged(2.5, 2.5))

# Legend below the die
legend = [(wire_layer, "scan_clk wires"), (buffer_layer, "scan_clk buffers"),
          (mux_layer, "root mux u_clock_mux.u_select"), (cell_layer, "top standard cells"),
          (outline_layer, "partitions and register files (.u_macro left off)")]
for row, (layer, label) in enumerate(legend):
    y = die.bottom - 6.0 - 6.0 * row
    top.shapes(layer).insert(db.DBox(die.left + 2.0, y, die.left + 6.0, y + 4.0))
    top.shapes(outline_layer).insert(db.DText(label, db.DTrans(db.DVector(die.left + 8.0, y)), 4.0, -1))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

colours = {cell_layer: 0x505050, outline_layer: 0xD0D0D0, wire_layer: 0x00FFFF,
           buffer_layer: 0xFF30FF, mux_layer: 0xFFFF00}
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4.0")
view.show_layout(layout, False)
view.max_hier()
for layer in (cell_layer, outline_layer, wire_layer, buffer_layer, mux_layer):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = colours[layer]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

margin_bottom = 6.0 * len(legend) + 4.0
area = db.DBox(die.left - 2.0, die.bottom - margin_bottom, die.right + 2.0, die.top + 2.0)
view.zoom_box(area)
view.save_image(args.image, args.width, int(args.width * area.height() / area.width()))
print("wrote " + args.image)
