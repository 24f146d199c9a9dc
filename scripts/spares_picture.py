# -----------------------------------------------------------------------------
# spares_picture.py  Spare cell groups over the layout outline
# -----------------------------------------------------------------------------

# Run: python3 scripts/spares_picture.py --def DEF --groups CSV --lef LEF --out PNG (with the klayout module)
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--groups", required=True, help="group centres by supply, from scripts/spares --map")
parser.add_argument("--lef", required=True, help="SRAM LEF, for the macro size")
parser.add_argument("--reach", type=float, default=150.0)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

sizes = {}
macro = None
for line in open(args.lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

dbu = 1000
die = []
regions = {}
macros = []
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            die = list(zip(points[0::2], points[1::2]))
        elif words[0] == "REGIONS":
            for text in handle:
                if text.startswith("END REGIONS"):
                    break
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                regions[text.split()[1]] = [corners[index] + corners[index + 1] for index in range(0, len(corners) - 1, 2)]
        elif words[0] == "-" and len(words) > 2 and words[2] in sizes:
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                macros.append((words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break

groups = list(csv.DictReader(open(args.groups)))
if not die or "R_SW" not in regions or not macros or not groups:
    raise SystemExit("no DIEAREA, R_SW, SRAM or spare group in the inputs")

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("spares")
outline_layer = layout.layer(1, 0)
region_layer = layout.layer(2, 0)
sram_layer = layout.layer(3, 0)
reach_layers = {"VDD": layout.layer(10, 1), "VDD_SW": layout.layer(11, 1)}
group_layers = {"VDD": layout.layer(10, 0), "VDD_SW": layout.layer(11, 0)}
text_layer = layout.layer(20, 0)

top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))
for x0, y0, x1, y1 in regions["R_SW"]:
    top.shapes(region_layer).insert(db.Box(x0, y0, x1, y1))
for master, x, y, orient in macros:
    width, height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(sram_layer).insert(db.Box(x, y, x + width, y + height))

reach = round(args.reach * dbu)
marker = round(14 * dbu)
counts = {"VDD": 0, "VDD_SW": 0}
for group in groups:
    x = round(float(group["x_um"]) * dbu)
    y = round(float(group["y_um"]) * dbu)
    supply = group["supply"]
    counts[supply] += 1
    circle = db.Polygon.ellipse(db.Box(x - reach, y - reach, x + reach, y + reach), 64)
    top.shapes(reach_layers[supply]).insert(circle)
    top.shapes(group_layers[supply]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))

width = max(x for x, _y in die) - min(x for x, _y in die)
height = max(y for _x, y in die) - min(y for _x, y in die)
generator = db.TextGenerator.default_generator()
text_height = height / 30


def write(text, x, y):
    region = generator.text(text, layout.dbu, text_height / dbu)
    top.shapes(text_layer).insert(region.moved(int(x), int(y)))


write("Spare groups, %.0f um reach" % args.reach, 0, height + text_height * 0.6)
legend = [("VDD  %d groups" % counts["VDD"], "VDD"), ("VDD_SW  %d groups" % counts["VDD_SW"], "VDD_SW")]
for index, (label, supply) in enumerate(legend):
    x = index * width // 2
    y = -int(1.8 * text_height)
    top.shapes(group_layers[supply]).insert(db.Box(x, y, x + int(text_height), y + int(text_height)))
    write(label, x + text_height * 1.6, y)
write("SRAMs grey, R_SW outlined", 0, -int(3.6 * text_height))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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


show(sram_layer, 0xb0b0b0, 0x909090)
show(reach_layers["VDD"], 0x3a7bd5, 0x9dbdea, dither=1, line=1)
show(reach_layers["VDD_SW"], 0xf0a030, 0xf7cf97, dither=1, line=1)
show(group_layers["VDD"], 0x1f4e9c, 0x1f4e9c)
show(group_layers["VDD_SW"], 0xc06000, 0xc06000)
show(region_layer, 0x000000, 0x000000, dither=1, line=2)
show(outline_layer, 0x000000, 0x000000, dither=1, line=1)
show(text_layer, 0x000000, 0x000000)

bounds = top.dbbox()
margin = width / dbu / 40
area = bounds.enlarged(margin, margin)
picture_height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, picture_height, 0, 1, 0, area, False)
print("%s: %d groups on VDD, %d on VDD_SW" % (args.out, counts["VDD"], counts["VDD_SW"]))
