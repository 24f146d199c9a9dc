# -----------------------------------------------------------------------------
# layout_cells.py  Placed cells by unit and by supply
# -----------------------------------------------------------------------------

# Run: python3 scripts/layout_cells.py --def DEF --lef LEF... --out PNG (with the klayout module)
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Cell sizes
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(handle, end):
    lines = []
    for line in handle:
        if line.startswith(end):
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines)
            lines = []


dbu = 1000
die = []
regions = {}
cells = []
on_switched = set()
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
            for text in statements(handle, "END REGIONS"):
                name = text.split()[1]
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                regions[name] = [corners[index] + corners[index + 1] for index in range(0, len(corners) - 1, 2)]
        elif words[0] == "COMPONENTS":
            for text in statements(handle, "END COMPONENTS"):
                found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((unescape(name), master, int(x), int(y), orient))
        elif words[0] == "SPECIALNETS":
            for text in statements(handle, "END SPECIALNETS"):
                if text.split()[1] == "VDD_SW":
                    for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        on_switched.add(unescape(instance))
            break

if not die or not cells:
    raise SystemExit("no DIEAREA or no placed COMPONENTS in " + args.def_file)
if "R_SW" not in regions or not on_switched:
    raise SystemExit("no region R_SW or no VDD_SW connection in " + args.def_file)
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Cells that repair, the clock tree, the reset tree and scan insertion add carry
# no unit's name, and stay in the last class.
UNITS = [
    ("Demapper",              r"u_(ingress|jc|sigma|compact)\.",  0xd62728),
    ("Channel 0",             r"gen_chan\[0\]\.",                 0x1f77b4),
    ("Channel 1",             r"gen_chan\[1\]\.",                 0x2ca02c),
    ("Channel 2",             r"gen_chan\[2\]\.",                 0x9467bd),
    ("Channel 3",             r"gen_chan\[3\]\.",                 0xff7f0e),
    ("Channel 4",             r"gen_chan\[4\]\.",                 0x8c564b),
    ("Rate detectors",        r"gen_rate\[",                      0xe377c2),
    ("Register ring",         r"u_ring\.",                        0x17becf),
    ("Power control",         r"u_pwr\.",                         0xbcbd22),
    ("Clamps, drawn larger",  r"gen_out\[",                       0x000000),
    ("Buffers, trees, rest",  r"",                                0xc8c8c8),
]
SUPPLIES = [
    ("VDD (always on)",    0x3a7bd5),
    ("VDD_SW (switched)",  0xf0a030),
]


def unit_of(name):
    for index, (_label, pattern, _colour) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return len(UNITS) - 1


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("cells")

width = max(x for x, _y in die) - min(x for x, _y in die)
height = max(y for _x, y in die) - min(y for _x, y in die)
gap = width // 10
panels = [0, width + gap]

# Standard cells solid, macros hatched, on one layer pair per class
unit_layers = [(layout.layer(10 + index, 0), layout.layer(10 + index, 1)) for index in range(len(UNITS))]
supply_layers = [(layout.layer(30 + index, 0), layout.layer(30 + index, 1)) for index in range(len(SUPPLIES))]
outline_layer = layout.layer(50, 0)
region_layer = layout.layer(51, 0)
text_layer = layout.layer(60, 0)

unknown = sorted({master for _name, master, _x, _y, _orient in cells if master not in sizes})
if unknown:
    raise SystemExit("no LEF size for " + " ".join(unknown))

counts = [0] * len(UNITS)
supply_counts = [0, 0]
for name, master, x, y, orient in cells:
    if master.startswith("sg13g2_fill"):
        continue
    cell_width, cell_height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    unit = unit_of(name)
    supply = 1 if name in on_switched else 0
    counts[unit] += 1
    supply_counts[supply] += 1
    macro = 1 if cell_width > 50 * dbu else 0
    box = db.Box(x, y, x + cell_width, y + cell_height)
    top.shapes(supply_layers[supply][macro]).insert(box.moved(panels[1], 0))

    # Clamps are single gates, drawn larger so that they show
    if UNITS[unit][0].startswith("Clamps"):
        box = box.enlarged(4 * dbu, 4 * dbu)
    top.shapes(unit_layers[unit][macro]).insert(box.moved(panels[0], 0))

for panel in panels:
    top.shapes(outline_layer).insert(db.Polygon([db.Point(panel + x, y) for x, y in die]))
    for x0, y0, x1, y1 in regions["R_SW"]:
        top.shapes(region_layer).insert(db.Box(panel + x0, y0, panel + x1, y1))

# Titles and legends as polygons, so that they scale with the picture
generator = db.TextGenerator.default_generator()
text_height = height / 40


def write(text, x, y, scale=1.0):
    region = generator.text(text, layout.dbu, text_height * scale / dbu)
    top.shapes(text_layer).insert(region.moved(int(x), int(y)))


def legend(panel, entries, layers):
    rows = (len(entries) + 1) // 2
    for index, (label, layer) in enumerate(zip(entries, layers)):
        column, row = divmod(index, rows)
        x = panel + column * width // 2
        y = -int((row + 1.6) * text_height * 1.6)
        top.shapes(layer[0]).insert(db.Box(x, y, x + int(text_height * 1.4), y + int(text_height)))
        write(label, x + text_height * 2, y)


write("Cells by unit", panels[0], height + text_height * 0.8, 1.4)
write("Cells by supply, R_SW outlined", panels[1], height + text_height * 0.8, 1.4)
legend(panels[0], ["%s  %d" % (label, count) for (label, _p, _c), count in zip(UNITS, counts)], unit_layers)
legend(panels[1], ["%s  %d" % (label, count) for (label, _c), count in zip(SUPPLIES, supply_counts)],
       supply_layers)
write("SRAMs hatched. Fill cells not drawn.", panels[1], -text_height * 1.6 * 3.6)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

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


# Later layers are drawn over earlier ones: the rest at the bottom, the few
# clamps over the units, and outlines and text on top
colours = [colour for _label, _pattern, colour in UNITS] + [colour for _label, colour in SUPPLIES]
classes = list(zip(colours, unit_layers + supply_layers))
for colour, (cell_layer, macro_layer) in classes[10:11] + classes[:10] + classes[11:]:
    show(cell_layer, colour, colour)
    show(macro_layer, colour, colour, dither=5, line=1)
show(region_layer, 0x000000, 0x000000, dither=1, line=2)
show(outline_layer, 0x000000, 0x000000, dither=1, line=1)
show(text_layer, 0x000000, 0x000000)

bounds = top.dbbox()
margin = width / dbu / 40
area = bounds.enlarged(margin, margin)
picture_height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, picture_height, 0, 1, 0, area, False)
print("%s: %d cells, %d on VDD_SW" % (args.out, sum(counts), supply_counts[1]))
