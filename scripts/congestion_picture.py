# -----------------------------------------------------------------------------
# congestion_picture.py  Global-route usage per gcell and layer
# -----------------------------------------------------------------------------

# Run: python3 scripts/congestion_picture.py --gcells CSV --macros CSV --out PNG (with the klayout module)
import argparse
import collections
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gcells", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Gcells, die and macros
# -----------------------------------------------------------------------------

directions = {}
gcells = collections.defaultdict(list)
for row in csv.DictReader(open(args.gcells)):
    directions[row["layer"]] = row["direction"].lower()
    box = tuple(int(row[key]) for key in ("x_lo", "y_lo", "x_hi", "y_hi"))
    gcells[row["layer"]].append((box, float(row["capacity"]), float(row["usage"])))
if not gcells:
    raise SystemExit("no gcells in " + args.gcells)


def polygon(text):
    values = [int(value) for value in text.split()]
    return db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])


die = None
macros = []
for row in csv.DictReader(open(args.macros)):
    if row["kind"] == "die":
        die = polygon(row["points"])
    elif row["kind"] == "macro":
        macros.append(polygon(row["points"]))
if die is None:
    raise SystemExit("no die outline in " + args.macros)

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Usage counts the tracks that blockages, the supply grid and the layer reserves
# take, so an empty gcell on Metal2 already stands at about a third.
BINS = [
    ("50 to 70%",            0.50, 0xa6dba0),
    ("70 to 85%",            0.70, 0xfee08b),
    ("85 to 99%",            0.85, 0xfc8d59),
    ("Full",                 1.00, 0xd73027),
]
SRAM = ("Full, under an SRAM", 0xc0c0c0)
OVER = ("Over capacity (marked)", 0x000000)


def class_of(box, capacity, usage):
    centre = db.Point((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if not die.inside(centre):
        return None
    if usage >= capacity and any(macro.inside(centre) for macro in macros):
        return "sram"
    found = None
    for number, (_label, low, _colour) in enumerate(BINS):
        if usage >= low * capacity:
            found = number
    return found


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bounds = die.bbox()
width, height = bounds.width(), bounds.height()
gap = width // 8
names = sorted(gcells)
origins = {}
for number, name in enumerate(names):
    column, row = number % 2, number // 2
    origins[name] = (column * (width + gap), -row * (height + gap * 2))

bin_layers = [layout.layer(10 + number, 0) for number in range(len(BINS))]
sram_layer = layout.layer(20, 0)
over_layer = layout.layer(21, 0)
outline_layer = layout.layer(30, 0)
text_layer = layout.layer(40, 0)

generator = db.TextGenerator.default_generator()
text_height = height / 22
marker = int(width / 120)


def write(text, x, y, scale=1.0):
    region = generator.text(text, layout.dbu, text_height * scale * layout.dbu)
    top.shapes(text_layer).insert(region.moved(int(x), int(y)))


for name in names:
    origin = db.Trans(*origins[name])
    full = 0
    over = 0
    for box, capacity, usage in gcells[name]:
        found = class_of(box, capacity, usage)
        if found is None:
            continue
        shape = db.Box(*box).transformed(origin)
        if found == "sram":
            top.shapes(sram_layer).insert(shape)
            continue
        if usage >= capacity:
            full += 1
        if usage > capacity:
            over += usage - capacity
            top.shapes(over_layer).insert(db.Box(shape.center(), shape.center()).enlarged(marker, marker))
        top.shapes(bin_layers[found]).insert(shape)
    top.shapes(outline_layer).insert(die.transformed(origin))
    for macro in macros:
        top.shapes(outline_layer).insert(macro.transformed(origin))
    x, y = origins[name]
    write("%s, %s" % (name, directions[name]), x, y + height + text_height * 1.5, 1.2)
    write("%d gcells full, %d track%s over" % (full, over, "" if over == 1 else "s"), x, y + height + text_height * 0.3)
    print("%s: %d gcells full outside the SRAMs, %d over capacity" % (name, full, over))

# Legend below the panels
legend_y = min(y for _x, y in origins.values()) - text_height * 2.5
entries = [(label, layer) for (label, _low, _colour), layer in zip(BINS, bin_layers)]
entries += [(SRAM[0], sram_layer), (OVER[0], over_layer)]
for number, (label, layer) in enumerate(entries):
    column, row = number % 3, number // 3
    x = column * (width + gap) * 2 // 3
    y = legend_y - row * text_height * 1.8
    top.shapes(layer).insert(db.Box(int(x), int(y), int(x + text_height * 1.4), int(y + text_height)))
    write(label, x + text_height * 2, y)
write("Used tracks over tracks per gcell, blockages and reserves counted as used", 0, legend_y - text_height * 4.2)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.cellview(cellview).cell = view.cellview(cellview).layout().top_cell()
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


show(sram_layer, SRAM[1], SRAM[1])
for (_label, _low, colour), layer in zip(BINS, bin_layers):
    show(layer, colour, colour)
show(outline_layer, 0x000000, 0x000000, dither=1, line=1)
show(over_layer, OVER[1], OVER[1])
show(text_layer, 0x000000, 0x000000)

area = top.dbbox()
margin = width * layout.dbu / 40
area = area.enlarged(margin, margin)
picture_height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, picture_height, 0, 1, 0, area, False)
