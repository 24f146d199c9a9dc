# -----------------------------------------------------------------------------
# eco_cells.py  Cells that an ECO added to a finished layout
# -----------------------------------------------------------------------------

# Run: python3 scripts/eco_cells.py --start DEF --eco DEF --lef LEF... --out PNG (with the klayout module)
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    raise SystemExit("no MACRO SIZE in the LEF files")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    dbu, die, regions, cells = 1000, [], {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(points[0::2], points[1::2]))
            elif words[0] in ("REGIONS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    break
                section = None
            elif section == "REGIONS" and words[0] == "-":
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                regions[words[1]] = [corners[index] + corners[index + 1] for index in range(0, len(corners) - 1, 2)]
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not die or not cells:
        raise SystemExit("no DIEAREA or no placed COMPONENTS in " + path)
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return dbu, die, regions, cells


dbu, die, regions, start = read_def(args.start)
_dbu, _die, _regions, eco = read_def(args.eco)
added = {name: cell for name, cell in eco.items() if name not in start and not cell[0].startswith("sg13g2_fill")}
if not added:
    raise SystemExit("no cell added between " + args.start + " and " + args.eco)
if "R_SW" not in regions:
    raise SystemExit("no region R_SW in " + args.start)

# Classes of the added cells
CLASSES = [
    ("Flip-flops",             r"sg13g2_sdf",  0xd62728),
    ("Gates, buffers, delay",  r"",            0x1f77b4),
]

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
start_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
class_layers = [layout.layer(10 + index, 0) for index in range(len(CLASSES))]
outline_layer = layout.layer(50, 0)
region_layer = layout.layer(51, 0)
text_layer = layout.layer(60, 0)

for name, (master, x, y, orient) in start.items():
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    cell_width, cell_height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    layer = macro_layer if cell_width > 50 * dbu else start_layer
    top.shapes(layer).insert(db.Box(x, y, x + cell_width, y + cell_height))

# Added cells drawn 12 um larger, so that single gates show at this scale
counts = [0] * len(CLASSES)
for name, (master, x, y, orient) in added.items():
    if master not in sizes:
        raise SystemExit("no LEF size for " + master)
    cell_width, cell_height = (round(value * dbu) for value in sizes[master])
    index = next(index for index, (_label, pattern, _colour) in enumerate(CLASSES) if re.match(pattern, master))
    counts[index] += 1
    box = db.Box(x, y, x + cell_width, y + cell_height).enlarged(12 * dbu, 12 * dbu)
    top.shapes(class_layers[index]).insert(box)

top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))
for x0, y0, x1, y1 in regions["R_SW"]:
    top.shapes(region_layer).insert(db.Box(x0, y0, x1, y1))

width = max(x for x, _y in die) - min(x for x, _y in die)
height = max(y for _x, y in die) - min(y for _x, y in die)
generator = db.TextGenerator.default_generator()
text_height = height / 40


def write(text, x, y, scale=1.0):
    region = generator.text(text, layout.dbu, text_height * scale / dbu)
    top.shapes(text_layer).insert(region.moved(int(x), int(y)))


write("Cells added by the ECO, R_SW outlined", 0, height + text_height * 0.8, 1.4)
for row, ((label, _pattern, _colour), layer, count) in enumerate(zip(CLASSES, class_layers, counts)):
    y = -int((row + 1.6) * text_height * 1.6)
    top.shapes(layer).insert(db.Box(0, y, int(text_height * 1.4), y + int(text_height)))
    write("%s  %d" % (label, count), text_height * 2, y)
write("Cells of the start layout grey, SRAMs darker. Fill not drawn.", 0, -text_height * 1.6 * 3.6)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.max_hier()


def show(layer, fill, frame, dither=0, line=0):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


show(start_layer, 0xdcdcdc, 0xdcdcdc)
show(macro_layer, 0xa0a0a0, 0xa0a0a0)
for (_label, _pattern, colour), layer in zip(CLASSES, class_layers):
    show(layer, colour, colour)
show(region_layer, 0x000000, 0x000000, dither=1, line=2)
show(outline_layer, 0x000000, 0x000000, dither=1, line=1)
show(text_layer, 0x000000, 0x000000)

bounds = top.dbbox()
margin = width / dbu / 40
area = bounds.enlarged(margin, margin)
picture_height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, picture_height, 0, 1, 0, area, False)
print("%s: %d cells added (%s)" % (args.out, len(added), ", ".join("%s %d" % (label, count) for (label, _p, _c), count in zip(CLASSES, counts))))
