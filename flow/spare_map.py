#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=500)
parser.add_argument("--frame", type=int, default=8, help="side of the frame round a group of spares, um")
arguments = parser.parse_args()

# MACRO SIZES
sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# DEF
# The die, the macros, the level's own logic and the spare cells, each standard cell drawn as a
# 1 um square so that it shows at the size of the picture. Each group of spares is ringed by a
# frame centred on its tie cell.
units = 1000
die = None
shapes = {"die": [], "macro": [], "logic": [], "gate": [], "flop": [], "group": []}
physical = re.compile(r"TAPCELL|FILLER|DECAP")
with open(arguments.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.match(r"DIEAREA\s+(.*);", line)
        if found:
            points = [int(value) for value in re.findall(r"-?\d+", found.group(1))]
            shapes["die"].append(db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])
                                 if len(points) > 4 else db.Box(points[0], points[1], points[2], points[3]))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not found:
            continue
        name, master, _, x, y = found.groups()
        x, y = int(x), int(y)
        if master in sizes:
            width, height = sizes[master]
            shapes["macro"].append(db.Box(x, y, x + int(width * units), y + int(height * units)))
        elif name.startswith("spare_") and name.endswith("_tie"):
            frame = arguments.frame * units // 2
            shapes["group"].append(db.Box(x - frame, y - frame, x + frame, y + frame))
        elif name.startswith("spare_"):
            kind = "flop" if master.startswith("SDFH") else "gate"
            shapes[kind].append(db.Box(x - units // 2, y - units // 2, x + units // 2, y + units // 2))
        elif not physical.match(master):
            shapes["logic"].append(db.Box(x, y, x + units, y + units))

# PICTURE
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
colours = {"die": 0x808080, "macro": 0x3c5a78, "logic": 0x707070, "gate": 0xe0c000, "flop": 0xff3030,
           "group": 0x40e0ff}
for index, (kind, boxes) in enumerate(shapes.items()):
    layer = layout.layer(index + 1, 0)
    for shape in boxes:
        top.shapes(layer).insert(shape)
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, kind in enumerate(shapes):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind in ("die", "group") else 0
    if kind == "group":
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(arguments.width * box.height() / max(1, box.width()))
view.save_image(arguments.out, arguments.width, height)
print("MAP %s: %d spare gates, %d spare flops in %d groups, %d logic cells, %d macros"
      % (arguments.out, len(shapes["gate"]), len(shapes["flop"]), len(shapes["group"]), len(shapes["logic"]),
         len(shapes["macro"])))
