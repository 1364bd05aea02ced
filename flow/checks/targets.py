#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ROW_HEIGHT_UM = 0.27


class Result:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def check(self, ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            self.failed += 1

    def finish(self):
        simulation.finish("TARGET %s" % self.name, self.failed == 0)


# READERS
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(name)
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return sizes, blocks


def kit_lefs(platform):
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        self.die = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups())
            height = count_y * step_y / self.dbu if count_y > 1 else ROW_HEIGHT_UM
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu + height))

        self.components = {}
        body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        for statement in (body.group(1) if body else "").split(";"):
            tokens = statement.split()
            if len(tokens) < 3 or tokens[0] != "-":
                continue
            location = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens):
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu, tokens[index + 5])
            self.components[simulation.plain_name(tokens[1])] = (tokens[2], location)

    def die_box(self):
        return (min(p[0] for p in self.die), min(p[1] for p in self.die),
                max(p[0] for p in self.die), max(p[1] for p in self.die))

    def die_area(self):
        # Shoelace formula over the die's outline
        area = 0.0
        for (x0, y0), (x1, y1) in zip(self.die, self.die[1:] + self.die[:1]):
            area += x0 * y1 - x1 * y0
        return abs(area) / 2.0

    def core_area(self):
        # The rows' outline, less the notch of a rectilinear die
        if not self.rows:
            return 0.0
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y1 = max(r[3] for r in self.rows)
        die = self.die_box()
        notch = (die[2] - die[0]) * (die[3] - die[1]) - self.die_area()
        return (x1 - x0) * (y1 - y0) - notch


def placed_box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def instance_cells(path):
    # {instance: master} from a DEF or from the top module of a netlist
    if path.endswith(".def"):
        return {name: master for name, (master, _) in Layout(path).components.items()}
    modules = simulation.read_modules(path)
    used = {cell for instances in modules.values() for cell in instances.values()}
    tops = [name for name in modules if name not in used]
    return modules[tops[0]] if len(tops) == 1 else {}


def area_of(cells, sizes, blocks):
    standard = 0.0
    macros = 0.0
    missing = set()
    for master in cells.values():
        if master not in sizes:
            missing.add(master)
        elif master in blocks:
            macros += sizes[master][0] * sizes[master][1]
        elif not PHYSICAL_ONLY.match(master) or TAP.match(master):
            standard += sizes[master][0] * sizes[master][1]
    return standard, macros, missing


# UTILIZATION
def utilization(arguments):
    result = Result("utilization %s" % arguments.level)
    if not simulation.require([arguments.def_file] + arguments.lef + ([arguments.netlist, arguments.settings]
                                                                       if arguments.level == "plane" else [])):
        result.check(False, "inputs")
        result.finish()
    sizes, blocks = read_lef_sizes(kit_lefs(arguments.platform) + arguments.lef)
    layout = Layout(arguments.def_file)
    core = layout.core_area()
    cells, macros, missing = area_of({n: m for n, (m, _) in layout.components.items()}, sizes, blocks)
    result.check(not missing, "LEF sizes for every master%s" % (": " + " ".join(sorted(missing)[:4]) if missing else ""))
    result.check(core > 0, "core %.1f um2 from the rows%s" % (
        core, ", less the notch" if len(layout.die) > 4 else ""))
    if core <= 0:
        result.finish()

    if arguments.level == "plane":
        # The held core was sized from release 1.3's netlist at the starting utilization, rounded
        # up to whole sites and rows. A netlist that has grown since, or shrunk by more than the
        # rounding, fails here.
        settings = {}
        with open(arguments.settings) as handle:
            for line in handle:
                found = re.match(r"^([A-Z0-9_]+)\s*:?=\s*(\S+)", line)
                if found:
                    settings[found.group(1)] = found.group(2)
        setting = settings.get(arguments.setting)
        result.check(setting is not None and float(setting) == arguments.target,
                     "%s = %s in %s, target %g%%" % (arguments.setting, setting, arguments.settings, arguments.target))
        start_cells, start_macros, start_missing = area_of(instance_cells(arguments.netlist), sizes, blocks)
        start = 100.0 * (start_cells + start_macros) / core
        result.check(not start_missing and arguments.target - arguments.rounding <= start <= arguments.target + 0.05,
                     "starting utilization %.2f%% (%.1f um2 of synthesized cells and macros over %.1f um2), "
                     "target %g%%, rounding at most %g points" % (start, start_cells + start_macros, core,
                                                                   arguments.target, arguments.rounding))
        print("info  utilization now %.1f%% (cells, taps and macros over the core)" % (100.0 * (cells + macros) / core))
    else:
        share = 100.0 * cells / (core - macros)
        print("info  utilization %.1f%% (cells, taps and macros over the notched core of %.1f um2)" % (
            100.0 * (cells + macros) / core, core))
        result.check(share <= arguments.max_free,
                     "standard cells %.1f%% of the notched core that the macros leave, at most %g%%" % (
                         share, arguments.max_free))
    result.finish()


# THRESHOLD VOLTAGE
def slvt(arguments):
    result = Result("slvt")
    if not simulation.require(arguments.design):
        result.check(False, "inputs")
        result.finish()
    for path in arguments.design:
        cells = [master for master in instance_cells(path).values()
                 if KIT_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
        counts = {flavor: sum(1 for m in cells if m.endswith("_ASAP7_75t_" + flavor)) for flavor in ("R", "L", "SL")}
        share = 100.0 * counts["SL"] / len(cells) if cells else 100.0
        result.check(bool(cells) and share <= arguments.max,
                     "%s: SLVT %d of %d cells, %.1f%%, at most %g%% (RVT %d, LVT %d)" % (
                         path, counts["SL"], len(cells), share, arguments.max, counts["R"], counts["L"]))
    result.finish()


# CHANNELS BETWEEN PARTITIONS
def channels(arguments):
    result = Result("channels")
    if not simulation.require([arguments.def_file] + arguments.lef):
        result.check(False, "inputs")
        result.finish()
    sizes, _ = read_lef_sizes(arguments.lef)
    layout = Layout(arguments.def_file)
    boxes = {name: placed_box(location, sizes[master])
             for name, (master, location) in layout.components.items()
             if master == arguments.partition and location and master in sizes}
    result.check(len(boxes) == arguments.count, "%d partitions placed (%s)" % (len(boxes), " ".join(sorted(boxes))))

    # Neighbours face each other across a plain channel, with no third partition between them.
    found = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_y = min(a[3], b[3]) - max(a[1], b[1])
            across_x = min(a[2], b[2]) - max(a[0], b[0])
            if across_y > 0:
                gap, direction = max(b[0] - a[2], a[0] - b[2]), "vertical"
                lane = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif across_x > 0:
                gap, direction = max(b[1] - a[3], a[1] - b[3]), "horizontal"
                lane = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            between = [n for n in names if n not in (first, second) and
                       min(boxes[n][2], lane[2]) > max(boxes[n][0], lane[0]) and
                       min(boxes[n][3], lane[3]) > max(boxes[n][1], lane[1])]
            if between:
                continue
            found += 1
            result.check(0 < gap <= arguments.max + 0.001, "%s channel %s | %s: %.3f um, at most %g" % (
                direction, first, second, gap, arguments.max))
    result.check(found > 0, "%d channels between partitions" % found)
    result.finish()


# STATIC DROP
def ir_drop(arguments):
    result = Result("ir_drop")
    total = 0.0
    complete = True
    for entry in arguments.level:
        name, path, limit = re.match(r"^([^=]+)=(.+):([^:]+)$", entry).groups()
        if limit.endswith(".toml"):
            # The level's locked limits file holds its share of the budget.
            with open(limit, "rb") as handle:
                limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
        figure = None
        try:
            with open(path) as handle:
                report = json.load(handle)
            # The worst rail, whether the report gives one figure or one a supply net
            figures = dict(report.get("checks", {}).get("ir", {}).get("figures", {}))
            figures.update(report.get("figures", {}))
            drops = [value for key, value in figures.items() if re.match(r"^ir_drop_pct(_\w+)?$", key)]
            if drops and "ir" not in report.get("not_run", []):
                figure = max(drops)
        except (OSError, ValueError) as error:
            print("      %s: %s" % (path, error))
        if figure is None:
            result.check(False, "%s: no ir_drop_pct in %s (the drop check did not run)" % (name, path))
            complete = False
            continue
        total += figure
        result.check(figure <= float(limit), "%s: static drop %.3f%%, its share at most %s%%" % (name, figure, limit))
    if complete:
        result.check(total <= arguments.total, "levels together: %.3f%%, at most %g%%" % (total, arguments.total))
    result.finish()


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not judge")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="starting utilization of the partition, utilization of the top")
    command.add_argument("--level", choices=("plane", "top"), required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--platform", required=True, help="the kit's platform folder, for its LEFs")
    command.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    command.add_argument("--netlist", help="plane: the synthesized netlist the floorplan was sized from")
    command.add_argument("--settings", help="plane: the make fragment with the floorplan settings")
    command.add_argument("--setting", default="PLANE_UTILIZATION")
    command.add_argument("--target", type=float, default=52.0)
    command.add_argument("--rounding", type=float, default=0.5, help="points the rounding to sites and rows may take")
    command.add_argument("--max-free", type=float, default=70.0, help="top: most cell area over the room macros leave")
    command.set_defaults(run=utilization)

    command = commands.add_parser("slvt", help="share of SLVT cells in each level")
    command.add_argument("design", nargs="+", help="a level's DEF or netlist")
    command.add_argument("--max", type=float, default=25.0)
    command.set_defaults(run=slvt)

    command = commands.add_parser("channels", help="plain channels between the partitions at the top")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True, help="the partition's LEF")
    command.add_argument("--partition", default="merge_plane")
    command.add_argument("--count", type=int, default=4)
    command.add_argument("--max", type=float, default=12.0)
    command.set_defaults(run=channels)

    command = commands.add_parser("ir_drop", help="each level's static drop against its share, and their sum")
    command.add_argument("--level", action="append", required=True,
                         help="NAME=REPORT.json:LIMIT, the limit in percent or the level's limits file")
    command.add_argument("--total", type=float, default=3.0)
    command.set_defaults(run=ir_drop)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
