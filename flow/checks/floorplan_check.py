#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# TARGETS
# Pin sides, by port pattern, in the order the patterns are tried
PIN_SIDES = {
    "plane": [
        ("merged_*", "east"),
        ("feed_*", "west"),
        ("cfg_*", "west"),
        ("clk_core", "west"),
        ("rst_core_n", "west"),
        ("scan_*", "west"),
    ],
    "top": [
        ("egress_*", "south"),
        ("ingress_*", "west"),
        ("clk_*", "west"),
        ("rst_*", "west"),
        ("scan_*", "west"),
    ],
}
PIN_LAYERS = {"plane": {"M3", "M4", "M5"}, "top": {"M3", "M4", "M5", "M6", "M7"}}

# Macro orientations in DEF terms (N is R0, FN is MY); no macro may be rotated
PLANE_MACROS = [("tbank", "FN"), ("wbank", "FN"), ("sbank", "N")]
MOUTH_DEPTH_UM = 6.0
MOUTH_MAX_DENSITY = 0.60
MAX_UTILIZATION = 0.70
PARTITION_CHANNEL_MAX_UM = 12.0
LINE_BUFFER_CHANNEL_UM = (20.0, 28.0)
NOTCH_WIDTH_SHARE = (0.25, 0.35)
NOTCH_HEIGHT_SHARE = (0.30, 0.40)

# Scan flops and the only plain flops allowed: the reset synchronizers' asynchronous-reset
# stages, at the top and in each partition (no scan flop has an asynchronous reset)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$")
RESET_SYNC_STAGE = re.compile(r"(^|[./])u_(\w+_)?reset\\?[./]u_stage[12]$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROW_HEIGHT_UM = 0.27                      # asap7sc7p5t site


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            self.count += 1


# READERS
def read_settings(path):
    # Plain NAME := value lines of a make fragment
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^([A-Z0-9_]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def def_statements(section_text):
    # Statements of a DEF section, each from '-' to ';', as token lists
    statements = []
    for chunk in section_text.split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            statements.append(tokens[1:])
    return statements


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        self.die = [(float(x) / self.dbu, float(y) / self.dbu)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups())
            self.rows.append((x / self.dbu, y / self.dbu,
                              (x + count_x * step_x) / self.dbu, y / self.dbu + count_y * ROW_HEIGHT_UM))

        self.components = {}
        for tokens in def_statements(section(text, "COMPONENTS")):
            name, master = tokens[0], tokens[1]
            location = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu,
                                tokens[index + 5], token)
            self.components[name] = (master, location)

        self.pins = {}
        for tokens in def_statements(section(text, "PINS")):
            name = tokens[0]
            layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu)
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            self.pins[name] = (layer, place, use)

        self.blockages = []
        for tokens in def_statements(section(text, "BLOCKAGES")):
            kind = tokens[0]
            soft = "SOFT" in tokens
            partial = float(tokens[tokens.index("PARTIAL") + 1]) if "PARTIAL" in tokens else None
            coordinates = [int(t) / self.dbu for t in tokens if re.fullmatch(r"-?\d+", t)]
            if "RECT" in tokens and len(coordinates) >= 4:
                box = tuple(coordinates[-4:])
                self.blockages.append((kind, soft, partial, box))

        self.wire_layers = set()
        for name in ("SPECIALNETS", "NETS"):
            for found in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", section(text, name)):
                self.wire_layers.add(found.group(1))

        self.pin_of_net = {}
        for tokens in def_statements(section(text, "NETS")):
            net = tokens[0]
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(tokens[1:])):
                self.pin_of_net[(found.group(1), found.group(2))] = net

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def die_area(self):
        area = 0.0
        for (x0, y0), (x1, y1) in zip(self.die, self.die[1:] + self.die[:1]):
            area += x0 * y1 - x1 * y0
        return abs(area) / 2.0

    def core_box(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


# GEOMETRY
def placed_box(location, size):
    x, y, orientation, _ = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def edge_of(place, die_box, tolerance=0.5):
    x, y = place
    x0, y0, x1, y1 = die_box
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(y - y1) < tolerance:
        return "north"
    return "inside"


def layer_number(layer):
    return int(layer[1:]) if layer and layer.startswith("M") else 99


# CHECKS
def check_pins(layout, level, failures):
    die_box = layout.die_box()
    wrong_side = []
    wrong_layer = []
    for name, (layer, place, use) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        port = name.split("[")[0]
        side = next((s for pattern, s in PIN_SIDES[level] if fnmatch.fnmatch(port, pattern)), None)
        edge = edge_of(place, die_box) if place else "unplaced"
        if side is None or edge != side:
            wrong_side.append("%s on %s (wants %s)" % (name, edge, side))
        if layer not in PIN_LAYERS[level]:
            wrong_layer.append("%s on %s" % (name, layer))
    failures.check(not wrong_side, "pin sides: %d signal pins%s" % (
        sum(1 for p in layout.pins.values() if p[2] not in ("POWER", "GROUND")),
        "; " + ", ".join(wrong_side[:6]) if wrong_side else ""))
    failures.check(not wrong_layer, "pin layers %s%s" % (
        "/".join(sorted(PIN_LAYERS[level])), "; " + ", ".join(wrong_layer[:6]) if wrong_layer else ""))


def check_layers(layout, settings, limits, prefix, failures):
    top_layer = limits["routing"]["top_layer"]
    low, high = settings[prefix + "_LAYERS"].split("-")
    failures.check(high == top_layer, "routing layers %s-%s, specification's top layer %s" % (low, high, top_layer))
    above = sorted(l for l in layout.wire_layers if layer_number(l) > layer_number(top_layer))
    failures.check(not above, "no wire above %s%s" % (top_layer, ": " + " ".join(above) if above else ""))


def check_scan(layout, level, failures):
    plain = []
    scan_flops = 0
    unconnected = []
    for name, (master, _) in layout.components.items():
        if not ANY_FLOP.match(master):
            continue
        if SCAN_FLOP.match(master):
            scan_flops += 1
            if layout.pin_of_net and (name, "SE") not in layout.pin_of_net:
                unconnected.append(name)
        elif RESET_SYNC_FLOP.match(master) and RESET_SYNC_STAGE.search(name):
            continue
        else:
            plain.append("%s (%s)" % (name, master))
    failures.check(scan_flops > 0 and not plain, "scan flops: %d, plain flops: %d%s" % (
        scan_flops, len(plain), "; " + ", ".join(plain[:4]) if plain else ""))
    failures.check(not unconnected, "scan enable on every scan flop%s" % (
        ": %d without, such as %s" % (len(unconnected), unconnected[0]) if unconnected else ""))


def check_utilization(layout, sizes, classes, settings, level, failures):
    # The core is the rows' outline, less the notch of a polygon die
    core = layout.core_box()
    die = layout.die_box()
    notch_area = (die[2] - die[0]) * (die[3] - die[1]) - layout.die_area()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - notch_area
    cells = 0.0
    macros = 0.0
    missing = set()
    for master, _ in layout.components.values():
        if master not in sizes:
            missing.add(master)
        elif classes.get(master, "").startswith("BLOCK"):
            macros += sizes[master][0] * sizes[master][1]
        elif not PHYSICAL_ONLY.match(master) or master.startswith("TAPCELL"):
            cells += sizes[master][0] * sizes[master][1]
    failures.check(not missing, "LEF sizes for every master%s" % (": " + " ".join(sorted(missing)[:4]) if missing else ""))

    # A partition counts its SRAMs, as its starting utilization does. The top is mostly
    # partitions, so its cells are counted over the room that the macros leave.
    if level == "plane":
        share = (cells + macros) / core_area
        start = float(settings["PLANE_UTILIZATION"]) / 100.0
        failures.check(start - 0.01 <= share <= MAX_UTILIZATION,
                       "utilization %.1f%% (cells, taps and macros over the core), starting %.0f%%, at most %.0f%%" % (
                           100 * share, 100 * start, 100 * MAX_UTILIZATION))
    else:
        share = cells / (core_area - macros)
        failures.check(share <= MAX_UTILIZATION,
                       "utilization %.1f%% (cells and taps over the core that macros leave), at most %.0f%%" % (
                           100 * share, 100 * MAX_UTILIZATION))


def macro_boxes(layout, sizes, classes):
    boxes = {}
    for name, (master, location) in layout.components.items():
        if classes.get(master, "").startswith("BLOCK") and location:
            boxes[name] = (master, placed_box(location, sizes[master]), location[2], location[3])
    return boxes


def check_halos(layout, sizes, macros, halo, failures):
    halo_x, halo_y = halo
    intruders = []
    for name, (master, location) in layout.components.items():
        if name in macros or not location or master not in sizes:
            continue
        box = placed_box(location, sizes[master])
        for macro, (_, macro_box, _, _) in macros.items():
            if overlap(box, grow(macro_box, halo_x - 0.01, halo_y - 0.01)) > 0:
                intruders.append("%s at %s" % (name, macro))
                break
    failures.check(not intruders, "keep-out of %.2f x %.2f um around %d macros%s" % (
        halo_x, halo_y, len(macros), "; " + ", ".join(intruders[:4]) if intruders else ""))


def cell_density(layout, sizes, classes, box):
    used = 0.0
    for master, location in layout.components.values():
        if location and master in sizes and classes.get(master, "").startswith("CORE") and not PHYSICAL_ONLY.match(master):
            used += overlap(placed_box(location, sizes[master]), box)
    area = (box[2] - box[0]) * (box[3] - box[1])
    return used / area if area else 0.0


def find_macro(macros, pattern):
    found = [name for name in macros if fnmatch.fnmatch(name, pattern)]
    return found[0] if len(found) == 1 else None


def check_plane_macros(layout, sizes, classes, macros, settings, failures):
    core = layout.core_box()
    middle = (core[1] + core[3]) / 2.0
    for kind, orientation in PLANE_MACROS:
        for bank in (0, 1):
            name = find_macro(macros, "*%s%d*" % (kind, bank))
            if name is None:
                failures.check(False, "macro %s%d found once" % (kind, bank))
                continue
            _, box, placed, status = macros[name]
            failures.check(placed == orientation, "%s orientation %s (wants %s)" % (name, placed, orientation))
            north = (box[1] + box[3]) / 2.0 > middle
            failures.check(north == (bank == 0), "%s in the %s half" % (name, "north" if bank == 0 else "south"))
            failures.check(status == "FIXED", "%s fixed" % name)
            if kind == "tbank":
                failures.check(abs(box[0] - core[0]) < 0.5, "%s on the west edge of the core" % name)
            if kind == "sbank":
                failures.check(abs(box[2] - core[2]) < 0.5, "%s on the east edge of the core" % name)

    channel = float(settings["PLANE_CHANNEL"])
    eco = [b for b in layout.blockages if b[0] == "PLACEMENT" and b[1]]
    for pair in (0, 1):
        weight = find_macro(macros, "*wbank%d*" % pair)
        summed = find_macro(macros, "*sbank%d*" % pair)
        if not weight or not summed:
            continue
        weight_box, sum_box = macros[weight][1], macros[summed][1]
        width = sum_box[0] - weight_box[2]
        failures.check(abs(width - channel) <= 1.0 and abs(weight_box[1] - sum_box[1]) < 0.01,
                       "accumulator channel %d: %.2f um between %s and %s (setting %.0f)" % (
                           pair, width, weight, summed, channel))
        inner_y = sum_box[1] if pair == 0 else sum_box[3]
        mouth = (weight_box[2], inner_y - MOUTH_DEPTH_UM, sum_box[0], inner_y + MOUTH_DEPTH_UM)
        density = cell_density(layout, sizes, classes, mouth)
        failures.check(density <= MOUTH_MAX_DENSITY, "channel %d mouth density %.0f%%, at most %.0f%%" % (
            pair, 100 * density, 100 * MOUTH_MAX_DENSITY))

    # The spare pools, inserted after this placement, take the place of a reserved area.
    failures.check(not eco, "no reserved soft blockage left: %d found" % len(eco))


def check_top_macros(layout, sizes, macros, settings, failures):
    planes = {}
    buffers = {}
    for name, (master, box, placed, status) in macros.items():
        digit = re.search(r"plane[^0-9]*([0-3])", name) if master == "merge_plane" else re.search(r"([0-3])", name)
        if master == "merge_plane" and digit:
            planes[int(digit.group(1))] = (name, box, placed)
        elif master == "fakeram7_256x256" and digit:
            buffers[int(digit.group(1))] = (name, box, placed)
        failures.check(placed in ("N", "FN"), "%s not rotated (%s)" % (name, placed))
    failures.check(sorted(planes) == [0, 1, 2, 3], "four partitions: %s" % sorted(planes))
    failures.check(sorted(buffers) == [0, 1, 2, 3], "four line buffers: %s" % sorted(buffers))
    if sorted(planes) != [0, 1, 2, 3] or sorted(buffers) != [0, 1, 2, 3]:
        return

    box = {index: planes[index][1] for index in planes}
    failures.check(box[0][0] < box[2][0] and box[1][0] < box[3][0] and box[0][1] < box[1][1] and box[2][1] < box[3][1],
                   "partitions: plane0 south-west, plane1 north-west, plane2 south-east, plane3 north-east")
    gaps = [box[2][0] - box[0][2], box[3][0] - box[1][2], box[1][1] - box[0][3], box[3][1] - box[2][3]]
    failures.check(all(0 < gap <= PARTITION_CHANNEL_MAX_UM + 0.01 for gap in gaps),
                   "partition channels %s um, at most %.0f" % (" ".join("%.2f" % g for g in gaps), PARTITION_CHANNEL_MAX_UM))

    array_east = max(b[2] for b in box.values())
    left = [index for index in buffers if buffers[index][1][0] < min(b[1][0] for b in buffers.values()) + 1.0]
    right = [index for index in buffers if index not in left]
    failures.check(all(buffers[i][1][0] >= array_east for i in buffers), "line buffers east of the partition array")
    failures.check(len(left) == 2 and all(buffers[i][2] == "FN" for i in left) and all(buffers[i][2] == "N" for i in right),
                   "line buffers: left column MY, right column R0")
    if len(left) == 2:
        gap = min(buffers[i][1][0] for i in right) - max(buffers[i][1][2] for i in left)
        failures.check(LINE_BUFFER_CHANNEL_UM[0] <= gap <= LINE_BUFFER_CHANNEL_UM[1],
                       "overlap-add channel %.2f um" % gap)

    # The notch is the die polygon's cut, or a rectangle's hard blockages, at the north-east corner.
    x0, y0, x1, y1 = layout.die_box()
    if len(layout.die) > 4:
        corner = [p for p in layout.die if p[0] < x1 - 0.01 and p[1] < y1 - 0.01 and p[0] > x0 + 0.01 and p[1] > y0 + 0.01]
        notch = (corner[0][0], corner[0][1], x1, y1) if len(corner) == 1 else None
    else:
        hard = [b[3] for b in layout.blockages if b[0] == "PLACEMENT" and not b[1] and b[2] is None]
        notch = next((b for b in hard if abs(b[2] - x1) < 0.5 and abs(b[3] - y1) < 0.5), None)
    if notch is None:
        failures.check(False, "notch at the north-east corner")
        return
    width_share = (notch[2] - notch[0]) / (x1 - x0)
    height_share = (notch[3] - notch[1]) / (y1 - y0)
    failures.check(NOTCH_WIDTH_SHARE[0] <= width_share <= NOTCH_WIDTH_SHARE[1] and
                   NOTCH_HEIGHT_SHARE[0] <= height_share <= NOTCH_HEIGHT_SHARE[1],
                   "notch %.1f x %.1f um, %.0f%% of width by %.0f%% of height" % (
                       notch[2] - notch[0], notch[3] - notch[1], 100 * width_share, 100 * height_share))
    inside = [name for name, (_, b, _, _) in macros.items() if overlap(b, notch) > 0]
    failures.check(not inside, "no macro in the notch%s" % (": " + " ".join(inside) if inside else ""))
    cells = sum(1 for master, location in layout.components.values()
                if location and master in sizes and overlap(placed_box(location, sizes[master]), notch) > 0)
    failures.check(cells == 0, "no cell in the notch (%d)" % cells)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("plane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's make fragment")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, classes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef)
    layout = Layout(arguments.def_file)
    prefix = "PLANE" if arguments.level == "plane" else "TOP"
    failures = Failures()

    print("floorplan check of %s (%s)" % (arguments.def_file, arguments.level))
    check_utilization(layout, sizes, classes, settings, arguments.level, failures)
    macros = macro_boxes(layout, sizes, classes)
    halo = tuple(float(v) for v in settings[prefix + "_HALO"].split())
    check_halos(layout, sizes, macros, halo, failures)
    if arguments.level == "plane":
        check_plane_macros(layout, sizes, classes, macros, settings, failures)
    else:
        check_top_macros(layout, sizes, macros, settings, failures)
    check_pins(layout, arguments.level, failures)
    check_layers(layout, settings, limits, prefix, failures)
    check_scan(layout, arguments.level, failures)

    print("FLOORPLAN CHECK %s (%d failed)" % ("PASS" if failures.count == 0 else "FAIL", failures.count))
    return 0 if failures.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
